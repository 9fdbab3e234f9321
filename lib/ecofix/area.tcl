# Area budget

namespace eval ecofix::area {
    variable start 0.0
    variable limit 0.0
    variable pct 3.0
    variable pass ""
    variable round 0
    variable ledger {}
    variable pending {}
    variable in_trial 0
    variable fix 0
    variable reserve 0.0
    variable reserve_start 0
    variable units {}
    variable defaults {}
    variable returned {}
}

proc ecofix::area::master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "ecofix::area: no master $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Only logic cells count. Macros, fill, decaps, taps and end caps do not.
proc ecofix::area::counted {master} {
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        return 0
    }
    return [expr {![string match -nocase *DECAP* [$master getName]]}]
}

proc ecofix::area::measure {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[counted $master]} {
            set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$total / $dbu / $dbu}]
}

proc ecofix::area::init {config} {
    variable start
    variable limit
    variable pct
    variable ledger {}
    variable pending {}
    variable in_trial 0
    variable fix 0
    variable defaults
    variable returned {}

    set pct [dict get $config options area_pct]
    set start [measure]
    set limit [expr {$start * $pct / 100.0}]

    # Price a fix before any has been measured
    set cells [dict get $config cells]
    dict set defaults hold [smallest [dict get $cells delays]]
    dict set defaults electrical [smallest [dict get $cells buffers]]

    ecofix::place::listen ecofix::area::edited
    foreach command [info commands ::ecofix::edits::trial] {
        set callback ecofix::area::trial_opened
        if {[lsearch -exact [trace info execution $command] [list enter $callback]] < 0} {
            trace add execution $command enter $callback
            trace add execution $command leave ecofix::area::trial_failed
        }
    }
    ecofix::log [format "area: start %.2f um2, limit %.2f um2 (%s%%)" $start $limit $pct]
}

proc ecofix::area::smallest {masters} {
    set best {}
    foreach name $masters {
        if {[catch {master_area $name} area]} {
            continue
        }
        if {$best eq {} || $area < $best} {
            set best $area
        }
    }
    if {$best eq {}} {
        return 0.0
    }
    return $best
}

# Ledger of kept edits

proc ecofix::area::trial_opened {invocation op} {
    variable pending
    variable in_trial
    set in_trial 1
    set pending [lindex $invocation 1]
}

proc ecofix::area::trial_failed {invocation code result op} {
    variable pending
    variable in_trial
    if {$code != 0} {
        set in_trial 0
        set pending {}
    }
}

proc ecofix::area::edited {command invocation code} {
    variable pending
    variable in_trial
    switch -- $command {
        ::ecofix::edits::keep {
            if {$code == 0} {
                commit $pending
            }
            set pending {}
            set in_trial 0
        }
        ::ecofix::edits::undo {
            set pending {}
            set in_trial 0
        }
        ::ecofix::edits::apply {
            if {$code == 0 && !$in_trial} {
                commit [list [lindex $invocation 1]]
            }
        }
    }
}

proc ecofix::area::options {command} {
    set result {}
    foreach {key value} [lrange $command 1 end] {
        dict set result $key $value
    }
    return $result
}

proc ecofix::area::delta {command} {
    set options [options $command]
    switch -- [namespace tail [lindex $command 0]] {
        resize - swap_vt {
            return [expr {[master_area [dict get $options -to]] - [master_area [dict get $options -from]]}]
        }
        insert_buffer - insert_delay - clone {
            return [master_area [dict get $options -master]]
        }
        default {
            return 0.0
        }
    }
}

proc ecofix::area::commit {commands} {
    variable ledger
    variable pass
    variable round
    variable fix
    incr fix
    foreach command $commands {
        set options [options $command]
        set gain 0.0
        if {[dict exists $options -reason gain] &&
            [string is double -strict [dict get $options -reason gain]]} {
            set gain [dict get $options -reason gain]
        }
        set inst ""
        foreach key {-new_inst -inst} {
            if {[dict exists $options $key]} {
                set inst [dict get $options $key]
                break
            }
        }
        set entry [dict create round $round pass $pass fix $fix \
            kind [namespace tail [lindex $command 0]] inst $inst \
            delta [delta $command] gain $gain]
        foreach key {-from -to} {
            if {[dict exists $options $key]} {
                dict set entry [string range $key 1 end] [dict get $options $key]
            }
        }
        lappend ledger $entry
    }
}

proc ecofix::area::set_pass {name {round_number {}}} {
    variable pass
    variable round
    set pass $name
    if {$round_number ne {}} {
        set round $round_number
    }
}

proc ecofix::area::mark {} {
    variable ledger
    return [llength $ledger]
}

proc ecofix::area::rewind {length} {
    variable ledger
    set ledger [lrange $ledger 0 [expr {$length - 1}]]
}

# Figures

proc ecofix::area::used {} {
    variable ledger
    set total 0.0
    foreach entry $ledger {
        set total [expr {$total + [dict get $entry delta]}]
    }
    return $total
}

proc ecofix::area::spent {passes {since_round 0}} {
    variable ledger
    set total 0.0
    foreach entry $ledger {
        if {[dict get $entry pass] in $passes && [dict get $entry round] >= $since_round} {
            set total [expr {$total + [dict get $entry delta]}]
        }
    }
    return $total
}

# Reserve for electrical and hold fixes

# Size the reserve from the violation counts now measured. The area of one
# fix is the mean of the fixes kept so far, or the smallest buffer or delay
# cell before any.
proc ecofix::area::size_reserve {counts} {
    variable reserve
    variable reserve_start
    variable round
    variable defaults
    variable units
    variable limit
    set units {}
    set total 0.0
    foreach kind {electrical hold} {
        set unit [mean_fix $kind]
        if {$unit eq {}} {
            set unit [dict get $defaults $kind]
        }
        dict set units $kind $unit
        set count 0
        if {[dict exists $counts $kind]} {
            set count [dict get $counts $kind]
        }
        set total [expr {$total + $count * $unit}]
    }
    set left [expr {max(0.0, $limit - [used])}]
    set reserve [expr {min($left, $total)}]
    set reserve_start [spent {electrical hold}]
    ecofix::log [format "area: round %s reserve %.2f um2 for %s, %.2f um2 left to setup" \
        $round $reserve $counts [available setup]]
    return $reserve
}

proc ecofix::area::mean_fix {kind} {
    variable ledger
    set fixes {}
    set total 0.0
    foreach entry $ledger {
        if {[dict get $entry pass] ne $kind || [dict get $entry delta] <= 0} {
            continue
        }
        dict set fixes [dict get $entry fix] 1
        set total [expr {$total + [dict get $entry delta]}]
    }
    if {[dict size $fixes] < 3} {
        return {}
    }
    return [expr {$total / [dict size $fixes]}]
}

proc ecofix::area::available {name} {
    variable limit
    variable reserve
    variable reserve_start
    set left [expr {$limit - [used]}]
    if {$name eq "setup"} {
        set taken [expr {[spent {electrical hold}] - $reserve_start}]
        set left [expr {$left - max(0.0, $reserve - $taken)}]
    }
    return [expr {max(0.0, $left)}]
}

proc ecofix::area::fits {name delta} {
    if {$delta <= 0} {
        return 1
    }
    return [expr {$delta <= [available $name] + 1e-6}]
}

# Give back setup upsizes

# Shrink setup's own upsizes back, least gain first, until NEED um2 is free.
# Each is judged in every scene and kept only if no scene gets a new
# electrical or hold violation. Returns the area freed.
proc ecofix::area::give_back {need reason} {
    variable ledger
    variable pass
    variable returned

    set candidates {}
    foreach entry $ledger {
        if {[dict get $entry pass] eq "setup" && [dict get $entry kind] eq "resize" &&
            [dict get $entry delta] > 0 && ![dict exists $returned [dict get $entry inst]]} {
            lappend candidates $entry
        }
    }
    set candidates [lsort -real -index 1 [lmap entry $candidates {
        list $entry [dict get $entry gain] [dict get $entry delta]
    }]]

    set block [ord::get_db_block]
    set freed 0.0
    set before {}
    set saved $pass
    foreach item $candidates {
        if {$freed >= $need} {
            break
        }
        set entry [lindex $item 0]
        set name [dict get $entry inst]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] getName] ne [dict get $entry to]} {
            continue
        }
        if {$before eq {}} {
            set before [ecofix::proc::broadcast ecofix::worker::figures]
        }
        set command [list eco::resize -inst $name -from [dict get $entry to] \
            -to [dict get $entry from] -loc [$inst getLocation] \
            -orient [$inst getOrient] -reason $reason]
        set pass setup
        if {[catch {ecofix::edits::trial [list $command] ecofix::worker::figures} after]} {
            ecofix::log "area: give-back of $name refused: $after"
        } elseif {[no_new_misses $before $after]} {
            ecofix::edits::keep
            dict set returned $name 1
            set freed [expr {$freed - [dict get [lindex $ledger end] delta]}]
            set before $after
        } else {
            ecofix::edits::undo
        }
        set pass $saved
    }
    ecofix::log [format "area: gave back %.2f um2 of setup upsizes for %.2f um2" $freed $need]
    return $freed
}

proc ecofix::area::no_new_misses {before after} {
    dict for {scene figures} $after {
        set old [dict get $before $scene]
        foreach key {slew_count cap_count fanout_count hold_count} {
            if {[dict get $figures $key] > [dict get $old $key]} {
                return 0
            }
        }
        if {[dict get $figures hold_wns] < min(0.0, [dict get $old hold_wns])} {
            return 0
        }
    }
    return 1
}

proc ecofix::area::summary {} {
    variable start
    variable limit
    variable pct
    variable ledger
    set passes {}
    foreach entry $ledger {
        set name [dict get $entry pass]
        if {![dict exists $passes $name]} {
            dict set passes $name 0.0
        }
        dict set passes $name [expr {[dict get $passes $name] + [dict get $entry delta]}]
    }
    return [dict create start_um2 $start limit_um2 $limit limit_pct $pct \
        added_um2 [used] by_pass $passes]
}
