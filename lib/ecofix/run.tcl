# Rounds

namespace eval ecofix::run {
    variable pending {}
    variable kept {}
    variable trials 0
    variable trial_ms 0
    variable trial_started 0
    variable phases {}

    # Slack in ps by which an endpoint must lose to count as made worse
    variable worse_ps 0.5

    # Endpoints read from each scene for the work lists and the report
    variable endpoint_count 100000

    # Cells barred beside a failed route, as a dict of name to 1
    variable barred {}
}

# Bookkeeping

proc ecofix::run::watch {} {
    foreach command [info commands ::ecofix::edits::trial] {
        if {[lsearch -exact [trace info execution $command] {enter ecofix::run::trial_enter}] < 0} {
            trace add execution $command enter ecofix::run::trial_enter
            trace add execution $command leave ecofix::run::trial_leave
        }
    }

    # Add the bar last, because enter traces run newest first and the
    # other traces must not see a trial that the bar refuses.
    foreach command [concat [info commands ::ecofix::edits::trial] [info commands ::ecofix::edits::apply]] {
        if {[lsearch -exact [trace info execution $command] {enter ecofix::run::refuse_barred}] < 0} {
            trace add execution $command enter ecofix::run::refuse_barred
        }
    }
    ecofix::place::listen ecofix::run::edited
}

# Refuse an edit that changes a barred cell. The passes skip barred cells
# when they choose candidates, but a hold delay cell at a barred cell's pin
# would otherwise be planned again exactly as before the failed route.
proc ecofix::run::refuse_barred {invocation op} {
    variable barred
    if {[dict size $barred] == 0} {
        return
    }
    set commands [lindex $invocation 1]
    if {[namespace tail [lindex $invocation 0]] eq "apply"} {
        set commands [list $commands]
    }
    foreach command $commands {
        foreach cell [edit_cells $command] {
            if {[dict exists $barred [plain $cell]]} {
                error "ecofix: $cell is barred beside a failed route"
            }
        }
    }
}

proc ecofix::run::trial_enter {invocation op} {
    variable pending
    variable trial_started
    set pending [lindex $invocation 1]
    set trial_started [clock microseconds]
}

proc ecofix::run::trial_leave {invocation code result op} {
    variable trials
    variable trial_ms
    variable trial_started
    variable pending
    incr trials
    set trial_ms [expr {$trial_ms + ([clock microseconds] - $trial_started) / 1000.0}]
    if {$code != 0} {
        set pending {}
    }
}

# Keep the commands of every kept trial and applied edit, for the reroute
# list and the round's edit script.
proc ecofix::run::edited {command invocation code} {
    variable pending
    variable kept
    switch -- $command {
        ::ecofix::edits::keep {
            if {$code == 0} {
                lappend kept {*}$pending
            }
            set pending {}
        }
        ::ecofix::edits::undo {
            set pending {}
        }
        ::ecofix::edits::apply {
            if {$code == 0 && $pending eq {}} {
                lappend kept [lindex $invocation 1]
            }
        }
    }
}

proc ecofix::run::phase {round name script} {
    variable phases
    ecofix::log "round $round: $name"
    set started [clock milliseconds]
    set code [catch {uplevel 1 $script} result options]
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    lappend phases [dict create round $round phase $name seconds $seconds]
    ecofix::log [format "round %s: %s took %.1f s" $round $name $seconds]
    return -options $options $result
}

proc ecofix::run::need {procedure} {
    if {[namespace which $procedure] eq ""} {
        error "ecofix: $procedure is not available, so the run cannot go on"
    }
}

# Figures

proc ecofix::run::figures {} {
    return [ecofix::proc::broadcast ecofix::worker::figures]
}

proc ecofix::run::role {config scene} {
    return [dict get $config corners [lindex [split $scene /] 1] role]
}

proc ecofix::run::counts {config figures} {
    set electrical 0
    set hold 0
    dict for {scene values} $figures {
        set count [expr {[dict get $values slew_count] + [dict get $values cap_count] + [dict get $values fanout_count]}]
        set electrical [expr {max($electrical, $count)}]
        set hold [expr {max($hold, [dict get $values hold_count])}]
    }
    return [dict create electrical $electrical hold $hold]
}

# Judge the figures against the block's start and the bars, in order of
# bars met, hard violations left, WNS lost and the slow scenes' summed TNS.
# The WNS bar is judged by the WNS lost alone and is not counted among the
# bars met, because there it would outrank the hard violations at any loss.
proc ecofix::run::score {config start figures} {
    set met 0
    set bars 0
    set violations 0
    set tns 0.0
    set wns_loss 0.0
    dict for {scene values} $figures {
        set before [dict get $start $scene]
        set hard [expr {[dict get $values slew_count] + [dict get $values cap_count] + [dict get $values fanout_count]}]
        incr bars
        if {$hard == 0} {
            incr met
        }
        incr violations $hard
        if {[role $config $scene] eq "fast"} {
            incr bars
            if {[dict get $values hold_count] == 0} {
                incr met
            }
            incr violations [dict get $values hold_count]
        } else {
            incr bars
            set start_tns [dict get $before setup_tns]
            if {[dict get $values setup_tns] >= 0.4 * $start_tns} {
                incr met
            }
            set tns [expr {$tns + [dict get $values setup_tns]}]
            set wns_loss [expr {$wns_loss + max(0.0, [dict get $before setup_wns] - [dict get $values setup_wns])}]
            incr violations [dict get $values hold_count]
        }
    }
    return [dict create met $met bars $bars violations $violations tns $tns wns_loss $wns_loss]
}

proc ecofix::run::describe {score} {
    return [format "%d of %d bars met, %d hard violations, WNS lost %.2f ps, slow TNS %.1f ps" \
        [dict get $score met] [dict get $score bars] [dict get $score violations] \
        [dict get $score wns_loss] [dict get $score tns]]
}

proc ecofix::run::better {a b} {
    if {[dict get $a met] != [dict get $b met]} {
        return [expr {[dict get $a met] > [dict get $b met]}]
    }
    if {[dict get $a violations] != [dict get $b violations]} {
        return [expr {[dict get $a violations] < [dict get $b violations]}]
    }
    if {abs([dict get $a wns_loss] - [dict get $b wns_loss]) > 0.5} {
        return [expr {[dict get $a wns_loss] < [dict get $b wns_loss]}]
    }
    return [expr {[dict get $a tns] > [dict get $b tns] + 0.5}]
}

# A round moves a bar when it meets one more, leaves fewer hard violations,
# or gains at least 1% of the start's summed setup TNS.
proc ecofix::run::moved {config start before after} {
    set old [score $config $start $before]
    set new [score $config $start $after]
    if {[dict get $new met] > [dict get $old met] || [dict get $new violations] < [dict get $old violations]} {
        return 1
    }
    set start_tns [dict get [score $config $start $start] tns]
    return [expr {[dict get $new tns] - [dict get $old tns] > 0.01 * abs($start_tns)}]
}

# Work for the next round

proc ecofix::run::endpoints {config} {
    variable endpoint_count
    set margin [dict get $config options hold_margin_ps]
    set result {}
    dict for {scene pairs} [ecofix::proc::broadcast [list ecofix::query::setup_endpoints $endpoint_count]] {
        dict set result $scene setup $pairs
    }
    dict for {scene pairs} [ecofix::proc::broadcast [list ecofix::query::hold_endpoints $endpoint_count $margin]] {
        dict set result $scene hold $pairs
    }
    return $result
}

# The most nets that break a limit in any one scene
proc ecofix::run::violating_nets {scans} {
    set most 0
    dict for {scene items} $scans {
        set names {}
        foreach item $items {
            if {[dict get $item slack] < 0} {
                dict set names [dict get $item net] 1
            }
        }
        set most [expr {max($most, [dict size $names])}]
    }
    return $most
}

proc ecofix::run::electrical_nets {} {
    set result {}
    dict for {scene items} [ecofix::proc::broadcast {ecofix::electrical::scan 0 0}] {
        dict set result $scene $items
    }
    return $result
}

# Return what the round made worse than at its own start: endpoints that
# lost slack and nets with a new electrical violation.
proc ecofix::run::made_worse {before_ends after_ends before_nets after_nets} {
    variable worse_ps
    set work [dict create setup {} hold {} electrical {}]
    dict for {scene kinds} $after_ends {
        foreach kind {setup hold} {
            set old {}
            if {[dict exists $before_ends $scene $kind]} {
                foreach pair [dict get $before_ends $scene $kind] {
                    dict set old [lindex $pair 0] [lindex $pair 1]
                }
            }
            foreach pair [dict get $kinds $kind] {
                lassign $pair pin slack
                if {![dict exists $old $pin] || $slack < [dict get $old $pin] - $worse_ps} {
                    dict lappend work $kind $pin
                }
            }
        }
    }
    dict for {scene items} $after_nets {
        set old {}
        if {[dict exists $before_nets $scene]} {
            foreach item [dict get $before_nets $scene] {
                dict set old [dict get $item net] 1
            }
        }
        foreach item $items {
            if {![dict exists $old [dict get $item net]]} {
                dict lappend work electrical [dict get $item net]
            }
        }
    }
    dict for {kind objects} $work {
        dict set work $kind [lsort -unique $objects]
    }
    return $work
}

# Checks before routing

proc ecofix::run::protected {} {
    set block [ord::get_db_block]
    set result {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lassign [$inst getLocation] x y
            dict set result inst:[$inst getName] \
                "[[$inst getMaster] getName] $x $y [$inst getOrient]"
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins [ecofix::electrical::pin_name $iterm]
            }
            dict set result net:[$net getName] [lsort $pins]
        }
    }
    return $result
}

proc ecofix::run::check_before_route {config state} {
    set checks {}

    # Check legal placement
    if {[catch {check_placement} message]} {
        dict set checks placement [list 0 $message]
    } else {
        dict set checks placement {1 legal}
    }

    # Check dont-touch and clock objects
    set now [protected]
    set changed {}
    dict for {key value} [dict get $state protected] {
        if {![dict exists $now $key] || [dict get $now $key] ne $value} {
            lappend changed $key
        }
    }
    if {$changed eq {}} {
        dict set checks dont_touch {1 unchanged}
    } else {
        dict set checks dont_touch [list 0 "changed: [lrange $changed 0 19]"]
    }

    # Check the area
    set summary [ecofix::area::summary]
    set added [expr {[ecofix::area::measure] - [dict get $summary start_um2]}]
    set ok [expr {$added <= [dict get $summary limit_um2] + 1e-6}]
    dict set checks area [list $ok [format "added %.2f um2 of %.2f um2" $added [dict get $summary limit_um2]]]

    # Check every scene against the start
    set start [dict get $state start]
    set worse {}
    dict for {scene values} [figures] {
        set before [dict get $start $scene]
        # Positive slack given up is no loss on a bar
        foreach key {setup_wns setup_tns hold_wns hold_tns} {
            if {min([dict get $values $key], 0.0) < min([dict get $before $key], 0.0) - 0.5} {
                lappend worse "$scene $key [dict get $before $key] to [dict get $values $key]"
            }
        }
        foreach key {hold_count slew_count cap_count fanout_count} {
            if {[dict get $values $key] > [dict get $before $key]} {
                lappend worse "$scene $key [dict get $before $key] to [dict get $values $key]"
            }
        }
    }
    dict set checks prediction [list [expr {$worse eq {}}] [expr {$worse eq {} ? "no scene worse than the start" : $worse}]]

    # Compare the digests
    if {[catch {ecofix::proc::check_digests} message]} {
        dict set checks digests [list 0 $message]
    } else {
        dict set checks digests [list 1 "equal, $message"]
    }
    return $checks
}

proc ecofix::run::checks_pass {checks} {
    dict for {name check} $checks {
        if {![lindex $check 0]} {
            return 0
        }
    }
    return 1
}

proc ecofix::run::print_checks {round checks} {
    dict for {name check} $checks {
        lassign $check ok detail
        ecofix::log [format "round %s: check %-10s %s  %s" $round $name \
            [expr {$ok ? "pass" : "FAIL"}] $detail]
    }
}

# Nets and edits of a round

proc ecofix::run::options_of {command} {
    set result {}
    foreach {key value} [lrange $command 1 end] {
        dict set result $key $value
    }
    return $result
}

proc ecofix::run::inst_nets {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        return {}
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Every net whose pins were changed or moved by the round's edits
proc ecofix::run::reroute_nets {commands} {
    set nets {}
    foreach command $commands {
        set options [options_of $command]
        switch -- [namespace tail [lindex $command 0]] {
            swap_vt {}
            widen {
                lappend nets [dict get $options -net]
            }
            insert_buffer - insert_delay {
                lappend nets [dict get $options -net] [dict get $options -new_net]
            }
            clone {
                lappend nets {*}[inst_nets [dict get $options -inst]] \
                    {*}[inst_nets [dict get $options -new_inst]]
            }
            default {
                lappend nets {*}[inst_nets [dict get $options -inst]]
            }
        }
    }
    set block [ord::get_db_block]
    set result {}
    foreach net [lsort -unique $nets] {
        if {[$block findNet $net] ne "NULL"} {
            lappend result $net
        }
    }
    return $result
}

proc ecofix::run::edit_insts {commands} {
    set names {}
    foreach command $commands {
        set options [options_of $command]
        foreach key {-inst -new_inst} {
            if {[dict exists $options $key]} {
                lappend names [dict get $options $key]
            }
        }
    }
    return [lsort -unique $names]
}

proc ecofix::run::write_script {path commands} {
    set channel [open $path w]
    foreach command $commands {
        puts $channel $command
    }
    close $channel
}

# Child processes

proc ecofix::run::child {kind log script {threads 1}} {
    set path [file rootname $log].tcl
    set channel [open $path w]
    puts $channel "namespace eval ::ecofix {}"
    puts $channel "set ::ecofix::no_main 1"
    puts $channel [list source [file join $ecofix::lib_dir main.tcl]]
    puts $channel $script
    puts $channel ecofix::print_peak
    close $channel
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit $path >& $log} message]} {
        error "ecofix: child process $path failed, see $log: [string range $message 0 400]"
    }
    ecofix::proc::job_peak $kind $log
}

# Apply the round's edits to the last routed database. The route job then
# checks router access to every pin of the edited cells, because the
# controller holds the netlist and placement but not the routing of
# earlier rounds.
proc ecofix::run::apply_edits {config db_in edits db_out log} {
    set child_config [dict replace $config design [dict replace [dict get $config design] db $db_in]]
    child apply $log [string map [list @CONFIG@ [list $child_config] @EDITS@ [list $edits] \
        @OUT@ [list $db_out]] {
        ecofix::load::controller @CONFIG@
        source @EDITS@
        write_db @OUT@
        puts "ecofix: applied [file tail @EDITS@]"
    }]
}

# Names as the router prints them, without the escapes that the database
# keeps before brackets
proc ecofix::run::plain {name} {
    return [string map {\\ {}} $name]
}

# Cells of the round's start that COMMAND changes: the edited or cloned
# instance and the cells whose load pins it moves. An inserted cell is left
# out, because restoring the round's start removes it.
proc ecofix::run::edit_cells {command} {
    set options [options_of $command]
    set cells {}

    # A widened net stands for its driver, which is barred when its net
    # fails the route
    if {[namespace tail [lindex $command 0]] eq "widen"} {
        set net [[ord::get_db_block] findNet [dict get $options -net]]
        if {$net ne "NULL" && $net ne ""} {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    lappend cells [[$iterm getInst] getName]
                }
            }
        }
        return [lsort -unique $cells]
    }
    if {[namespace tail [lindex $command 0]] ni {insert_buffer insert_delay} && [dict exists $options -inst]} {
        lappend cells [dict get $options -inst]
    }
    if {[dict exists $options -loads]} {
        foreach pin [dict get $options -loads] {
            set cut [string last / $pin]
            if {$cut > 0} {
                lappend cells [string range $pin 0 [expr {$cut - 1}]]
            }
        }
    }
    return [lsort -unique $cells]
}

# Every instance that COMMAND places or changes, new ones included
proc ecofix::run::command_insts {command} {
    set options [options_of $command]
    set names [edit_cells $command]
    foreach key {-inst -new_inst} {
        if {[dict exists $options $key]} {
            lappend names [dict get $options $key]
        }
    }
    return [lsort -unique $names]
}

# Bar the edits beside a failed route: those with a cell on an unrouted or
# blocked net, on a net that crosses a marker or that a marker names, a
# cell in a marker's box, or a cell whose pin had no access point. Each
# such edit bars the cells of the round's start that it changed. Call it
# before the controller is restored, while the round's cells exist.
proc ecofix::run::failing_edits {commands check} {
    set block [ord::get_db_block]

    # Collect the failing nets, cells and boxes
    set nets {}
    set cells {}
    set boxes {}
    foreach net [dict get $check unrouted] {
        dict set nets [plain $net] 1
    }
    if {[dict exists $check result blocked]} {
        foreach item [dict get $check result blocked] {
            dict set nets [plain [dict get $item net]] 1
            set cut [string last / [dict get $item pin]]
            if {$cut > 0} {
                dict set cells [plain [string range [dict get $item pin] 0 [expr {$cut - 1}]]] 1
            }
        }
    }
    foreach marker [dict get $check markers] {
        lappend boxes [dict get $marker bbox]
        foreach key {crossing nets} {
            if {[dict exists $marker $key]} {
                foreach net [dict get $marker $key] {
                    dict set nets [plain $net] 1
                }
            }
        }
        if {[dict exists $marker insts]} {
            foreach inst [dict get $marker insts] {
                dict set cells [plain $inst] 1
            }
        }
    }
    if {[dict exists $check access]} {
        foreach problem [dict get $check problems] {
            if {[regexp {no access point for (\S+)/[^/\s]+$} $problem -> inst]} {
                dict set cells [plain $inst] 1
            }
        }
    }

    # Match every edit against them
    set barred {}
    foreach command $commands {
        set hit 0
        foreach name [command_insts $command] {
            if {[dict exists $cells [plain $name]]} {
                set hit 1
                break
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL" || $inst eq ""} {
                continue
            }
            foreach net [inst_nets $name] {
                if {[dict exists $nets [plain $net]]} {
                    set hit 1
                    break
                }
            }
            set area [$inst getBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$area xMax] >= $x0 && [$area xMin] <= $x1 && [$area yMax] >= $y0 && [$area yMin] <= $y1} {
                    set hit 1
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            lappend barred {*}[edit_cells $command]
        }
    }
    return [lsort -unique $barred]
}

# Estimate error

proc ecofix::run::slow_scene {config} {
    foreach scene [dict get $config scenes] {
        if {[role $config $scene] eq "slow"} {
            return $scene
        }
    }
    return [lindex [dict get $config scenes] 0]
}

proc ecofix::run::net_figures {config nets} {
    if {$nets eq {}} {
        return {}
    }
    set result [ecofix::proc::ask [slow_scene $config] [list ecofix::electrical::judge $nets]]
    return [dict get $result nets]
}

proc ecofix::run::percentile {values share} {
    if {$values eq {}} {
        return 0.0
    }
    set sorted [lsort -real $values]
    set index [expr {min([llength $sorted] - 1, int(ceil($share * [llength $sorted])) - 1)}]
    return [lindex $sorted [expr {max(0, $index)}]]
}

proc ecofix::run::estimate_error {predicted measured} {
    set slew {}
    set cap {}
    dict for {net old} $predicted {
        if {![dict exists $measured $net]} {
            continue
        }
        set new [dict get $measured $net]
        if {[dict get $old slew] ne {} && [dict get $new slew] ne {}} {
            lappend slew [expr {abs([lindex [dict get $new slew] 2] - [lindex [dict get $old slew] 2])}]
        }
        if {[dict get $old cap] ne {} && [dict get $new cap] ne {}} {
            set limit [lindex [dict get $new cap] 1]
            if {$limit > 0} {
                lappend cap [expr {abs([lindex [dict get $new cap] 2] - [lindex [dict get $old cap] 2]) / $limit}]
            }
        }
    }
    return [dict create nets [llength $slew] slew_ps [percentile $slew 0.9] \
        cap_share [percentile $cap 0.9] slew_mean_ps [expr {$slew eq {} ? 0.0 : [tcl::mathop::+ {*}$slew] / [llength $slew]}]]
}

# TNS that the route lost in each slow scene against the prediction, as
# records like those of slack_error
proc ecofix::run::tns_loss {config predicted measured} {
    set result {}
    dict for {scene values} $measured {
        if {[role $config $scene] eq "slow"} {
            set loss [expr {[dict get $predicted $scene setup_tns] - [dict get $values setup_tns]}]
            lappend result [dict create scene $scene tns_lost_ps [expr {max(0.0, $loss)}]]
        }
    }
    return $result
}

# Worker side: the endpoints in the fanout of NETS, as {PIN SETUP HOLD}
# in ps.  Unconstrained checks are left out.
proc ecofix::run::cone_slacks {nets} {
    set block [ord::get_db_block]
    set pins {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set pin [sta::find_pin [ecofix::electrical::pin_name $iterm]]
                if {$pin ne "NULL" && $pin ne ""} {
                    lappend pins $pin
                }
            }
        }
    }
    if {$pins eq {}} {
        return {}
    }
    set names [lsort -unique [lmap pin [sta::get_fanout -from $pins -endpoints_only -flat] {get_full_name $pin}]]
    set result {}
    foreach item [ecofix::query::pin_slacks $names] {
        lassign $item name setup hold
        foreach value {setup hold} {
            if {abs([set $value]) > 1e6} {
                set $value {}
            }
        }
        lappend result [list $name $setup $hold]
    }
    return $result
}

# Slack that the endpoints behind the edited nets lost against the
# prediction, per scene.  Only a loss counts, because the guard keeps WNS
# from falling below the start's.  slack_ps is the 90th percentile of the
# loss, setup or hold, in the worst scene.
proc ecofix::run::slack_error {predicted measured} {
    set scenes {}
    set worst 0.0
    set total 0
    dict for {scene items} $measured {
        set old {}
        if {[dict exists $predicted $scene]} {
            foreach item [dict get $predicted $scene] {
                dict set old [lindex $item 0] [lrange $item 1 2]
            }
        }
        set losses {setup {} hold {}}
        set count 0
        foreach item $items {
            lassign $item pin setup hold
            if {![dict exists $old $pin]} {
                continue
            }
            incr count
            lassign [dict get $old $pin] old_setup old_hold
            foreach kind {setup hold} {
                set now [set $kind]
                set before [set old_$kind]
                if {$now ne {} && $before ne {}} {
                    dict lappend losses $kind [expr {$before - $now}]
                }
            }
        }
        set record [dict create scene $scene endpoints $count]
        foreach kind {setup hold} {
            set values [dict get $losses $kind]
            set loss [expr {max(0.0, [percentile $values 0.9])}]
            set change [expr {$values eq {} ? 0.0 : -[tcl::mathop::+ {*}$values] / double([llength $values])}]
            dict set record ${kind}_ps $loss
            dict set record ${kind}_change_ps $change
            set worst [expr {max($worst, $loss)}]
        }
        lappend scenes $record
        set total [expr {max($total, $count)}]
    }
    return [dict create slack_ps $worst endpoints $total slack_scenes $scenes]
}

# Planning

proc ecofix::run::plan {config state last nets} {
    set counts [counts $config [dict get $state figures]]
    dict set counts electrical [violating_nets $nets]
    ecofix::area::size_reserve $counts

    ecofix::area::set_pass electrical
    set state [ecofix::electrical::pass $config $state]

    # Keep the last round for electrical and hold repair
    if {!$last} {
        need ecofix::setup::pass
        ecofix::area::set_pass setup
        set state [ecofix::setup::pass $config $state]
    } else {
        ecofix::log "round [dict get $state round]: last round, setup is not planned"
    }

    need ecofix::hold::pass
    ecofix::area::set_pass hold
    set state [ecofix::hold::pass $config $state]
    ecofix::area::set_pass ""
    return $state
}

# Restart the workers on a database and its SPEF files
proc ecofix::run::scene_config {config db spefs} {
    set result [dict replace $config design [dict replace [dict get $config design] db $db]]
    dict for {corner spef} $spefs {
        dict set result corners $corner spef $spef
    }
    return $result
}

proc ecofix::run::restart {config db spefs} {
    catch {ecofix::proc::stop}
    ecofix::proc::start [scene_config $config $db $spefs]
}

proc ecofix::run::start_spefs {config} {
    set spefs {}
    dict for {corner values} [dict get $config corners] {
        dict set spefs $corner [dict get $values spef]
    }
    return $spefs
}

# Restore the controller to the start of the round and drop the round's
# commands from the change list. The edit module's site bins are dropped
# too, because the journal undo bypasses them.
proc ecofix::run::restore_controller {round area_mark} {
    set block [ord::get_db_block]
    odb::dbDatabase_undoEco $block
    ecofix::edits::journal_undo
    ecofix::area::rewind $area_mark
    ecofix::place::reset
    set ecofix::edits::bin_size 0
    set ecofix::edits::bins {}
    set path $ecofix::changelist::path
    set channel $ecofix::changelist::channel
    if {$channel ne ""} {
        close $channel
        trim_changes $path [expr {$round - 1}] ""
        set ecofix::changelist::channel [open $path a]
    }
}

# Keep the change list's rounds up to LAST. With a digest, end it there.
proc ecofix::run::trim_changes {path last digest} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set kept {}
    set command ""
    set section 0
    foreach line [split $text \n] {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        if {[info complete $command] && [string trim $command] ne ""} {
            switch -- [lindex $command 0] {
                eco::round { set section [lindex $command 1] }
                eco::end { set command ""; continue }
            }
            if {$section <= $last} {
                lappend kept $command
            }
            set command ""
        } elseif {[string trim $command] eq ""} {
            set command ""
        } else {
            append command \n
        }
    }
    if {$digest ne ""} {
        lappend kept [list eco::end -digest $digest]
    }
    set channel [open $path w]
    puts $channel [join $kept \n]
    close $channel
}

proc ecofix::run::final_digest {config db log} {
    set out [file rootname $log].digest
    child digest $log [string map [list @CONFIG@ [list [scene_config $config $db {}]] @OUT@ [list $out]] {
        ecofix::load::controller @CONFIG@
        set channel [open @OUT@ w]
        puts $channel [dict get [ecofix::digest::netlist] digest]
        close $channel
    }]
    set channel [open $out]
    set digest [string trim [read $channel]]
    close $channel
    return $digest
}

# Run

proc ecofix::run::main {config} {
    variable kept
    variable trials
    variable trial_ms
    variable phases {}
    variable barred {}
    set output [dict get $config output]
    set rounds [dict get $config options rounds]
    set no_route [expr {[dict exists $config no_route] && [dict get $config no_route]}]
    set needed {ecofix::proc::broadcast ecofix::proc::check_digests ecofix::edits::trial
        ecofix::changelist::start ecofix::changelist::round ecofix::changelist::finish
        ecofix::query::setup_endpoints ecofix::query::hold_endpoints
        ecofix::setup::pass ecofix::hold::pass}
    if {!$no_route} {
        lappend needed ecofix::changelist::routed ecofix::route::eco_route \
            ecofix::route::audit ecofix::route::check ecofix::extract::spef
    }
    foreach procedure $needed {
        need $procedure
    }
    set db [ord::get_db]
    set block [ord::get_db_block]

    ecofix::place::configure $config
    ecofix::area::init $config
    watch
    ecofix::changelist::start $config
    ecofix::proc::peaks_begin

    # Measure the start
    set start [figures]
    set state [dict create round 0 start $start figures $start work {} barred {} \
        misses {} protected [protected] noise_markers 0 serial 0 routed_nets {} setup_seconds 0.0]
    if {!$no_route} {
        set audit [ecofix::route::audit $config [dict get $config design db] \
            [file join $output log start_audit.log]]
        dict set state noise_markers [llength [dict get $audit markers]]
        ecofix::log "start: [dict get $state noise_markers] router markers in the start database"
        if {[dict get $config options hold_all_wires]} {
            ecofix::log "start: each round is routed with every other wire held, and guarded if that leaves markers or unrouted nets"
        } else {
            ecofix::log "start: each round is routed guarded, with only clock and dont-touch wires held (hold_all_wires 0)"
        }
    }
    set current [dict create db [dict get $config design db] spefs [start_spefs $config]]
    set rounds_done {}
    set latest_misses {}
    set setup_misses {}
    set best [dict create round 0 figures $start score [score $config $start $start] \
        db [dict get $config design db] misses {} scans {}]
    set ends [endpoints $config]
    set nets [electrical_nets]
    dict set best scans [dict create endpoints $ends nets $nets]
    ecofix::log "start: [format_figures $start]"

    set round 1
    set retries 0
    set status 0
    set routed_rounds 0
    while {$round <= $rounds} {
        ecofix::proc::peaks_next $round
        set folder [file join $output round_$round]
        file mkdir $folder
        set last [expr {$round == $rounds && $rounds > 1 && !$no_route}]
        dict set state round $round
        dict set state misses {}
        ecofix::changelist::round $round
        ecofix::area::set_pass "" $round
        set area_mark [ecofix::area::mark]
        set setup_mark [dict get $state setup_seconds]
        set kept {}
        set trials_before $trials
        set trial_ms_before $trial_ms
        odb::dbDatabase_beginEco $block
        ecofix::edits::journal_begin

        phase $round plan {
            set state [plan $config $state $last $nets]
        }
        set latest_misses [dict get $state misses]
        if {!$last} {
            set setup_misses {}
            foreach miss $latest_misses {
                if {[dict get $miss violation] eq "setup"} {
                    lappend setup_misses $miss
                }
            }
        }
        set commands $kept
        set count [expr {$trials - $trials_before}]
        if {$count > 0} {
            ecofix::log [format "round %d: %d trials, %.1f ms each" $round $count \
                [expr {($trial_ms - $trial_ms_before) / $count}]]
        }
        ecofix::log "round $round: [llength $commands] edits kept"

        set checks [phase $round check {check_before_route $config $state}]
        print_checks $round $checks
        dict set state checks $checks

        if {$no_route} {
            odb::dbDatabase_endEco $block
            ecofix::edits::journal_end
            ecofix::changelist::finish
            dict set state figures [figures]
            set result [dict create start $start final [dict get $state figures] \
                routed 0 round $round checks $checks kinds [kinds $commands] \
                area [ecofix::area::summary] misses [dict get $state misses] \
                phases $phases trials $trials trial_ms $trial_ms \
                scans [dict create endpoints [endpoints $config] nets [electrical_nets]] \
                memory [ecofix::proc::peaks_end]]
            ecofix::report::write $config $result
            return [expr {[checks_pass $checks] ? [ecofix::report::status $config $result] : 1}]
        }

        if {![checks_pass $checks] || $commands eq {}} {
            restore_controller $round $area_mark
            if {[checks_pass $checks]} {
                ecofix::log "round $round: nothing to route, the rounds end"
            } else {
                ecofix::log "round $round: a check failed, the round is dropped and the rounds end"
                set status 1
                restart $config [dict get $current db] [dict get $current spefs]
            }
            break
        }

        # Route
        set reroute [reroute_nets $commands]
        set predicted [net_figures $config $reroute]
        set predicted_cone [ecofix::proc::broadcast [list ecofix::run::cone_slacks $reroute]]
        set predicted_figures [figures]
        set before_ends $ends
        set before_nets $nets
        set before_figures [dict get $state figures]
        set outcome [phase $round route {
            ecofix::proc::stop
            set edits [file join $folder edits.tcl]
            write_script $edits $commands
            set planned [file join $folder planned.odb]
            apply_edits $config [dict get $current db] $edits $planned [file join $folder apply.log]
            set routed [file join $folder routed.odb]
            set result [ecofix::route::eco_route $config $planned $reroute $routed \
                [file join $output log route_$round.log] [edit_insts $commands]]
            if {[dict get $result status] eq "access"} {
                dict create ok 0 problems [dict get $result access] unrouted {} markers {} result {} access 1
            } else {
                set spef_dir [file join $folder spef]
                ecofix::extract::spef $config $routed $spef_dir
                set noise [list ecofix::route::noise_reference $config [dict get $config design db] \
                    [concat [dict get $state routed_nets] $reroute] [file join $folder noise] \
                    [dict get $result hold]]
                set check [ecofix::route::check $config $routed $spef_dir \
                    [dict get $state noise_markers] $reroute $noise]
                if {[dict get $result unrouted] ne {} && [dict get $check ok]} {
                    dict set check ok 0
                    dict lappend check problems "the router left [llength [dict get $result unrouted]] nets unrouted"
                }
                dict lappend check unrouted {*}[dict get $result unrouted]
                dict set check result $result
                dict set check routed $routed
                dict set check spef_dir $spef_dir
                set check
            }
        }]

        if {![dict get $outcome ok]} {
            foreach problem [dict get $outcome problems] {
                ecofix::log "round $round: route check failed: $problem"
            }
            set cells [failing_edits $commands $outcome]

            # Bar the whole attempt when the failure points at no edit, so
            # that the retry cannot plan the same edits again
            if {$cells eq {}} {
                foreach command $commands {
                    lappend cells {*}[edit_cells $command]
                }
                set cells [lsort -unique $cells]
                ecofix::log "round $round: the failed route points at none of the [llength $commands] edits, so every edit of the attempt is barred"
            }
            restore_controller $round $area_mark
            dict set state setup_seconds $setup_mark
            dict set state barred [lsort -unique [concat [dict get $state barred] $cells]]
            foreach cell $cells {
                dict set barred [plain $cell] 1
            }
            ecofix::log "round $round: restored the round's start, barred [llength $cells] cells: [lrange $cells 0 9]"
            restart $config [dict get $current db] [dict get $current spefs]
            dict set state figures [figures]
            incr retries
            if {$retries > [dict get $config options route_retries]} {
                ecofix::log "round $round: no retry left, going on from the last good database"
                set retries 0
                incr round
            }
            continue
        }
        odb::dbDatabase_endEco $block
        ecofix::edits::journal_end
        set hold [dict get $outcome result hold]
        set held_attempt [dict get $outcome result held_attempt]
        set kept [expr {$hold eq "all" ? "held" : "guarded"}]
        if {$held_attempt eq {}} {
            ecofix::log "round $round: kept the $kept route (hold $hold)"
        } else {
            ecofix::log "round $round: kept the $kept route (hold $hold) after a fall-back, the held route\
                ended [dict get $held_attempt status] with [dict get $held_attempt unrouted] unrouted nets\
                and [dict get $held_attempt markers] markers on rerouted nets"
        }
        ecofix::changelist::routed $round $reroute [dict get $outcome result]
        set routed_rounds $round
        set retries 0
        dict set state routed_nets [lsort -unique [concat [dict get $state routed_nets] $reroute]]

        # Measure
        set spefs {}
        foreach corner [dict keys [dict get $config corners]] {
            dict set spefs $corner [file join [dict get $outcome spef_dir] $corner.spef]
        }
        set current [dict create db [dict get $outcome routed] spefs $spefs]
        phase $round measure {
            restart $config [dict get $current db] $spefs
            set measured [figures]
            set ends [endpoints $config]
            set nets [electrical_nets]
            set measured_cone [ecofix::proc::broadcast [list ecofix::run::cone_slacks $reroute]]
        }
        set error [estimate_error $predicted [net_figures $config $reroute]]
        set error [dict merge $error [slack_error $predicted_cone $measured_cone]]
        dict set error tns_scenes [tns_loss $config $predicted_figures $measured]
        dict set state estimate_error $error
        ecofix::log [format "round %d: estimate error on %d edited nets: slew %.2f ps (90%%), %.2f ps mean, cap %.1f%% of its limit (90%%), endpoint slack lost %.2f ps (90%%, worst scene) on %d endpoints" \
            $round [dict get $error nets] [dict get $error slew_ps] [dict get $error slew_mean_ps] \
            [expr {100 * [dict get $error cap_share]}] [dict get $error slack_ps] [dict get $error endpoints]]
        foreach item [dict get $error slack_scenes] {
            dict with item {
                ecofix::log [format "round %d: %s on %d endpoints: slack lost setup %.2f ps, hold %.2f ps (90%%), mean change setup %+.2f ps, hold %+.2f ps" \
                    $round $scene $endpoints $setup_ps $hold_ps $setup_change_ps $hold_change_ps]
            }
        }
        foreach item [dict get $error tns_scenes] {
            set scene [dict get $item scene]
            ecofix::log [format "round %d: %s TNS %.2f ps predicted, %.2f ps measured, %.2f ps lost to the route" \
                $round $scene [dict get $predicted_figures $scene setup_tns] [dict get $measured $scene setup_tns] \
                [dict get $item tns_lost_ps]]
        }
        set disturbed [dict get $outcome result changed]
        ecofix::log "round $round: [llength $disturbed] nets not edited changed their wires: [lrange $disturbed 0 9]"
        ecofix::log "round $round: measured [format_figures $measured]"

        # Judge against the start and the bars
        set round_score [score $config $start $measured]
        set work [made_worse $before_ends $ends $before_nets $nets]
        dict set state work $work
        dict set state figures $measured
        set record [dict create round $round figures $measured score $round_score \
            db [dict get $current db] misses [dict get $state misses] \
            scans [dict create endpoints $ends nets $nets] disturbed $disturbed \
            estimate_error $error markers [llength [dict get $outcome markers]] \
            hold $hold held_attempt $held_attempt \
            kinds [kinds $commands] area [ecofix::area::summary] checks $checks]
        lappend rounds_done $record
        ecofix::log "round $round: [describe $round_score], against round [dict get $best round]: [describe [dict get $best score]]"
        if {[better $round_score [dict get $best score]]} {
            set best $record
            ecofix::log "round $round: kept as the best so far"
        } else {
            ecofix::log "round $round: not better than round [dict get $best round]"
        }
        ecofix::log "round $round: work for the next round: [llength [dict get $work setup]] setup,\
            [llength [dict get $work hold]] hold, [llength [dict get $work electrical]] electrical"
        if {![moved $config $start $before_figures $measured]} {
            ecofix::log "round $round: no bar moved, the rounds end"
            break
        }
        incr round
    }

    # Fall back to the best measured round
    ecofix::log "falling back to round [dict get $best round]"
    file copy -force [dict get $best db] [file join $output final.odb]
    set digest [ecofix::changelist::finish]
    if {[dict get $best round] < $routed_rounds} {
        set digest [final_digest $config [dict get $best db] [file join $output log final_digest.log]]
        trim_changes [file join $output changes.tcl] [dict get $best round] $digest
    }
    set kinds {}
    foreach record $rounds_done {
        if {[dict get $record round] <= [dict get $best round]} {
            dict for {kind count} [dict get $record kinds] {
                dict incr kinds $kind $count
            }
        }
    }
    set area [expr {[dict exists $best area] ? [dict get $best area] : [ecofix::area::summary]}]
    if {[dict get $best round] == 0} {
        dict set area added_um2 0.0
        dict set area by_pass {}
    }
    # The latest plan's causes stand for what the best round still leaves,
    # and the best round's own causes take precedence. The last round plans
    # no setup, so setup endpoints keep the causes of the latest setup pass.
    set result [dict create start $start final [dict get $best figures] routed 1 \
        round [dict get $best round] rounds $rounds_done kinds $kinds area $area \
        misses [concat $setup_misses $latest_misses [dict get $best misses]] \
        checks [expr {[dict exists $best checks] ? [dict get $best checks] : {}}] \
        phases $phases trials $trials trial_ms $trial_ms scans [dict get $best scans] \
        memory [ecofix::proc::peaks_end]]
    ecofix::report::write $config $result
    return [expr {$status ? 1 : [ecofix::report::status $config $result]}]
}

proc ecofix::run::kinds {commands} {
    set result {}
    foreach command $commands {
        dict incr result [namespace tail [lindex $command 0]]
    }
    return $result
}

proc ecofix::run::format_figures {figures} {
    set parts {}
    dict for {scene values} $figures {
        lappend parts [format "%s setup %.1f/%.1f hold %.1f/%d electrical %d" $scene \
            [dict get $values setup_wns] [dict get $values setup_tns] \
            [dict get $values hold_wns] [dict get $values hold_count] \
            [expr {[dict get $values slew_count] + [dict get $values cap_count] + [dict get $values fanout_count]}]]
    }
    return [join $parts "; "]
}
