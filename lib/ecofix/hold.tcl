# Hold repair

namespace eval ecofix::hold {
    variable endpoint_count 2000
    variable sweeps 4
    variable fanin_levels 6
    variable edits_per_visit 4
    variable tolerance_ps 0.05

    # Fast-corner delay of a delay cell as a share of its slow-corner
    # estimate. It starts at this value and follows the trials.
    variable speed_ratio 0.5

    # Wire load in fF assumed between a new delay cell and its load
    variable wire_ff 0.3
}

proc ecofix::hold::option {config name} {
    return [dict get $config options $name]
}

# Setup slack at each pin in every slow scene, as pin -> {scene slack}
proc ecofix::hold::setup_slacks {config pins} {
    set result {}
    foreach scene [ecofix::setup::scenes $config slow] {
        foreach triple [ecofix::proc::ask $scene [list ecofix::query::pin_slacks $pins]] {
            lassign $triple pin setup
            dict set result $pin $scene $setup
        }
    }
    return $result
}

proc ecofix::hold::lowest {values} {
    set low {}
    dict for {scene value} $values {
        if {$low eq {} || $value < $low} {
            set low $value
        }
    }
    return $low
}

# Slower variants for hold: the next weaker Vt of the same footprint, or
# the next smaller size in the same library. Neither adds area.
proc ecofix::hold::slower {config master port} {
    set own [ecofix::setup::drive $master $port]
    set swaps {}
    set sizes {}
    foreach item [ecofix::setup::relatives $config $master $port] {
        if {[dict get $item drive] <= $own} {
            continue
        }
        set area [expr {[ecofix::area::master_area [dict get $item name]] - [ecofix::area::master_area $master]}]
        if {[dict get $item vt_variant]} {
            lappend swaps [list [dict get $item name] [dict get $item drive]]
        } elseif {[dict get $item same_library] && $area <= 0} {
            lappend sizes [list [dict get $item name] [dict get $item drive]]
        }
    }
    set swaps [lsort -real -index 1 $swaps]
    set sizes [lsort -real -index 1 $sizes]
    return [concat [lrange [lmap item $swaps {lindex $item 0}] 0 0] [lrange [lmap item $sizes {lindex $item 0}] 0 0]]
}

# Candidates

# Zero-area candidates on the cells of the path, then delay cells at its
# load pins. Pins shared by more failing endpoints come first. Each pin
# must keep the setup margin in every slow scene after its added delay,
# estimated at the slow corner. Pins that fail this go to EVIDENCE_VAR.
proc ecofix::hold::candidates {config state path need shared evidence_var} {
    variable speed_ratio
    variable wire_ff
    upvar 1 $evidence_var evidence
    set setup_margin [option $config setup_margin_ps]
    set pins [lmap record $path {dict get $record pin}]
    set slacks [setup_slacks $config $pins]

    set swaps {}
    foreach stage [ecofix::setup::stages $path] {
        if {[dict get $stage in] eq {}} {
            continue
        }
        set inst [ecofix::setup::db_inst [dict get $stage instance]]
        if {![ecofix::setup::touchable $state $inst]} {
            continue
        }
        set out_pin [dict get [dict get $stage out] pin]
        set setup [lowest [dict get $slacks $out_pin]]
        foreach to [slower $config [dict get $stage master] [dict get $stage out_port]] {
            set loss [ecofix::setup::swap_gain $stage $to]
            if {$loss eq {} || $loss >= 0} {
                continue
            }
            set delay [expr {-$loss}]
            set kind [expr {[ecofix::setup::base_name $to] eq [ecofix::setup::base_name [dict get $stage master]]
                ? "swap_vt" : "resize"}]
            if {$setup - $delay < $setup_margin} {
                lappend evidence [dict create pin $out_pin edit "$kind $to" setup [dict get $slacks $out_pin] \
                    left [format %.2f [expr {$setup - $delay}]]]
                continue
            }
            lappend swaps [dict create kind $kind inst $inst object $inst from [dict get $stage master] \
                to $to gain [expr {$delay * $speed_ratio}] area 0.0 pins [list $out_pin] \
                setup $setup]
        }
    }
    set swaps [lsort -real -decreasing -command ecofix::setup::by_gain $swaps]

    set delays {}
    set cells {}
    foreach name [dict get $config cells delays] {
        if {[ecofix::setup::allowed $config $name]} {
            lassign [ecofix::edits::signal_mterms [[ord::get_db] findMaster $name]] inputs outputs
            lappend cells [list $name [lindex $outputs 0]]
        }
    }
    foreach record [lrange $path 1 end] {
        if {[dict get $record driver] || [dict get $record instance] eq ""} {
            continue
        }
        set pin [ecofix::setup::db_pin $record]
        set iterm [ecofix::edits::iterm $pin]
        if {[[$iterm getInst] isDoNotTouch] || [$iterm getNet] eq "NULL" ||
                ![ecofix::setup::net_touchable [[$iterm getNet] getName]] ||
                ([dict exists $state barred] && [[$iterm getInst] getName] in [dict get $state barred])} {
            continue
        }
        set sta_pin [dict get $record pin]
        set setup [lowest [dict get $slacks $sta_pin]]
        set load [expr {[ecofix::setup::input_cap [dict get $record master] [dict get $record port]] + $wire_ff}]
        set options {}
        set smallest {}
        foreach cell $cells {
            lassign $cell name output
            set delay [ecofix::setup::stage_delay $name $output $load]
            if {$delay eq {}} {
                continue
            }
            if {$smallest eq {} || $delay < [lindex $smallest 1]} {
                set smallest [list $name $delay]
            }
            if {$setup - $delay < $setup_margin} {
                continue
            }
            lappend options [dict create kind delay master $name pin $pin sta_pin $sta_pin object $pin \
                net [[$iterm getNet] getName] gain [expr {$delay * $speed_ratio}] \
                area [ecofix::area::master_area $name] pins [list $sta_pin] setup $setup \
                shared [expr {[dict exists $shared $sta_pin] ? [dict get $shared $sta_pin] : 1}]]
        }
        if {$options eq {}} {
            if {$smallest ne {}} {
                lappend evidence [dict create pin $sta_pin edit "delay [lindex $smallest 0]" \
                    setup [dict get $slacks $sta_pin] left [format %.2f [expr {$setup - [lindex $smallest 1]}]]]
            }
            continue
        }

        # The smallest cell that covers the need comes first, then the
        # others from the largest down, so that a cell that finds no room
        # gives way to a smaller one
        set options [lsort -real -decreasing -command ecofix::setup::by_gain $options]
        set covering [lmap option $options {
            if {[dict get $option gain] < $need} { continue }
            set option
        }]
        if {$covering ne {}} {
            set first [lindex $covering end]
            set options [concat [list $first] [lsearch -all -inline -not -exact $options $first]]
        }
        lappend delays $options
    }
    set delays [lsort -command ecofix::hold::by_preference $delays]
    set delays [concat {*}$delays]
    return [concat $swaps $delays]
}

proc ecofix::hold::by_preference {a b} {
    set a [lindex $a 0]
    set b [lindex $b 0]
    foreach key {shared setup} {
        set x [dict get $a $key]
        set y [dict get $b $key]
        if {$x != $y} {
            return [expr {$x > $y ? -1 : 1}]
        }
    }
    return 0
}

proc ecofix::hold::commands {state_var candidate reason no_room_var} {
    upvar 1 $state_var state
    upvar 1 $no_room_var no_room
    if {[dict get $candidate kind] eq "swap_vt"} {
        return [list [list eco::swap_vt -inst [dict get $candidate inst] \
            -from [dict get $candidate from] -to [dict get $candidate to] -reason $reason]]
    }
    if {[dict get $candidate kind] eq "resize"} {
        set inst [[ord::get_db_block] findInst [dict get $candidate inst]]
        return [list [list eco::resize -inst [dict get $candidate inst] \
            -from [dict get $candidate from] -to [dict get $candidate to] \
            -loc [$inst getLocation] -orient [$inst getOrient] -reason $reason]]
    }
    set pin [dict get $candidate pin]
    lassign [ecofix::setup::centroid [list $pin]] x y
    set found [ecofix::place::find_site [dict get $candidate master] $x $y -pins [list $pin]]
    if {[dict get $found status] ne "ok"} {
        set no_room $found
        return {}
    }
    set result [ecofix::place::move_commands $found $reason [dict get $reason object]]
    lassign [ecofix::setup::fresh_name state delay] inst net
    lappend result [list eco::insert_delay -net [dict get $candidate net] \
        -master [dict get $candidate master] -inst $inst -new_net $net -loads [list $pin] \
        -loc [dict get $found loc] -orient [dict get $found orient] -reason $reason]
    return $result
}

# Judge a hold trial. It must raise the endpoint's hold slack, keep the
# setup margin at the edited pins in every slow scene, cost no scene setup
# WNS or slow-scene TNS, add no electrical violation and push no hold
# endpoint from above the margin to below it.
proc ecofix::hold::accept {config before after scene endpoint slack edited why_var} {
    variable tolerance_ps
    upvar 1 $why_var why
    set setup_margin [option $config setup_margin_ps]
    set slow [ecofix::setup::scenes $config slow]
    set gain [expr {[lindex [dict get $after $scene slacks] 0 2] - $slack}]
    if {$gain <= $tolerance_ps} {
        set why "hold gain [format %.2f $gain] ps"
        return {}
    }
    dict for {name result} $after {
        set old [dict get $before $name]
        foreach item [dict get $result hold_worse] {
            if {[lindex $item 1] eq "above"} {
                set why "hold in $name: [lindex $item 0] falls to [lindex $item 2]"
                return {}
            }
        }
        if {[dict get $result electrical_new] ne {}} {
            set why "electrical in $name: [lrange [dict get $result electrical_new] 0 2]"
            return {}
        }
        if {[dict get $result setup_wns] < min(0.0, [dict get $old setup_wns] - $tolerance_ps)} {
            set why "setup WNS in $name from [dict get $old setup_wns] to [dict get $result setup_wns]"
            return {}
        }
        if {$name ni $slow} {
            continue
        }
        if {[dict get $result setup_tns] < [dict get $old setup_tns] - $tolerance_ps} {
            set why "setup TNS in $name from [dict get $old setup_tns] to [dict get $result setup_tns]"
            return {}
        }
        foreach triple [lrange [dict get $result slacks] 1 end] {
            lassign $triple pin setup
            if {$pin in $edited && $setup < $setup_margin} {
                set why "setup slack at $pin in $name would be $setup ps"
                return {}
            }
        }
    }
    return $gain
}

# Repair one endpoint with the first candidate that passes, in order of
# preference. Returns the kept candidate or the causes of failure.
proc ecofix::hold::repair {config state_var before_var scene endpoint slack target path shared} {
    variable speed_ratio
    upvar 1 $state_var state
    upvar 1 $before_var before
    set need [expr {$target - $slack}]
    set evidence {}
    set causes {}
    set found [candidates $config $state $path $need $shared evidence]
    if {$found eq {}} {
        if {$evidence ne {}} {
            return [dict create kept 0 cause setup_margin evidence $evidence]
        }
        return [dict create kept 0 cause dont_touch evidence {}]
    }
    set tried 0
    foreach candidate $found {
        if {$tried >= [option $config candidates] * 2} {
            break
        }
        if {![ecofix::area::fits hold [dict get $candidate area]]} {
            dict lappend causes area_limit [list [dict get $candidate object] \
                [format %.3f [dict get $candidate area]] [format %.3f [ecofix::area::available hold]]]
            continue
        }
        set reason [dict create violation hold scene $scene object $endpoint before $slack \
            limit $target gain [format %.2f [dict get $candidate gain]]]
        set no_room {}
        set commands [commands state $candidate $reason no_room]
        if {$commands eq {}} {
            dict lappend causes no_room $no_room
            continue
        }
        incr tried
        ecofix::setup::count_trial
        set nets [ecofix::setup::touched_nets $commands]
        set pins [concat [list $endpoint] [dict get $candidate pins]]
        if {[catch {ecofix::edits::trial $commands [list ecofix::query::judge $nets $pins]} after]} {
            dict lappend causes unimproved "[dict get $candidate kind] [dict get $candidate object]: $after"
            continue
        }
        set why ""
        set gain [accept $config $before $after $scene $endpoint $slack [dict get $candidate pins] why]
        if {$gain eq {}} {
            ecofix::edits::undo
            if {[string match "setup*" $why]} {
                dict lappend causes setup_margin "[dict get $candidate object]: $why"
            } else {
                dict lappend causes unimproved "[dict get $candidate kind] [dict get $candidate object]: $why"
            }
            continue
        }

        # Record the measured gain in the reason that the list keeps
        if {[dict get $candidate kind] eq "delay"} {
            set estimate [expr {[dict get $candidate gain] / $speed_ratio}]
            if {$estimate > 0} {
                set speed_ratio [expr {0.7 * $speed_ratio + 0.3 * min(2.0, $gain / $estimate)}]
            }
        }
        ecofix::edits::undo
        set commands [ecofix::setup::regain $commands $gain]
        ecofix::setup::count_trial
        set after [ecofix::edits::trial $commands [list ecofix::query::judge $nets $pins]]
        ecofix::edits::keep
        ecofix::proc::broadcast [list ecofix::query::baseline [option $config hold_margin_ps]]
        set before $after
        return [dict create kept 1 candidate $candidate gain $gain]
    }
    # Delay pins refused for setup margin, and slower cells that did not
    # help, leave the violation to the setup margin
    if {($evidence ne {} || [dict exists $causes setup_margin]) &&
            ![dict exists $causes no_room] && ![dict exists $causes area_limit]} {
        set refused [expr {[dict exists $causes setup_margin] ? [dict get $causes setup_margin] : {}}]
        return [dict create kept 0 cause setup_margin evidence [concat $evidence $refused]]
    }
    foreach cause {area_limit no_room} {
        if {[dict exists $causes $cause] && ![dict exists $causes unimproved]} {
            return [dict create kept 0 cause $cause evidence [dict get $causes $cause]]
        }
    }
    return [dict create kept 0 cause unimproved evidence $causes]
}

# Pass

proc ecofix::hold::pass {config state} {
    variable endpoint_count
    variable sweeps
    variable fanin_levels
    variable edits_per_visit
    set started [clock milliseconds]
    set trials_before $ecofix::setup::trial_count
    set margin [option $config hold_margin_ps]
    set guard [expr {[option $config hold_noise_ps] + [ecofix::setup::estimate_error $state]}]
    set fast [ecofix::setup::scenes $config fast]
    set order [concat $fast [ecofix::setup::scenes $config slow]]
    set before [ecofix::setup::baseline $config]
    set start_figures $before
    set area_start [ecofix::area::used]
    foreach scene $order {
        ecofix::log [format "hold: %s hold TNS %.1f ps, WNS %.1f ps" $scene \
            [dict get $before $scene hold_tns] [dict get $before $scene hold_wns]]
    }

    set left {}
    set kept 0
    foreach scene $order {
        set target [expr {$scene in $fast ? $margin + $guard : $margin}]
        for {set sweep 1} {$sweep <= $sweeps} {incr sweep} {
            set ends [ecofix::proc::ask $scene [list ecofix::query::hold_endpoints $endpoint_count $target]]
            set ends [lmap pair $ends {
                if {[dict exists $left $scene/[lindex $pair 0]]} { continue }
                set pair
            }]
            if {$ends eq {}} {
                break
            }
            ecofix::log [format "hold: %s sweep %d, %d endpoints below %.1f ps" \
                $scene $sweep [llength $ends] $target]

            # Count the failing endpoints behind each fan-in pin
            set shared {}
            foreach item [ecofix::proc::ask $scene [list ecofix::query::fanin \
                    [lmap pair $ends {lindex $pair 0}] $fanin_levels $target]] {
                dict set shared [lindex $item 0] [lindex $item 3]
            }

            set kept_in_sweep 0
            foreach pair $ends {
                set endpoint [lindex $pair 0]
                set slack [lindex [ecofix::proc::ask $scene [list ecofix::query::pin_slacks [list $endpoint]]] 0 2]
                if {$slack >= $target} {
                    continue
                }

                # Stack edits on the endpoint while each one gains
                for {set edit 0} {$edit < $edits_per_visit && $slack < $target} {incr edit} {
                    set path [ecofix::proc::ask $scene [list ecofix::query::path $endpoint hold]]
                    set outcome [repair $config state before $scene $endpoint $slack $target $path $shared]
                    if {![dict get $outcome kept]} {
                        if {$edit == 0} {
                            dict set left $scene/$endpoint [dict create scene $scene object $endpoint \
                                slack $slack target $target cause [dict get $outcome cause] \
                                evidence [dict get $outcome evidence]]
                        }
                        break
                    }
                    incr kept
                    incr kept_in_sweep
                    set candidate [dict get $outcome candidate]
                    ecofix::log [format "hold: %s %s for %s %s, %.1f -> %.1f ps" \
                        [dict get $candidate kind] [dict get $candidate object] $scene $endpoint \
                        $slack [expr {$slack + [dict get $outcome gain]}]]
                    set slack [expr {$slack + [dict get $outcome gain]}]
                }
            }
            if {$kept_in_sweep == 0} {
                break
            }
        }
    }

    # Misses are the endpoints left below the margin. Those between the
    # margin and the guard band are logged only.
    set misses [dict get $state misses]
    set guarded 0
    dict for {key entry} $left {
        set scene [dict get $entry scene]
        set now [lindex [ecofix::proc::ask $scene [list ecofix::query::pin_slacks [list [dict get $entry object]]]] 0 2]
        if {$now >= $margin} {
            if {$now < [dict get $entry target]} {
                incr guarded
            }
            continue
        }
        lappend misses [dict create violation hold scene $scene object [dict get $entry object] \
            figure $now limit $margin cause [dict get $entry cause] \
            evidence [lrange [dict get $entry evidence] 0 9]]
    }
    dict set state misses $misses

    set after [ecofix::proc::broadcast [list ecofix::query::judge {} {}]]
    set figures [ecofix::proc::broadcast ecofix::worker::figures]
    set seconds [expr {max(0.001, ([clock milliseconds] - $started) / 1000.0)}]
    set trials [expr {$ecofix::setup::trial_count - $trials_before}]
    foreach scene $order {
        ecofix::log [format "hold: %s hold TNS %.1f -> %.1f ps, WNS %.1f -> %.1f ps, %d endpoints left" \
            $scene [dict get $start_figures $scene hold_tns] [dict get $figures $scene hold_tns] \
            [dict get $start_figures $scene hold_wns] [dict get $figures $scene hold_wns] \
            [dict get $figures $scene hold_count]]
    }
    ecofix::log [format "hold: %d edits kept, %d trials in %.1f s (%.1f trials/s), %.2f um2 added, %d near misses inside the guard band of %.1f ps" \
        $kept $trials $seconds [expr {$trials / $seconds}] [expr {[ecofix::area::used] - $area_start}] \
        $guarded $guard]
    return $state
}
