# Timing worker

namespace eval ecofix::worker {
    variable config {}
    variable scene ""
    variable channel ""
    variable exiting 0

    # Figures by netlist state id, the most recent last
    variable figures_by_state {}
    variable figures_kept 8

    # Set when an edit or an undo changes a clock net
    variable clock_changed 0
}

proc ecofix::worker::main {config_file scene_name port} {
    variable config
    variable scene
    variable channel
    variable exiting

    set file [open $config_file r]
    set config [read $file]
    close $file
    set scene $scene_name
    set ecofix::edits::role worker
    trace add execution ecofix::edits::log_change enter ecofix::worker::note_change
    trace add execution ecofix::edits::atomic leave ecofix::worker::after_edit

    puts "ecofix: worker $scene connecting to port $port"
    flush stdout
    set channel [socket 127.0.0.1 $port]
    fconfigure $channel -translation binary -blocking 1 -buffering full
    ecofix::proc::send $channel "hello $scene"

    while {!$exiting} {
        if {[catch {ecofix::proc::receive $channel} request]} {
            puts "ecofix: controller went away ($request)"
            break
        }
        set started [clock milliseconds]
        if {[catch {uplevel #0 $request} result]} {
            puts "ecofix: request failed: $result"
            set reply [list error $result]
        } else {
            set reply [list ok $result]
        }
        request_time $request [expr {[clock milliseconds] - $started}]
        flush stdout
        ecofix::proc::send $channel $reply
    }
    close $channel
    puts "ecofix: worker $scene done"
    flush stdout
}

# Time spent on each kind of request, named by the last command of the
# request's script, which is the query that the controller waits for
proc ecofix::worker::request_time {request ms} {
    variable request_ms
    variable request_count
    set lines [split [string trim $request] \n]
    regexp {^\s*(\S*)} [lindex $lines end] -> name
    if {[llength $lines] > 1} {
        regexp {^\s*(\S*)} [lindex $lines 1] -> first
        set name "$first+$name"
    }
    if {![info exists request_ms($name)]} {
        set request_ms($name) 0
        set request_count($name) 0
    }
    incr request_ms($name) $ms
    incr request_count($name)
    if {$ms >= 5000} {
        puts "ecofix: request $name took [expr {$ms / 1000.0}] s"
    }
}

# The request times so far, longest first, as {name count seconds}
proc ecofix::worker::request_times {} {
    variable request_ms
    variable request_count
    set rows {}
    foreach name [array names request_ms] {
        lappend rows [list $name $request_count($name) [expr {$request_ms($name) / 1000.0}]]
    }
    return [lsort -real -decreasing -index 2 $rows]
}

# Load the scene and return the problems found in its inputs
proc ecofix::worker::load {} {
    variable config
    variable scene
    set started [clock milliseconds]
    if {[catch {ecofix::load::scene $config $scene} problems options]} {
        if {[lrange [dict get $options -errorcode] 0 1] eq {ECOFIX INPUT}} {
            return [list $problems]
        }
        return -options $options $problems
    }
    puts "ecofix: scene $scene loaded in [expr {([clock milliseconds] - $started) / 1000.0}] s"
    return $problems
}

proc ecofix::worker::exit {} {
    variable exiting
    set exiting 1
    puts "ecofix: request times (request, count, seconds):"
    foreach row [request_times] {
        puts [format "ecofix:   %-48s %6d %9.1f" {*}$row]
    }
    return
}

# Peak resident memory in kB, which the controller asks for before exit
proc ecofix::worker::memory {} {
    return [ecofix::peak_kb]
}

# Clock nets and dont-touch objects that this scene's SDC defines
proc ecofix::worker::protected {} {
    set block [ord::get_db_block]
    set clock_nets {}
    set dont_touch_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net isDoNotTouch]} {
            lappend dont_touch_nets [$net getName]
        }
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [ecofix::edits::pin_name $iterm]]
            if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
                lappend clock_nets [$net getName]
                break
            }
        }
    }
    set dont_touch_insts {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend dont_touch_insts [$inst getName]
        }
    }
    return [dict create clock_nets $clock_nets dont_touch_insts $dont_touch_insts \
        dont_touch_nets $dont_touch_nets]
}

proc ecofix::worker::protect {clock_nets insts nets} {
    set block [ord::get_db_block]
    ecofix::edits::protect $clock_nets
    foreach name $insts {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
    return
}

# Trials

proc ecofix::worker::trial_begin {} {
    variable undo_check
    if {[info exists ::env(ECOFIX_CHECK_UNDO)] && $::env(ECOFIX_CHECK_UNDO)} {
        set undo_check [endpoint_slacks]
    }
    ecofix::edits::trial_begin
    return
}

# With ECOFIX_CHECK_UNDO set, every undo is checked against the slacks from
# before its trial, and the first endpoint that moved is logged
proc ecofix::worker::trial_undo {} {
    variable undo_check
    set commands $ecofix::edits::undo_log
    ecofix::edits::trial_undo
    after_edit
    if {[info exists undo_check] && $undo_check ne {}} {
        foreach before $undo_check after [endpoint_slacks] {
            lassign $before name setup hold
            lassign $after - setup_now hold_now
            foreach a [list $setup $hold] b [list $setup_now $hold_now] {
                if {[string is double -strict $a] && [string is double -strict $b]
                        && abs($a) < 1e20 && abs($a - $b) > 1e-3} {
                    puts "ecofix: undo check: $name moved from $a to $b after undoing: $commands (models set on [lsort [dict keys $ecofix::parasitics::applied]])"
                    set undo_check {}
                    return
                }
            }
        }
        set undo_check {}
    }
    return
}

proc ecofix::worker::trial_commit {} {
    ecofix::edits::trial_commit
    return
}

# Figures of the scene, in ps

proc ecofix::worker::ps {seconds} {
    # The timer reports an unconstrained design as a huge slack
    if {abs($seconds) > 1e-6} {
        return 0.0
    }
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc ecofix::worker::fanout_count {} {
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_fanout -violators} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "fanout check failed: $message"
    }
    return [llength [regexp -all -inline {\(VIOLATED\)} $text]]
}

# Figures are kept for the last few states, because a trial that is undone
# returns to the state before it, whose figures were usually asked for.
proc ecofix::worker::figures {} {
    variable figures_by_state
    variable figures_kept
    set state $ecofix::edits::state_id
    if {[dict exists $figures_by_state $state]} {
        set result [dict get $figures_by_state $state]
        dict unset figures_by_state $state
        dict set figures_by_state $state $result
        return $result
    }
    set result [count_figures]
    dict set figures_by_state $state $result
    if {[dict size $figures_by_state] > $figures_kept} {
        dict unset figures_by_state [lindex [dict keys $figures_by_state] 0]
    }
    return $result
}

proc ecofix::worker::count_figures {} {
    return [dict create \
        setup_wns [ps [sta::worst_slack_cmd max]] \
        setup_tns [ps [sta::total_negative_slack_cmd max]] \
        setup_count [sta::endpoint_violation_count max] \
        hold_wns [ps [sta::worst_slack_cmd min]] \
        hold_tns [ps [sta::total_negative_slack_cmd min]] \
        hold_count [sta::endpoint_violation_count min] \
        slew_count [sta::max_slew_violation_count] \
        cap_count [sta::max_capacitance_violation_count] \
        fanout_count [fanout_count]]
}

# Setup and hold slack of every endpoint, as the timer prints them
proc ecofix::worker::endpoint_slacks {} {
    set result {}
    foreach pin [sta::endpoints] {
        lappend result [list [get_full_name $pin] [get_property $pin slack_max] \
            [get_property $pin slack_min]]
    }
    return [lsort -index 0 $result]
}

proc ecofix::worker::digest {} {
    variable scene
    return [dict create \
        netlist [dict get [ecofix::digest::netlist] digest] \
        parasitics [ecofix::parasitics::digest] \
        corner [lindex [split $scene /] 1] \
        edited_nets [llength [ecofix::parasitics::edited_nets]]]
}

# Port budgets after a clock edit

proc ecofix::worker::note_change {words operation} {
    variable clock_changed
    set block [ord::get_db_block]
    foreach name [lindex $words 1] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [ecofix::edits::is_clock_net $net]} {
            set clock_changed 1
            return
        }
    }
}

proc ecofix::worker::after_edit {args} {
    variable clock_changed
    if {$clock_changed} {
        set clock_changed 0
        follow_budgets
    }
}

# Set the port budgets again, with the register that at_mean_arrival now
# chooses, for every clock whose choice has changed. A fresh read of the
# SDC would choose the same register, so the figures stay a fresh read's.
proc ecofix::worker::follow_budgets {} {
    set references $ecofix::load::references
    if {$references eq {}} {
        return
    }
    dict for {clock label} $references {
        set words [uplevel #0 [list at_mean_arrival $clock]]
        set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
        if {$pin eq "" || [get_full_name $pin] eq $label} {
            continue
        }
        set now [get_full_name $pin]
        foreach command $ecofix::load::port_delays {
            if {[lindex $command [expr {[lsearch -exact $command -clock] + 1}]] ne $clock} {
                continue
            }
            lset command [expr {[lsearch -exact $command -reference_pin] + 1}] $pin
            uplevel #0 $command
        }
        dict set ecofix::load::references $clock $now
        puts "ecofix: port budgets of $clock now count from $now"
    }
}
