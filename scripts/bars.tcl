#!/usr/bin/env tclsh
# Bars of an ECO result

package require json

set usage "usage: bars.tcl -start JUDGE_DIR -result JUDGE_DIR \[-tns_pct 40\] \[-area_pct 3\] \[-out FILE\]"

proc fail {message} {
    puts stderr "bars: error: $message"
    exit 2
}

# Read the arguments
set options [dict create -start "" -result "" -tns_pct 40 -area_pct 3 -out ""]
if {[llength $argv] % 2} {
    fail $usage
}
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        fail $usage
    }
    dict set options $name $value
}
foreach name {-start -result} {
    if {[dict get $options $name] eq ""} {
        fail $usage
    }
}
foreach name {-tns_pct -area_pct} {
    if {![string is double -strict [dict get $options $name]]} {
        fail "$name takes a number"
    }
}

# Read the judge's figures and the area of each side
proc figures {folder} {
    set path [file join $folder judge.json]
    if {![file isfile $path]} {
        fail "no judge figures $path"
    }
    set channel [open $path]
    set scenes [dict get [json::json2dict [read $channel]] scenes]
    close $channel
    if {[dict size $scenes] == 0} {
        fail "$path has no scene"
    }
    set keys {setup_wns_ps setup_tns_ps hold_wns_ps hold_violations slew_violations cap_violations}
    dict for {scene values} $scenes {
        foreach key $keys {
            if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
                fail "$path: scene $scene has no figure $key"
            }
        }
    }
    set path [file join $folder area.tcl]
    if {![file isfile $path]} {
        fail "no area $path"
    }
    set channel [open $path]
    set area [read $channel]
    close $channel
    if {![dict exists $area cell_area_um2] || ![string is double -strict [dict get $area cell_area_um2]]} {
        fail "$path has no cell_area_um2"
    }
    return [dict create scenes $scenes area [dict get $area cell_area_um2]]
}

set start [figures [dict get $options -start]]
set result [figures [dict get $options -result]]
if {[lsort [dict keys [dict get $start scenes]]] ne [lsort [dict keys [dict get $result scenes]]]} {
    fail "the start and the result have different scenes"
}

# Judge each bar
set rows {}
set missed 0
proc bar {scene name met figure against} {
    global rows missed
    lappend rows [format "%-12s %-12s %-6s %12s  against %s" $scene $name [expr {$met ? "met" : "missed"}] $figure $against]
    if {!$met} {
        incr missed
    }
}

dict for {scene after} [dict get $result scenes] {
    set before [dict get $start scenes $scene]
    set corner [lindex [split $scene /] end]

    # Check slew and capacitance everywhere
    foreach key {slew_violations cap_violations} {
        bar $scene [lindex [split $key _] 0] [expr {[dict get $after $key] == 0}] [dict get $after $key] 0
    }

    # Check hold at the fast corner
    if {$corner eq "fast"} {
        bar $scene hold [expr {[dict get $after hold_violations] == 0}] [dict get $after hold_violations] 0
    }

    # Check setup TNS and WNS at the slow corner
    if {$corner eq "slow"} {
        set limit [expr {[dict get $before setup_tns_ps] * [dict get $options -tns_pct] / 100.0}]
        set tns [dict get $after setup_tns_ps]
        bar $scene setup_tns [expr {$tns >= $limit - 1e-6}] [format %.2f $tns] [format "%.2f ps" $limit]
        set floor [expr {min([dict get $before setup_wns_ps], 0.0)}]
        set wns [dict get $after setup_wns_ps]
        bar $scene setup_wns [expr {$wns >= $floor - 1e-6}] [format %.2f $wns] [format "%.2f ps" $floor]
    }
}

# Check the area
set limit [expr {[dict get $start area] * (1 + [dict get $options -area_pct] / 100.0)}]
set area [dict get $result area]
bar block area [expr {$area <= $limit + 1e-6}] [format %.3f $area] [format "%.3f um2" $limit]

# Print the table
set text [join $rows \n]
puts $text
if {[dict get $options -out] ne ""} {
    set channel [open [dict get $options -out] w]
    puts $channel $text
    close $channel
}
puts "bars: $missed of [llength $rows] missed"
exit [expr {$missed > 0}]
