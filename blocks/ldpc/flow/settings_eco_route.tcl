# Settings send ECO route

namespace eval ::ecofix { variable no_main 1 }
source [file join [file dirname [info script]] ../../../lib/ecofix/main.tcl]

lassign $argv edited nets_file routed log threads

proc lines {path} {
    set channel [open $path]
    set text [string trim [read $channel]]
    close $channel
    return [split $text \n]
}

# Route as the block's run file does, holding the wires of every other
# clock and dont-touch net. The two clock nets that lost a removed state
# flop are rerouted too.
set fill {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
set config [dict create \
    route [dict create min_layer M2 max_layer M7 clock_min_layer M4 fill $fill reroute_guarded 1] \
    options [dict create threads $threads]]

set nets [lines $nets_file]
set cells [lines [file rootname $nets_file].cells]
puts "settings_eco: routing [llength $nets] nets, [llength $cells] new cells, log $log"
set result [ecofix::route::eco_route $config $edited $nets $routed $log $cells guarded]
set status [dict get $result status]
set unrouted [dict get $result unrouted]
set markers [llength [dict get $result markers]]
puts "settings_eco: route $status, [llength $unrouted] nets unrouted, $markers router markers"
if {$status ne "routed" || $unrouted ne {} || $markers > 0 || ![file exists $routed]} {
    puts stderr "settings_eco: the ECO route failed, see $log"
    exit 1
}
