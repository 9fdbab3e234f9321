# Comparison run with OpenROAD's own post-route repair

namespace eval ::ecofix { variable no_main 1 }
source [file join [file dirname [file dirname [file normalize [info script]]]] lib ecofix main.tcl]

set config [ecofix::runfile::read $::env(COMPARE_RUN)]
set out [file normalize $::env(COMPARE_OUT)]
file mkdir $out
set start [clock milliseconds]

# Repair in a process of its own, so that its timer is gone before the route
proc repair_job {config db_out} {
    set corners [dict keys [dict get $config corners]]
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [dict get $config corners $corner liberty] {
            read_liberty -corner $corner $file
        }
    }
    read_db [dict get $config design db]

    # The stock flow repairs one mode, so the first mode is used
    set mode [lindex [dict keys [dict get $config modes]] 0]
    foreach file [dict get $config modes $mode sdc] {
        read_sdc $file
    }
    source [dict get $config route layer_rc]

    # Take out fill
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
        }
    }

    # Estimate from a fresh global route, as the stock flow's last repair
    # does.  The resizer cannot mix its estimates with a read SPEF
    # (EST-0104), and from the database's old guides it stops (RSZ-0074).
    set guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set guides [$net getName] [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested]
        }]
    }
    dict with config route {
        set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    }
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    puts "compare: mode $mode, corners $corners"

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
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }

    # Repair as the stock flow does after global routing
    set_propagated_clock [all_clocks]
    set hold_margin [sta::time_sta_ui [expr {[dict get $config options hold_margin_ps] * 1e-12}]]
    repair_design -verbose
    # Without buffer removal: on the full-size fft the resizer removed a
    # buffer whose nets the incremental global router could not merge, and
    # the repair stopped on GRT-0013 ("Net net15794 is not present in
    # FastRouteCore structures when trying to merge with net net15793")
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose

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

    # List every net whose pins changed or moved
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [ecofix::route::is_signal $net]} {
                    lappend nets [$net getName]
                }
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

    # The global router drops the wires of every net that the resizer
    # touched, trials that it undid included, so those are rerouted too
    set stripped 0
    foreach net [$block getNets] {
        if {[ecofix::route::is_signal $net] && [ecofix::route::terms $net] >= 2
                && [$net getWire] eq "NULL" && [$net getName] ni $nets} {
            lappend nets [$net getName]
            incr stripped
        }
    }
    puts "compare: $stripped more nets lost their wires in the repair"

    # Give the other nets their old guides back, so that the router keeps
    # their wires as the stock route left them
    set nets [lsort -unique $nets]
    dict for {name saved} $guides {
        set net [$block findNet $name]
        if {$net eq "NULL" || $name in $nets} {
            continue
        }
        $net clearGuides
        foreach guide $saved {
            lassign $guide layer via x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
    }
    write_db $db_out
    ecofix::route::finish [dict create nets [lsort -unique $nets] added $added resized $resized \
        stripped $stripped]
}

# Repair
set repaired [file join $out repaired.odb]
ecofix::log "compare: repairing [dict get $config design db]"
set result_file [file join $out repair.result]
if {[info exists ::env(COMPARE_REUSE_REPAIR)] && $::env(COMPARE_REUSE_REPAIR)
        && [file isfile $repaired] && [file isfile $result_file]} {
    # Take the repair of an earlier run in the same folder
    set channel [open $result_file]
    set repair [read $channel]
    close $channel
    ecofix::log "compare: reusing the repair in $repaired"
} else {
    set repair [ecofix::route::child $config [file join $out repair.log] \
        "[list proc repair_job {config db_out} [info body repair_job]]\n[list repair_job $config $repaired]" 240]
}
set nets [dict get $repair nets]
ecofix::log "compare: [dict get $repair added] cells added, [dict get $repair resized] resized,\
    [llength $nets] nets to reroute, [dict get $repair stripped] of them stripped by the repair"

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
