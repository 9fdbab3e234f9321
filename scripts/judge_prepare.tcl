# Judge inputs from a routed database

namespace eval ::ecofix { variable no_main 1 }
source [file join [file dirname [file dirname [file normalize [info script]]]] lib ecofix main.tcl]

set config [ecofix::runfile::read $::env(JUDGE_RUN)]
set db [file normalize $::env(JUDGE_DB)]
set out [file normalize $::env(JUDGE_OUT)]
file mkdir $out

# Write the netlist without physical cells
read_db $db
set netlist [file join $out netlist.v]
ecofix::extract::netlist $netlist
ecofix::log "judge: wrote $netlist"

# Measure the logic cell area, without macros, fill, decaps, taps and end caps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
            && ![string match -nocase *DECAP* [$master getName]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set channel [open [file join $out area.tcl] w]
puts $channel [list cell_area_um2 [format %.3f $area]]
close $channel
ecofix::log [format "judge: logic cell area %.3f um2" $area]

# Extract unless sign-off's SPEF is given
if {[info exists ::env(JUDGE_SPEF_DIR)] && $::env(JUDGE_SPEF_DIR) ne ""} {
    set spef_dir [file normalize $::env(JUDGE_SPEF_DIR)]
} else {
    set spef_dir [file join $out spef]
    ecofix::extract::spef $config $db $spef_dir
}

# Write the judge's configuration
set channel [open [file join $out judge.cfg] w]
puts $channel [list netlist $netlist -top [dict get $config design top]]
dict for {name corner} [dict get $config corners] {
    puts $channel [list corner $name -liberty [dict get $corner liberty] \
        -spef [file join $spef_dir $name.spef]]
}
dict for {name mode} [dict get $config modes] {
    # Read each mode as after the clock tree, as sign-off does
    puts $channel [list mode $name -sdc [dict get $mode sdc] -vars {clock_tree_built 1}]
}
close $channel
ecofix::log "judge: wrote [file join $out judge.cfg]"
