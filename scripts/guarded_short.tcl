# Held wires through a guarded ECO route

namespace eval ::ecofix { variable no_main 1 }
source [file join [file dirname [file dirname [file normalize [info script]]]] lib ecofix main.tcl]

foreach name {SHORT_DB SHORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "guarded_short: error: $name is not set"
        exit 2
    }
}
if {![file isfile $::env(SHORT_DB)]} {
    puts "guarded_short: error: no database $::env(SHORT_DB)"
    exit 2
}
file mkdir $::env(SHORT_OUT)

# List a wire's shapes as layer and box
proc shapes {wire} {
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    set path [odb::new_dbWirePath]
    set element [odb::new_dbWirePathShape]
    set boxes {}
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $element]} {
            set shape [$element cget -shape]
            if {[$shape isVia]} {
                set name [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : "via"}]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort -unique $boxes]
}

# Reroute every signal net that is neither clock nor dont-touch
read_db $::env(SHORT_DB)
set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
    if {[ecofix::route::is_signal $net] && [ecofix::route::terms $net] >= 2
            && [ecofix::route::guarded $net] eq ""} {
        lappend routed [$net getName]
    }
}
puts "guarded_short: rerouting [llength $routed] nets"
set_routing_layers -signal M2-M7 -clock M4-M7
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}
pin_access
set disconnected {}
foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    lappend disconnected $iterm $net
}
global_route -start_incremental
foreach {iterm net} $disconnected {
    $iterm connect $net
}
global_route -end_incremental -congestion_iterations 30

# Hold clock and dont-touch wires as the guarded route does
set held [dict create]
foreach net [$block getNets] {
    if {[ecofix::route::is_signal $net] && [$net getWire] ne "NULL" && [ecofix::route::guarded $net] ne ""} {
        dict set held [$net getName] [shapes [$net getWire]]
    }
}
lassign [ecofix::route::hold_all_wires $block $routed 1] special boxes
puts "guarded_short: holding [dict size $held] clock and dont-touch nets"
detailed_route -output_drc [file join $::env(SHORT_OUT) route_drc.rpt] -droute_end_iter 64 -verbose 0 -no_pin_access

# Put the held wires back and compare them
ecofix::route::release_all_wires $special
set moved {}
dict for {name boxes} $held {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [shapes $wire] ne $boxes} {
        lappend moved $name
    }
}
puts "guarded_short: held wires changed by the route: [llength $moved] $moved"

# Check the restored database in a fresh process, because the router's
# checker in this session still sees the wires that the router laid
set after [file join $::env(SHORT_OUT) after.odb]
write_db $after
set report [file join $::env(SHORT_OUT) check_drc.rpt]
set check [file join $::env(SHORT_OUT) check_drc.tcl]
set channel [open $check w]
puts $channel [list read_db $after]
puts $channel [list drt::check_drc -output_file $report]
close $channel
file delete $report
exec openroad -no_init -no_splash -exit $check > [file join $::env(SHORT_OUT) check_drc.log] 2>@1
if {![file isfile $report]} {
    puts "guarded_short: error: the checker wrote no report"
    exit 2
}
set shorts 0
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[string match "*violation type: Short*" $line]} {
        incr shorts
    }
}
close $channel
puts "guarded_short: shorts after the held wires are put back: $shorts (see $report)"
exit [expr {[llength $moved] > 0 || $shorts > 0}]
