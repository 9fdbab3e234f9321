# fft cell count
#
# Usage, from the repository root:
#   FFT_LOG2_POINTS=6 FFT_WIDTH=8 yosys -c blocks/fft/scripts/count_cells.tcl
# Optional: FFT_OUT (output folder), FFT_CLOCK_PERIOD (ABC delay target in ps),
# FFT_FRONTEND (slang as in the block's flow, or verilog for read_verilog -sv).

yosys -import

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set log2_points [setting FFT_LOG2_POINTS 10]
set width [setting FFT_WIDTH 16]
set out [setting FFT_OUT build/fft_rtl/synth_${log2_points}_${width}]
set rtl blocks/fft/rtl
if {![info exists ::env(FLOW_HOME)]} {
    error "count_cells: FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out/lib
puts "count_cells: LOG2_POINTS=$log2_points WIDTH=$width, output in $out"

# Unpack the slow-corner RVT Liberty, since ABC reads no compressed files
set liberty_files {}
foreach name {
    asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
} {
    set source $platform/lib/NLDM/$name
    set target $out/lib/[file rootname [file tail $name]]
    if {[file extension $name] eq ".gz"} {
        exec gzip -dc $source > $target
    } else {
        set target $source
    }
    lappend liberty_files $target
}
set sequential_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_lib $platform/lib/NLDM/fakeram7_256x32.lib

set lib_args {}
foreach file $liberty_files {
    lappend lib_args -liberty $file
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
    lappend dont_use_args -dont_use $pattern
}

# Read cells, the SRAM as a black box, and the RTL
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files $macro_lib
set files [lsort [glob $rtl/*.sv]]
set frontend [setting FFT_FRONTEND slang]
if {$frontend eq "slang"} {
    read_slang --keep-hierarchy --compat=vcs --ignore-assertions --top fft_top \
        -G LOG2_POINTS=$log2_points -G WIDTH=$width {*}$files
} elseif {$frontend eq "verilog"} {
    foreach file $files {
        read_verilog -defer -sv $file
    }
    chparam -set LOG2_POINTS $log2_points -set WIDTH $width fft_top
} else {
    error "count_cells: unknown FFT_FRONTEND '$frontend'"
}
hierarchy -check -top fft_top

# Synthesize as the stock flow does
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$extra_map
synth -top fft_top -run fine: {*}$extra_map
chformal -remove
delete t:\$print

# Name each register after its RTL signal, as the flow does (Tcl knows rename as renames)
renames -wire
opt -purge

# Map adders, latches and flip-flops
extract_fa
techmap -map $platform/yoSys/cells_adders_R.v
techmap
opt -fast -purge
techmap -map $platform/yoSys/cells_latch_R.v
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt
setundef -zero

# Map logic with the flow's ABC script
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints]
set period [setting FFT_CLOCK_PERIOD ""]
if {$period ne ""} {
    lappend abc_args -D $period
}
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Report
check -assert -mapped
tee -o $out/stat.txt stat {*}$lib_args -liberty $macro_lib
write_verilog -noattr -nohex -nodec $out/fft_top.v

set total [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFF* t:ASYNC_DFF*]] "\n"]]
set macros [llength [split [string trim [tee -q -s result.string select -list t:fakeram7_256x32]] "\n"]]
puts "count_cells: cells $total (flip-flops $flops, SRAM macros $macros)"
