# Useful skew

namespace eval ecofix::skew {
    # Controller: the clock checkers, one for each mode at the typical corner
    variable checkers {}
    variable server ""
    variable arrived {}
    variable hello_timeout_s 300

    # The workers' configuration, and the edits kept since they loaded
    variable scene_config {}
    variable pending {}
    variable synced 0

    # Edits tried for each endpoint, and edits refused in this sweep
    variable tried {}
    variable refused {}
    variable trial_count 0

    # Worker: port registers of this scene, and the figures before a trial
    variable port_pins {}
    variable window_before {}
    variable slews_before {}

    # Worker: nets touched since the last clock refresh, and the nets on
    # generated clocks' source paths ("" until found)
    variable touched_nets {}
    variable generator_nets ""

    # Sign-off's port-register window on ASAP7: 5% of the period or 30 ps
    variable window_share 0.05
    variable window_least_ps 30.0
    variable tolerance_ps 0.01
}

# Clock paths, in a worker

proc ecofix::skew::register_clock {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [$pin instance]
    set found ""
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load] && [get_property $other is_register_clock]} {
            set found $other
            break
        }
    }
    $iterator finish
    return $found
}

# The clock buffers and inverters from a register's clock pin towards the
# clock source, nearest first
proc ecofix::skew::chain {clock_pin} {
    set scene [sta::cmd_scene]
    set result {}
    set pin $clock_pin
    while {1} {
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            break
        }
        set drivers [ecofix::query::net_pins_and_ports $net is_driver]
        if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} {
            break
        }
        set driver [lindex $drivers 0]
        set inst [$driver instance]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || $cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
            break
        }
        set input ""
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_load]} {
                set input $other
            }
        }
        $iterator finish
        if {$input eq ""} {
            break
        }
        lappend result [dict create instance [get_full_name $inst] master [get_name $cell] \
            in_port [$input port_name] out_port [$driver port_name] net [get_full_name $net] \
            load [ecofix::query::round2 [ecofix::query::ff [$net capacitance $scene max]]] \
            fanout [llength [ecofix::query::net_loads $net]]]
        set pin $input
    }
    return $result
}

# The launch and capture clock paths of the worst path to ENDPOINT, each
# walked in full
proc ecofix::skew::sides {endpoint} {
    set path [ecofix::query::path $endpoint setup]
    if {$path eq {}} {
        return {}
    }
    set result [dict create launch {} capture {} launch_register "" capture_register ""]
    set start [ecofix::query::pin [dict get [lindex $path 0] pin]]
    set clock [register_clock $start]
    if {$clock ne ""} {
        dict set result launch [chain $clock]
        dict set result launch_register [get_full_name [$clock instance]]
    }
    set end [ecofix::query::pin $endpoint]
    set clock [register_clock $end]
    if {$clock ne ""} {
        dict set result capture [chain $clock]
        dict set result capture_register [get_full_name [$clock instance]]
    }
    return $result
}

# Port-register window, in a worker or a clock checker

# Registers that capture from an input port, and the startpoints in the
# fan-in of an output port with an output delay, as sign-off finds them.
# Path-delay ends, such as the reset inputs', are left out.
proc ecofix::skew::port_registers {} {
    variable port_pins
    if {$port_pins ne {}} {
        return $port_pins
    }
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        set direction [sta::pin_direction $pin]
        if {$direction in {input bidirect} && ![sta::is_clock_src $pin]} {
            lappend inputs $pin
        }
    }
    set found [dict create]
    if {$inputs ne {}} {
        foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
                dict set found [get_full_name [[$end target_clk_path] pin]] 1
            }
        }
    }
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
            lappend outputs [$end pin]
        }
    }
    if {$outputs ne {}} {
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
            dict set found [get_full_name $pin] 1
        }
    }
    set port_pins [dict keys $found]
    if {$port_pins eq {}} {
        set port_pins none
    }
    return $port_pins
}

# For every clock, the worst offset in ps of a port register from the
# mean clock arrival at the clock's registers, and the window
proc ecofix::skew::window {} {
    variable window_share
    variable window_least_ps
    if {[namespace which ::clock_arrival::latencies] eq ""} {
        error "the SDC does not load sign-off's clock arrival procedures"
    }
    set ports [port_registers]
    set result {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        dict for {pin corners} $pins {
            dict set times [get_full_name $pin] [lindex $corners 1]
        }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set period [[sta::find_clock $clock] period]
        set window [expr {max($window_share * $period * 1e12, $window_least_ps)}]
        set worst 0.0
        set worst_pin ""
        foreach pin $ports {
            if {[dict exists $times $pin]} {
                set offset [expr {abs([dict get $times $pin] - $mean) * 1e12}]
                if {$offset > $worst} {
                    set worst $offset
                    set worst_pin $pin
                }
            }
        }
        if {$worst_pin ne ""} {
            dict set result $clock [dict create worst [format %.3f $worst] \
                window [format %.3f $window] pin $worst_pin]
        }
    }
    return $result
}

proc ecofix::skew::window_mark {} {
    variable window_before
    set window_before [window]
    return
}

# Clocks whose port registers went past the window, or past it further
proc ecofix::skew::window_problems {} {
    variable window_before
    variable tolerance_ps
    set problems {}
    dict for {clock now} [window] {
        set worst [dict get $now worst]
        set limit [dict get $now window]
        set was 0.0
        if {[dict exists $window_before $clock]} {
            set was [dict get $window_before $clock worst]
        }
        if {$worst > $limit && $worst > $was + $tolerance_ps} {
            lappend problems [list $clock [dict get $now pin] $worst $limit]
        }
    }
    return $problems
}

# The judgement of a clock trial in a scene: the keep rules of every
# setup trial and the port-register window
proc ecofix::skew::judge {nets pins} {
    set result [ecofix::query::judge $nets $pins]
    dict set result window [window_problems]
    return $result
}

# Clock-pin slew, in a clock checker

# Register clock pins over LIMIT ps, with their slew, as the larger of
# rise and fall. Pins on macros and pins that no clock reaches are left out.
proc ecofix::skew::clock_slews {limit} {
    sta::worst_slack_cmd max
    set result {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || ![sta::is_clock $pin]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        if {$slew > $limit} {
            dict set result [get_full_name $pin] [format %.3f $slew]
        }
    }
    return $result
}

proc ecofix::skew::check_mark {limit} {
    variable slews_before
    set slews_before [clock_slews $limit]
    window_mark
    return
}

# Problems of the open trial at the typical corner: clock pins that went
# over the slew limit or got worse over it, and the port-register window
proc ecofix::skew::check_result {limit} {
    variable slews_before
    variable tolerance_ps
    set problems {}
    dict for {pin slew} [clock_slews $limit] {
        if {![dict exists $slews_before $pin] || $slew > [dict get $slews_before $pin] + $tolerance_ps} {
            lappend problems [list slew $pin $slew $limit]
        }
    }
    foreach item [window_problems] {
        lappend problems [list window {*}$item]
    }
    return $problems
}

# Candidates, in the controller

proc ecofix::skew::enabled {config} {
    if {[dict get $config options skew_levels] <= 0} {
        return [list 0 "skew_levels is 0"]
    }
    if {![dict exists $config clock_check] || [dict get $config clock_check] eq {}} {
        return [list 0 "the run file has no clock_check, so clock-pin slew at the typical corner could not be checked"]
    }
    return [list 1 ""]
}

# A clock cell that a skew edit may change: a buffer or inverter that is
# neither dont-touch nor barred, whose output net is not dont-touch
proc ecofix::skew::changeable {state name} {
    if {$name in [dict get $state barred]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [catch {ecofix::edits::check_inst $inst 1}]} {
        return 0
    }
    foreach iterm [ecofix::edits::signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [$net isDoNotTouch]} {
            return 0
        }
    }
    return 1
}

# Vt swaps of the clock cells near the registers of the worst path to
# ENDPOINT: faster on the launch side, slower on the capture side
proc ecofix::skew::candidates {config state scene endpoint} {
    set levels [dict get $config options skew_levels]
    set sides [ecofix::proc::ask $scene [list ecofix::skew::sides $endpoint]]
    if {$sides eq {}} {
        return {}
    }
    set launch [dict get $sides launch]
    set capture [dict get $sides capture]
    set shared [dict create]
    set launch_names [lmap cell $launch {dict get $cell instance}]
    foreach cell $capture {
        if {[dict get $cell instance] in $launch_names} {
            dict set shared [dict get $cell instance] 1
        }
    }
    set result {}
    foreach side {launch capture} cells [list $launch $capture] {
        for {set index 0} {$index < min($levels, [llength $cells])} {incr index} {
            set cell [lindex $cells $index]
            set name [dict get $cell instance]
            if {[dict exists $shared $name]} {
                continue
            }
            set inst [ecofix::setup::db_inst $name]
            if {![changeable $state $inst]} {
                continue
            }
            set master [dict get $cell master]
            set out_port [dict get $cell out_port]
            set previous 0.0
            if {$index + 1 < [llength $cells]} {
                set upstream [lindex $cells [expr {$index + 1}]]
                set previous [ecofix::setup::drive [dict get $upstream master] [dict get $upstream out_port]]
            }
            set stage [dict create master $master out_port $out_port in_port [dict get $cell in_port] \
                load [dict get $cell load] previous_drive $previous]
            set drive [ecofix::setup::drive $master $out_port]
            foreach item [ecofix::setup::relatives $config $master $out_port] {
                if {![dict get $item vt_variant]} {
                    continue
                }
                set to [dict get $item name]
                set faster [expr {[dict get $item drive] < $drive}]
                if {($side eq "launch") != $faster} {
                    continue
                }
                set gain [ecofix::setup::swap_gain $stage $to]
                if {$gain eq {}} {
                    continue
                }
                if {$side eq "capture"} {
                    set gain [expr {-$gain}]
                }
                if {$gain <= 0} {
                    continue
                }
                lappend result [dict create kind skew side $side inst $inst object $inst \
                    from $master to $to gain $gain area 0.0 level [expr {$index + 1}] \
                    fanout [dict get $cell fanout] \
                    register [dict get $sides ${side}_register]]
            }
        }
    }
    return $result
}

# Clock checkers

proc ecofix::skew::accept_hello {channel address remote_port} {
    variable arrived
    fconfigure $channel -translation binary -blocking 1 -buffering full
    if {[catch {ecofix::proc::receive $channel} hello] || ![regexp {^hello (\S+)$} $hello -> scene]} {
        close $channel
        return
    }
    dict set arrived $scene $channel
}

proc ecofix::skew::checker_config {config} {
    variable scene_config
    set slow [ecofix::load::slow_corner $scene_config]
    set corner [dict create role typical liberty [dict get $config clock_check liberty] \
        spef [dict get $scene_config corners $slow spef]]
    set scenes {}
    foreach mode [dict keys [dict get $scene_config modes]] {
        lappend scenes $mode/typical
    }
    return [dict replace $scene_config corners [dict create typical $corner] scenes $scenes]
}

# Start one checker for each mode and load it, as the workers are started
proc ecofix::skew::start_checkers {config} {
    variable checkers
    variable server
    variable arrived
    variable hello_timeout_s
    variable synced
    set checker_config [checker_config $config]
    set log_dir [file join [dict get $config output] log]
    file mkdir $log_dir
    set config_file [file join $log_dir clock_config.tcl]
    set channel [open $config_file w]
    puts $channel $checker_config
    close $channel

    set server [socket -server ecofix::skew::accept_hello -myaddr 127.0.0.1 0]
    set port [lindex [fconfigure $server -sockname] 2]
    set arrived {}
    set main [file join $ecofix::lib_dir main.tcl]
    foreach scene [dict get $checker_config scenes] {
        set mode [lindex [split $scene /] 0]
        set log [file join $log_dir clock_$mode.log]
        set ::env(ECOFIX_ARGS) [join [list worker $config_file $scene $port] \n]
        set pipe [open |[list openroad -no_init -no_splash -exit $main >>& $log] w]
        dict set checkers $scene [dict create pipe $pipe pid [pid $pipe] channel "" log $log]
    }
    unset ::env(ECOFIX_ARGS)

    # Wait for every hello
    set deadline [expr {[clock seconds] + $hello_timeout_s}]
    while {[dict size $arrived] < [dict size $checkers]} {
        dict for {scene checker} $checkers {
            if {![dict exists $arrived $scene] && ![ecofix::proc::alive [dict get $checker pid]]} {
                set tail [ecofix::validate::log_tail [dict get $checker log]]
                kill_checkers
                error "clock checker $scene exited before it connected: $tail"
            }
        }
        if {[clock seconds] > $deadline} {
            kill_checkers
            error "clock checkers did not connect within $hello_timeout_s s"
        }
        after 100 [list set ::ecofix::skew::tick 1]
        vwait ::ecofix::skew::tick
    }
    dict for {scene channel} $arrived {
        dict set checkers $scene channel $channel
    }

    # Load them and give them the run's clock nets
    set problems {}
    dict for {scene result} [ask_checkers ecofix::worker::load] {
        foreach problem $result {
            lappend problems "$scene: $problem"
        }
    }
    if {$problems ne {}} {
        kill_checkers
        error "clock checkers found problems in their inputs: [join $problems {; }]"
    }
    ask_checkers [list ecofix::worker::protect [dict keys $ecofix::edits::clock_nets] {} {}]
    set synced 0
    ecofix::log "skew: clock checkers ready: [join [dict keys $checkers] {, }]"
}

# Send SCRIPT to every checker, then read every reply
proc ecofix::skew::ask_checkers {script} {
    variable checkers
    dict for {scene checker} $checkers {
        ecofix::proc::send [dict get $checker channel] $script
    }
    set results {}
    set errors {}
    dict for {scene checker} $checkers {
        if {[catch {ecofix::proc::receive [dict get $checker channel]} reply]
                || [catch {llength $reply} length] || $length != 2} {
            lappend errors "$scene: no reply"
            continue
        }
        lassign $reply status value
        if {$status eq "ok"} {
            dict set results $scene $value
        } else {
            lappend errors "$scene: $value"
        }
    }
    if {$errors ne {}} {
        error "clock checker failed: [join $errors {; }]"
    }
    return $results
}

# Bring the checkers up to the edits kept so far, starting them if needed
proc ecofix::skew::sync_checkers {config} {
    variable checkers
    variable pending
    variable synced
    if {$checkers eq {}} {
        start_checkers $config
    }
    if {$synced < [llength $pending]} {
        ask_checkers [join [lrange $pending $synced end] \n]
        set synced [llength $pending]
    }
}

proc ecofix::skew::stop_checkers {args} {
    variable checkers
    variable server
    dict for {scene checker} $checkers {
        catch {ecofix::proc::send [dict get $checker channel] ecofix::worker::exit}
    }
    dict for {scene checker} $checkers {
        catch {ecofix::proc::receive [dict get $checker channel]}
        catch {close [dict get $checker channel]}
        catch {close [dict get $checker pipe]}
    }
    set checkers {}
    if {$server ne ""} {
        catch {close $server}
        set server ""
    }
}

proc ecofix::skew::kill_checkers {args} {
    variable checkers
    variable server
    dict for {scene checker} $checkers {
        catch {exec kill [dict get $checker pid]}
        catch {close [dict get $checker channel]}
        catch {close [dict get $checker pipe]}
    }
    set checkers {}
    if {$server ne ""} {
        catch {close $server}
        set server ""
    }
}

# The workers load another database: the checkers follow them, and the
# edits kept so far are in it
proc ecofix::skew::workers_start {words operation} {
    variable scene_config
    variable pending
    variable synced
    stop_checkers
    set scene_config [lindex $words 1]
    set pending {}
    set synced 0
}

proc ecofix::skew::kept {words operation} {
    variable pending
    lappend pending [lindex $words 1]
}

# Judge a clock trial at the typical corner. Returns its problems.
proc ecofix::skew::check {config command} {
    set limit [dict get $config clock_check slew_ps]
    if {[catch {
        sync_checkers $config
        set results [ask_checkers [join [list [list ecofix::skew::check_mark $limit] \
            ecofix::worker::trial_begin $command [list ecofix::skew::check_result $limit]] \n]]
        ask_checkers ecofix::worker::trial_undo
    } message]} {
        ecofix::log "skew: $message"
        kill_checkers
        return [list [list failed $message]]
    }
    set problems {}
    dict for {scene items} $results {
        foreach item $items {
            lappend problems [list $scene {*}$item]
        }
    }
    return $problems
}

# Trials

# Try the best clock candidates of one endpoint in every scene and in the
# clock checkers, and keep the one of most weighted gain
proc ecofix::skew::try_endpoint {config state_var targets before_var scene endpoint slack candidates} {
    upvar 1 $state_var state
    upvar 1 $before_var before
    variable refused
    variable trial_count
    set pins [list $endpoint]
    set tried {}
    foreach candidate $candidates {
        set key [list [dict get $candidate inst] [dict get $candidate to]]
        set reason [dict create violation setup scene $scene object $endpoint \
            before $slack limit 0.0 gain [format %.2f [dict get $candidate gain]]]
        set command [list eco::swap_vt -inst [dict get $candidate inst] \
            -from [dict get $candidate from] -to [dict get $candidate to] -reason $reason]
        set nets [ecofix::setup::touched_nets [list $command]]
        ecofix::setup::count_trial
        incr trial_count
        if {[catch {ecofix::edits::trial [list $command] [list ecofix::skew::judge $nets $pins]} after]} {
            dict set refused $key $after
            continue
        }
        set why ""
        set score [ecofix::setup::accept $targets $before $after why]
        ecofix::edits::undo
        if {$score ne {}} {
            dict for {other result} $after {
                if {[dict get $result window] ne {}} {
                    set score {}
                    set why "port window in $other: [lindex [dict get $result window] 0]"
                    break
                }
            }
        }
        if {$score ne {}} {
            set problems [check $config $command]
            if {$problems ne {}} {
                set score {}
                set why "clock check: [lrange $problems 0 2]"
            }
        }
        set gain [expr {[lindex [dict get $after $scene slacks] 0 1] - $slack}]
        ecofix::log [format "skew: %s %s %s -> %s for %s %s, estimated %.2f ps, measured %.2f ps: %s" \
            [dict get $candidate side] [dict get $candidate inst] [dict get $candidate from] \
            [dict get $candidate to] $scene $endpoint [dict get $candidate gain] $gain \
            [expr {$score eq {} ? $why : "score [format %.2f $score]"}]]
        if {$score eq {}} {
            dict set refused $key $why
            continue
        }
        lappend tried [dict create candidate $candidate command $command nets $nets \
            score $score gain $gain]
    }
    if {$tried eq {}} {
        return {}
    }

    # Apply the best again with its measured gain, and keep it
    set best [lindex [lsort -real -decreasing -index 1 [lmap item $tried {list $item [dict get $item score]}]] 0 0]
    set commands [ecofix::setup::regain [list [dict get $best command]] [dict get $best gain]]
    ecofix::setup::count_trial
    set after [ecofix::edits::trial $commands [list ecofix::skew::judge [dict get $best nets] $pins]]
    set why ""
    if {[ecofix::setup::accept $targets $before $after why] eq {}} {
        ecofix::edits::undo
        return {}
    }
    ecofix::edits::keep
    ecofix::proc::broadcast [list ecofix::query::baseline [dict get $config options hold_margin_ps]]
    ecofix::proc::broadcast ecofix::skew::window_mark
    set before $after
    return [dict merge $best [dict create gain [expr {[lindex [dict get $after $scene slacks] 0 1] - $slack}]]]
}

# One sweep of clock edits over the violating endpoints WORK, worst first.
# Returns the number of edits kept.
proc ecofix::skew::sweep {config state_var targets before_var work sweep} {
    upvar 1 $state_var state
    upvar 1 $before_var before
    variable tried
    variable refused
    variable measurable
    lassign [enabled $config] on why
    if {!$on} {
        if {$sweep == 1} {
            ecofix::log "setup: useful skew is off: $why"
        }
        return 0
    }
    if {$sweep == 1} {
        set tried {}

        # Measure the port-register window as sign-off does, with the
        # procedures that the SDC loads for its port budgets
        set missing {}
        dict for {scene loaded} [ecofix::proc::broadcast {expr {[namespace which ::clock_arrival::latencies] ne ""}}] {
            if {!$loaded} {
                lappend missing $scene
            }
        }
        set measurable [expr {$missing eq {}}]
        if {!$measurable} {
            ecofix::log "setup: useful skew is off: the SDC of [join $missing {, }] does not load sign-off's clock arrival procedures, so the port-register window could not be measured"
            return 0
        }
        ecofix::log "setup: useful skew swaps clock cells up to [dict get $config options skew_levels] levels above the registers"
    }
    if {!$measurable} {
        return 0
    }
    set refused {}
    set count [dict get $config options candidates]
    ecofix::proc::broadcast ecofix::skew::window_mark
    set kept 0
    foreach item $work {
        lassign $item scene endpoint
        if {[ecofix::setup::met $targets $before]} {
            break
        }
        lassign [lindex [ecofix::proc::ask $scene [list ecofix::query::pin_slacks [list $endpoint]]] 0] - slack
        if {$slack >= 0} {
            continue
        }
        set fresh {}
        foreach candidate [candidates $config $state $scene $endpoint] {
            set key [list [dict get $candidate inst] [dict get $candidate to]]
            if {![dict exists $tried $scene/$endpoint $key] && ![dict exists $refused $key]} {
                lappend fresh $candidate
            }
        }
        if {$fresh eq {}} {
            continue
        }
        set ranked [lrange [lsort -real -decreasing -command ecofix::setup::by_gain $fresh] 0 [expr {$count - 1}]]
        foreach candidate $ranked {
            dict set tried $scene/$endpoint [list [dict get $candidate inst] [dict get $candidate to]] 1
        }
        set outcome [try_endpoint $config state $targets before $scene $endpoint $slack $ranked]
        if {$outcome eq {}} {
            continue
        }
        incr kept
        set candidate [dict get $outcome candidate]
        ecofix::log [format "setup: skew %s %s %s -> %s for %s %s (register %s), %.1f -> %.1f ps" \
            [dict get $candidate side] [dict get $candidate inst] [dict get $candidate from] \
            [dict get $candidate to] $scene $endpoint [dict get $candidate register] \
            $slack [expr {$slack + [dict get $outcome gain]}]]
    }
    return $kept
}

# Time the clocks again in a worker after an edit or an undo, before the
# port budgets follow it. The timer keeps a generated clock's source
# latency from before the edit, so a divider under the edited cell would
# keep its old edge until the propagated clocks are set again. Setting them
# makes the next timing update a full one (about 8 s at full size against
# milliseconds for an edit), so it is done only when the edit touched a net
# on the clock path that a generated clock takes its latency from, whether
# or not that net is a clock net.

# Nets on the clock paths into the cells that define generated clocks:
# every input net of such a cell and, walking back, of the cells that drive
# them, through the clock pins only of sequential cells. A load change on
# one of these nets moves a generated clock's edge. Returns a dict of net
# names, or "always" when a generated clock is defined on a port.
proc ecofix::skew::generator_nets {} {
    set todo {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach pin [get_property $clock sources] {
            if {[$pin is_top_level_port]} {
                return always
            }
            lappend todo [sta::sta_to_db_inst [$pin instance]]
        }
    }
    set nets [dict create]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo inst]
        set name [$inst getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set sequential [[$inst getMaster] isSequential]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$sequential && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
                continue
            }
            dict set nets [$net getName] 1
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend todo [$driver getInst]
                }
            }
        }
    }
    return $nets
}

# A worker that loads a database starts with no nets known. The nets that
# an edit touches are noted as it logs them, and checked and dropped when
# the worker finishes the edit or undo.
proc ecofix::skew::forget_nets {args} {
    variable touched_nets
    variable generator_nets
    set touched_nets {}
    set generator_nets ""
}

proc ecofix::skew::note_nets {words operation} {
    variable touched_nets
    lappend touched_nets {*}[lindex $words 1]
}

proc ecofix::skew::refresh_clocks {args} {
    variable touched_nets
    variable generator_nets
    set nets $touched_nets
    set touched_nets {}
    if {$generator_nets eq ""} {
        set generator_nets [generator_nets]
    }
    if {$generator_nets ne "always"} {
        set hit 0
        foreach net $nets {
            if {[dict exists $generator_nets $net]} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            return
        }
        # The edit may have changed the paths, so they are found again
        set generator_nets ""
    }
    foreach clock [all_clocks] {
        if {[get_property $clock is_propagated]} {
            set_propagated_clock $clock
        }
    }
}
if {[namespace which ecofix::worker::after_edit] ne ""} {
    trace add execution ecofix::edits::log_change enter ecofix::skew::note_nets
    trace add execution ecofix::worker::after_edit enter ecofix::skew::refresh_clocks
    trace add execution ecofix::worker::load leave ecofix::skew::forget_nets
}

# Follow the workers and the change list in the controller
if {[namespace which ecofix::proc::start] ne ""} {
    trace add execution ecofix::proc::start enter ecofix::skew::workers_start
    trace add execution ecofix::proc::stop leave ecofix::skew::stop_checkers
    trace add execution ecofix::proc::kill leave ecofix::skew::kill_checkers
}
if {[namespace which ecofix::changelist::record] ne ""} {
    trace add execution ecofix::changelist::record enter ecofix::skew::kept
}
