# Comparison run with OpenROAD's own post-route repair

namespace eval ::ecofix { variable no_main 1 }
source [file join [file dirname [file dirname [file normalize [info script]]]] lib ecofix main.tcl]

set config [ecofix::runfile::read $::env(COMPARE_RUN)]
set out [file normalize $::env(COMPARE_OUT)]
file mkdir $out
set start [clock milliseconds]

# Load the start in one mode, timed as sign-off times it
proc load_start {config mode} {
    set corners [dict keys [dict get $config corners]]
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [dict get $config corners $corner liberty] {
            read_liberty -corner $corner $file
        }
    }
    read_db [dict get $config design db]

    # Take out fill
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
        }
    }

    # Estimate only the nets that the resizer changes. Every other net keeps
    # the start's extracted parasitics, read over the estimates.
    source [dict get $config route layer_rc]
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner [dict get $config corners $corner spef]
    }

    # Read the SDC after the SPEF and as after the clock tree, as sign-off
    # does. Before the tree the SDC sets its port budgets against an ideal
    # clock edge, and the hold repair then pads every port path.
    set ::clock_tree_built 1
    foreach file [dict get $config modes $mode sdc] {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
}

# Setup and hold figures of the session
proc figures {} {
    set figures {}
    foreach {name side} {setup max hold min} {
        dict set figures ${name}_wns [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
        dict set figures ${name}_tns [format %.2f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
        dict set figures ${name}_count [sta::endpoint_violation_count $side]
    }
    return $figures
}

# Child jobs
proc mode_job {config mode} {
    load_start $config $mode
    ecofix::route::finish [figures]
}

# Pins and outline of a master, to tell a resize that moves pins from one
# that keeps them
proc footprint {master} {
    set terms {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terms [list [$mterm getName] [lsort $boxes]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort -index 0 $terms]]
}

proc repair_job {config mode db_out} {
    load_start $config $mode
    set block [ord::get_db_block]
    puts "compare: start in mode $mode: [figures]"

    # Allow the run file's cells only
    set barred 0
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        set allowed 0
        foreach pattern [dict get $config cells allow] {
            if {[string match $pattern $name]} {
                set allowed 1
            }
        }
        foreach pattern [dict get $config cells dont_use] {
            if {[string match $pattern $name]} {
                set allowed 0
            }
        }
        if {!$allowed} {
            set_dont_use $cell
            incr barred
        }
    }
    puts "compare: $barred library cells barred"

    # Note the start
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }

    # Set every wire and guide aside for the repair. With them in place the
    # resizer takes the old routes for its own: its pin swaps crash in the
    # global router's dirty-net list, its rebuffering stops on routes that
    # miss the new pins (RSZ-0074), and a fresh global route would strip the
    # wire of every net that any trial touched.
    set aside {}
    set guides [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        dict set guides $name [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested]
        }]
        $net clearGuides
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            lappend aside $name $wire
        }
    }
    puts "compare: [expr {[llength $aside] / 2}] wires set aside"

    # Repair as the stock flow does
    dict with config route {
        set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    }
    set hold_margin [sta::time_sta_ui [expr {[dict get $config options hold_margin_ps] * 1e-12}]]
    repair_design -verbose
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    puts "compare: repaired in mode $mode: [figures]"

    # Legalize the new and resized cells with every other cell locked
    set locked {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # List the nets whose pins changed or moved. A resize that keeps the
    # outline and pins, such as a Vt swap, leaves its nets' wires alone.
    set prints [dict create]
    set nets {}
    set kept_pins 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set now [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange $now 1 end]} {
            set old [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
            foreach cell [list $old $master] {
                if {![dict exists $prints [$cell getName]]} {
                    dict set prints [$cell getName] [footprint $cell]
                }
            }
            if {[dict get $prints [$old getName]] eq [dict get $prints [$master getName]]} {
                incr kept_pins
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [ecofix::route::is_signal $net]} {
                lappend nets [$net getName]
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[ecofix::route::is_signal $net] && (![dict exists $pins $name] \
                || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]])} {
            lappend nets $name
        }
    }
    set nets [lsort -unique $nets]
    puts "compare: $kept_pins resized cells kept their pins"

    # Give every net that is left its wire and guides back
    set removed 0
    foreach {name wire} $aside {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        } else {
            $wire attach $net
        }
    }
    dict for {name saved} $guides {
        set net [$block findNet $name]
        if {$net eq "NULL" || $name in $nets} {
            continue
        }
        foreach guide [lreverse $saved] {
            lassign $guide layer via x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
    }
    puts "compare: $removed wires of removed nets dropped"
    write_db $db_out
    ecofix::route::finish [dict create nets $nets added $added resized $resized \
        kept_pins $kept_pins removed $removed]
}

# Script of a child job with its helpers
proc job {name args} {
    set script ""
    foreach helper {load_start figures footprint} {
        append script [list proc $helper [info args $helper] [info body $helper]] \n
    }
    append script [list proc $name [info args $name] [info body $name]] \n
    append script [list $name {*}$args]
    return $script
}

# Repair
set repaired [file join $out repaired.odb]
set result_file [file join $out repair.result]
if {[info exists ::env(COMPARE_REUSE_REPAIR)] && $::env(COMPARE_REUSE_REPAIR)
        && [file isfile $repaired] && [file isfile $result_file]} {
    # Take the repair of an earlier run in the same folder
    set channel [open $result_file]
    set repair [read $channel]
    close $channel
    ecofix::log "compare: reusing the repair in $repaired"
} else {
    # Time each mode in its own process. OpenROAD does not time two modes in
    # one session correctly, and one corner at a time would let a fix at one
    # corner break the other, so the repair works in the mode with the worse
    # setup TNS.
    set mode ""
    foreach name [dict keys [dict get $config modes]] {
        set timed [ecofix::route::child $config [file join $out mode_$name.log] [job mode_job $config $name] 60]
        ecofix::log "compare: start in mode $name: setup WNS [dict get $timed setup_wns] ps,\
            TNS [dict get $timed setup_tns] ps, hold WNS [dict get $timed hold_wns] ps,\
            TNS [dict get $timed hold_tns] ps"
        if {$mode eq "" || [dict get $timed setup_tns] < $worst_tns} {
            set mode $name
            set worst_tns [dict get $timed setup_tns]
        }
    }

    ecofix::log "compare: repairing [dict get $config design db] in mode $mode"
    set repair [ecofix::route::child $config [file join $out repair.log] \
        [job repair_job $config $mode $repaired] 240]
}
set nets [dict get $repair nets]
ecofix::log [format "compare: %d cells added, %d resized (%d of them with the same pins), %d nets to reroute; %.0f s" \
    [dict get $repair added] [dict get $repair resized] [dict get $repair kept_pins] [llength $nets] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]

# Route as ecofix does, with the clock nets that the repair changed
set routed [file join $out final.odb]
dict set config route reroute_guarded 1
set result [ecofix::route::eco_route $config $repaired $nets $routed [file join $out route.log]]
if {[dict get $result status] ne "routed"} {
    error "compare: the route ended [dict get $result status], see $out"
}

# Extract
set spef_dir [file join $out spef]
ecofix::extract::spef $config $routed $spef_dir
ecofix::log [format "compare: wrote %s and its SPEF in %.0f s; %d unrouted, %d router markers, %d other nets changed" \
    $routed [expr {([clock milliseconds] - $start) / 1000.0}] [llength [dict get $result unrouted]] \
    [llength [dict get $result markers]] [llength [dict get $result changed]]]
