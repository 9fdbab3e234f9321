# Start inputs of a routed block

namespace eval ::ecofix { variable no_main 1 }
source [file join [file dirname [file dirname [file normalize [info script]]]] lib ecofix main.tcl]

set db [file normalize $::env(START_DB)]
set out [file normalize $::env(START_OUT)]
set rules [file normalize $::env(START_RULES)]
file mkdir $out

# Write the netlist without physical cells
read_db $db
ecofix::extract::netlist [file join $out netlist.v]
ecofix::log "start: wrote [file join $out netlist.v]"

# Extract each corner in a process of its own
set config [dict create corners {slow {} fast {}} \
    route [dict create rcx_rules $rules min_layer M2 max_layer M7] output $out]
ecofix::extract::spef $config $db $out
