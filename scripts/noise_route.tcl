# Noise reference run

namespace eval ::ecofix { variable no_main 1 }
source [file join [file dirname [file dirname [file normalize [info script]]]] lib ecofix main.tcl]

# Take the arguments one a line, as bin/ecofix passes them
set arguments [split [string trim $::env(NOISE_ARGS)] \n]
if {[catch {ecofix::route::noise $arguments} message options]} {
    puts "ecofix: error: $message"
    exit [expr {[dict get $options -errorcode] eq {ECOFIX INPUT} ? 2 : 1}]
}
