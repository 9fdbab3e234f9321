# Case synthesis

yosys -import
set lib_dir $::env(CASE_OUT)/../platform/lib
set source_dir $::env(CASE_SOURCE)
source $source_dir/case.tcl

# Read the cells as black boxes, so explicit instances stay as written
foreach lib [glob $lib_dir/*RVT_SS*] {
  read_liberty -lib $lib
}
read_liberty -lib $lib_dir/fakeram7_256x32.lib
read_verilog -sv $source_dir/$top.v

# Map to RVT cells
synth -top $top -flatten
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use *ASRH* -dont_use *DFFL* -dont_use DFFHQx4*
abc -liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -dont_use *xp33* -dont_use *x1p*
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
opt_clean -purge
splitnets -ports
stat
write_verilog -noattr -noexpr -nohex -nodec $::env(CASE_OUT)/synth.v
