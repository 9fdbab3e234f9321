# Run report

package require json::write

namespace eval ecofix::report {
    variable keys {setup_wns setup_tns setup_count hold_wns hold_tns hold_count
        slew_count cap_count fanout_count}
    variable causes {dont_touch clock_net port no_room setup_margin at_max_drive
        area_limit hold_margin pass_limit unimproved}
    variable unfixable {dont_touch clock_net port no_room setup_margin at_max_drive}
    variable misses {area_limit hold_margin pass_limit unimproved}

    # Violations printed in the text report for each kind; the JSON has all
    variable text_rows 200
}

proc ecofix::report::role {config scene} {
    return [dict get $config corners [lindex [split $scene /] 1] role]
}

# Violations left

proc ecofix::report::causes_of {result pass} {
    set kinds [dict get {electrical {slew cap fanout} setup setup hold hold} $pass]
    set map {}
    foreach miss [dict get $result misses] {
        if {[dict get $miss violation] in $kinds} {
            dict set map [dict get $miss object] $miss
        }
    }
    return $map
}

proc ecofix::report::cause_for {map object figures} {
    variable causes
    if {[dict exists $map $object]} {
        set miss [dict get $map $object]
        set cause [dict get $miss cause]
        if {$cause ni $causes} {
            error "ecofix: unknown cause $cause for $object"
        }
        set shown {}
        if {[dict exists $miss evidence]} {
            set shown [dict get $miss evidence]
        }
        return [list $cause $shown]
    }
    return [list unimproved $figures]
}

proc ecofix::report::left {config result} {
    set margin [dict get $config options hold_margin_ps]
    set violations {}

    # Slew, capacitance and fanout
    set map [causes_of $result electrical]
    set by_net {}
    dict for {scene items} [dict get $result scans nets] {
        foreach item $items {
            if {[dict get $item slack] >= 0} {
                continue
            }
            set key [list [dict get $item kind] [dict get $item net]]
            if {![dict exists $by_net $key] || [dict get $item slack] < [dict get $by_net $key slack]} {
                dict set by_net $key [dict merge $item [dict create scene $scene]]
            }
        }
    }
    dict for {key item} $by_net {
        lassign [cause_for $map [dict get $item net] \
            [dict create pin [dict get $item pin] value [dict get $item value] limit [dict get $item limit]]] cause figures
        lappend violations [dict create kind [dict get $item kind] object [dict get $item net] \
            scene [dict get $item scene] slack [dict get $item slack] cause $cause figures $figures]
    }

    # Hold and setup endpoints
    foreach pass {hold setup} {
        set map [causes_of $result $pass]
        dict for {scene kinds} [dict get $result scans endpoints] {
            if {$pass eq "setup" && [role $config $scene] ne "slow"} {
                continue
            }
            set floor [expr {$pass eq "hold" ? $margin : 0.0}]
            foreach pair [dict get $kinds $pass] {
                lassign $pair pin slack
                if {$slack >= $floor} {
                    continue
                }
                lassign [cause_for $map $pin [dict create slack $slack]] cause figures
                lappend violations [dict create kind $pass object $pin scene $scene \
                    slack $slack cause $cause figures $figures]
            }
        }
    }
    return $violations
}

# Bars

proc ecofix::report::bars {config result violations} {
    variable unfixable
    set start [dict get $result start]
    set final [dict get $result final]
    set fixable {}
    foreach violation $violations {
        if {[dict get $violation cause] ni $unfixable} {
            dict incr fixable "[dict get $violation scene] [dict get $violation kind]"
        }
    }
    set bars {}
    dict for {scene values} $final {
        set before [dict get $start $scene]
        set count 0
        foreach kind {slew cap fanout} {
            if {[dict exists $fixable "$scene $kind"]} {
                incr count [dict get $fixable "$scene $kind"]
            }
        }
        lappend bars [list $scene electrical [expr {$count == 0}] "$count fixable left"]
        if {[role $config $scene] eq "fast"} {
            set count [expr {[dict exists $fixable "$scene hold"] ? [dict get $fixable "$scene hold"] : 0}]
            lappend bars [list $scene hold [expr {$count == 0}] "$count fixable left"]
        } else {
            set target [expr {0.4 * [dict get $before setup_tns]}]
            lappend bars [list $scene setup_tns [expr {[dict get $values setup_tns] >= $target}] \
                [format "%.1f ps against %.1f ps" [dict get $values setup_tns] $target]]
            lappend bars [list $scene setup_wns [expr {[dict get $values setup_wns] >= [dict get $before setup_wns]}] \
                [format "%.1f ps against %.1f ps" [dict get $values setup_wns] [dict get $before setup_wns]]]
        }
    }
    set area [dict get $result area]
    lappend bars [list block area [expr {[dict get $area added_um2] <= [dict get $area limit_um2] + 1e-6}] \
        [format "%.2f um2 against %.2f um2" [dict get $area added_um2] [dict get $area limit_um2]]]
    return $bars
}

proc ecofix::report::summarize {config result} {
    variable misses
    set violations [left $config $result]
    set bars [bars $config $result $violations]
    set miss_count 0
    foreach violation $violations {
        if {[dict get $violation kind] ne "setup" && [dict get $violation cause] in $misses} {
            incr miss_count
        }
    }
    set failed 0
    foreach bar $bars {
        if {![lindex $bar 2]} {
            incr failed
        }
    }
    return [dict create violations $violations bars $bars misses $miss_count bars_failed $failed]
}

proc ecofix::report::status {config result} {
    set summary [summarize $config $result]
    return [expr {[dict get $summary misses] > 0 || [dict get $summary bars_failed] > 0}]
}

# Text

proc ecofix::report::figures_table {start final} {
    variable keys
    set lines {}
    set header [format "%-12s %-7s" Scene ""]
    foreach key $keys {
        append header [format " %11s" $key]
    }
    lappend lines $header
    dict for {scene values} $final {
        foreach {label set} [list before $start after $final] {
            set line [format "%-12s %-7s" $scene $label]
            foreach key $keys {
                set value [dict get $set $scene $key]
                if {[string is integer -strict $value]} {
                    append line [format " %11d" $value]
                } else {
                    append line [format " %11.2f" $value]
                }
            }
            lappend lines $line
        }
    }
    return $lines
}

proc ecofix::report::text {config result summary} {
    variable text_rows
    variable unfixable
    set lines {}
    set area [dict get $result area]
    lappend lines "ecofix report for [dict get $config design top]"
    lappend lines ""
    if {[dict get $result routed] && [dict get $result round] == 0} {
        lappend lines "No routed round improved on the start, so the block is returned as it started."
    } elseif {[dict get $result routed]} {
        lappend lines "The figures after are those of round [dict get $result round], measured after its route."
    } else {
        lappend lines "No route was run. The figures after are predicted with estimated parasitics on edited nets."
    }
    lappend lines ""
    lappend lines "Figures (ps)"
    lappend lines {*}[figures_table [dict get $result start] [dict get $result final]]
    lappend lines ""

    lappend lines "Bars"
    foreach bar [dict get $summary bars] {
        lassign $bar scene name ok detail
        lappend lines [format "  %-12s %-11s %-4s %s" $scene $name [expr {$ok ? "met" : "MISS"}] $detail]
    }
    lappend lines ""

    lappend lines "Edits"
    set total 0
    dict for {kind count} [dict get $result kinds] {
        lappend lines [format "  %-14s %6d" $kind $count]
        incr total $count
    }
    lappend lines [format "  %-14s %6d" total $total]
    lappend lines ""

    lappend lines "Area"
    lappend lines [format "  start standard-cell area %12.2f um2" [dict get $area start_um2]]
    lappend lines [format "  limit (%s%%)              %12.2f um2" [dict get $area limit_pct] [dict get $area limit_um2]]
    lappend lines [format "  added                    %12.2f um2" [dict get $area added_um2]]
    dict for {pass added} [dict get $area by_pass] {
        lappend lines [format "    by %-20s %12.2f um2" [expr {$pass eq "" ? "other" : $pass}] $added]
    }
    lappend lines ""

    if {[dict exists $result rounds]} {
        lappend lines "Rounds"
        foreach record [dict get $result rounds] {
            set error [dict get $record estimate_error]
            set line [format "  round %d: %d edits, %d markers, %d nets disturbed, estimate error %.2f ps slew and %.1f%% cap on %d nets" \
                [dict get $record round] [tcl::mathop::+ 0 {*}[dict values [dict get $record kinds]]] \
                [dict get $record markers] [llength [dict get $record disturbed]] \
                [dict get $error slew_ps] [expr {100 * [dict get $error cap_share]}] [dict get $error nets]]
            if {[dict exists $error slack_ps] && [dict exists $error endpoints]} {
                append line [format ", %.2f ps endpoint slack lost on %d endpoints" \
                    [dict get $error slack_ps] [dict get $error endpoints]]
            }
            if {[dict exists $record hold]} {
                append line ", [expr {[dict get $record hold] eq "all" ? "held" : "guarded"}] route"
            }
            if {[dict exists $record held_attempt] && [dict get $record held_attempt] ne {}} {
                set attempt [dict get $record held_attempt]
                append line [format " (the held route ended %s with %d unrouted nets and %d markers on rerouted nets)" \
                    [dict get $attempt status] [dict get $attempt unrouted] [dict get $attempt markers]]
            }
            lappend lines $line
        }
        lappend lines ""
    }

    if {[dict exists $result memory] && [dict size [dict get $result memory]] > 0} {
        lappend lines "Peak memory (MB)"
        foreach line [ecofix::proc::peak_table [dict get $result memory]] {
            lappend lines "  $line"
        }
        lappend lines ""
    }

    lappend lines "Time"
    foreach phase [dict get $result phases] {
        lappend lines [format "  round %-3s %-8s %10.1f s" [dict get $phase round] [dict get $phase phase] [dict get $phase seconds]]
    }
    if {[dict get $result trials] > 0} {
        lappend lines [format "  %d trials, %.1f ms each" [dict get $result trials] \
            [expr {[dict get $result trial_ms] / [dict get $result trials]}]]
    }
    lappend lines ""

    set violations [dict get $summary violations]
    lappend lines "Violations left: [llength $violations], misses: [dict get $summary misses]"
    set counts {}
    foreach violation $violations {
        dict incr counts "[dict get $violation kind] [dict get $violation cause]"
    }
    foreach key [lsort [dict keys $counts]] {
        lassign $key kind cause
        if {$cause in $unfixable} {
            set class unfixable
        } elseif {$kind eq "setup"} {
            set class "judged by the setup bars"
        } else {
            set class miss
        }
        lappend lines [format "  %-7s %-13s %6d %s" $kind $cause [dict get $counts $key] $class]
    }
    foreach kind {slew cap fanout hold setup} {
        set rows [lsort -real -index 1 [lmap violation $violations {
            if {[dict get $violation kind] ne $kind} continue
            list $violation [dict get $violation slack]
        }]]
        if {$rows eq {}} {
            continue
        }
        lappend lines ""
        lappend lines "  $kind"
        foreach row [lrange $rows 0 [expr {$text_rows - 1}]] {
            set violation [lindex $row 0]
            lappend lines [format "    %-40s %-12s %9.2f %-13s %s" [dict get $violation object] \
                [dict get $violation scene] [dict get $violation slack] [dict get $violation cause] \
                [dict get $violation figures]]
        }
        if {[llength $rows] > $text_rows} {
            lappend lines "    ... [expr {[llength $rows] - $text_rows}] more in report.json"
        }
    }
    return [join $lines \n]
}

# JSON

proc ecofix::report::json_value {value {depth 0}} {
    if {[string is double -strict $value] && ![string match -nocase *inf* $value] &&
        ![string match -nocase *nan* $value]} {
        return $value
    }
    if {$depth < 4 && [llength $value] > 1 && [llength $value] % 2 == 0} {
        set object 1
        foreach {key item} $value {
            if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $key]} {
                set object 0
                break
            }
        }
        if {$object} {
            set pairs {}
            foreach {key item} $value {
                lappend pairs $key [json_value $item [expr {$depth + 1}]]
            }
            return [json::write object {*}$pairs]
        }
    }
    # A list of records becomes an array, and a sentence stays a string
    if {$depth < 4 && [llength $value] > 1} {
        set records 1
        foreach item $value {
            if {[llength $item] < 2} {
                set records 0
                break
            }
        }
        if {$records} {
            return [json::write array {*}[lmap item $value {json_value $item [expr {$depth + 1}]}]]
        }
    }
    return [json::write string $value]
}

proc ecofix::report::figures_json {figures} {
    set pairs {}
    dict for {scene values} $figures {
        set fields {}
        dict for {key value} $values {
            lappend fields $key [json_value $value]
        }
        lappend pairs $scene [json::write object {*}$fields]
    }
    return [json::write object {*}$pairs]
}

proc ecofix::report::json {config result summary} {
    variable unfixable
    set area [dict get $result area]
    set violations {}
    foreach violation [dict get $summary violations] {
        lappend violations [json::write object \
            kind [json::write string [dict get $violation kind]] \
            object [json::write string [dict get $violation object]] \
            scene [json::write string [dict get $violation scene]] \
            slack [json_value [dict get $violation slack]] \
            cause [json::write string [dict get $violation cause]] \
            unfixable [expr {[dict get $violation cause] in $unfixable ? "true" : "false"}] \
            figures [json_value [dict get $violation figures]]]
    }
    set bars {}
    foreach bar [dict get $summary bars] {
        lassign $bar scene name ok detail
        lappend bars [json::write object scene [json::write string $scene] \
            bar [json::write string $name] met [expr {$ok ? "true" : "false"}] \
            detail [json::write string $detail]]
    }
    set kinds {}
    dict for {kind count} [dict get $result kinds] {
        lappend kinds $kind $count
    }
    set phases {}
    foreach phase [dict get $result phases] {
        lappend phases [json::write object round [dict get $phase round] \
            phase [json::write string [dict get $phase phase]] seconds [dict get $phase seconds]]
    }
    set rounds {}
    if {[dict exists $result rounds]} {
        foreach record [dict get $result rounds] {
            set hold null
            if {[dict exists $record hold]} {
                set hold [json::write string [dict get $record hold]]
            }
            set attempt null
            if {[dict exists $record held_attempt] && [dict get $record held_attempt] ne {}} {
                set values [dict get $record held_attempt]
                set attempt [json::write object status [json::write string [dict get $values status]] \
                    unrouted [dict get $values unrouted] markers [dict get $values markers] \
                    seconds [dict get $values seconds]]
            }
            lappend rounds [json::write object round [dict get $record round] \
                figures [figures_json [dict get $record figures]] \
                markers [json_value [dict get $record markers]] \
                disturbed_nets [json::write array {*}[lmap net [dict get $record disturbed] {json::write string $net}]] \
                estimate_error [json_value [dict get $record estimate_error]] \
                hold $hold held_attempt $attempt]
        }
    }
    set memory {}
    if {[dict exists $result memory]} {
        set peaks [dict get $result memory]
        set peak_kinds [ecofix::proc::peak_kinds $peaks]
        foreach round [lsort -integer [dict keys $peaks]] {
            set pairs {}
            foreach kind $peak_kinds {
                if {[dict exists $peaks $round $kind]} {
                    lappend pairs $kind [dict get $peaks $round $kind]
                }
            }
            lappend memory [json::write object round $round peak_kb [json::write object {*}$pairs]]
        }
    }
    set trials [dict get $result trials]
    return [json::write object \
        design [json::write string [dict get $config design top]] \
        routed [expr {[dict get $result routed] ? "true" : "false"}] \
        round [dict get $result round] \
        before [figures_json [dict get $result start]] \
        after [figures_json [dict get $result final]] \
        bars [json::write array {*}$bars] \
        edits [json::write object {*}$kinds] \
        area [json::write object start_um2 [dict get $area start_um2] \
            limit_um2 [dict get $area limit_um2] limit_pct [dict get $area limit_pct] \
            added_um2 [dict get $area added_um2] by_pass [json_value [dict get $area by_pass]]] \
        misses [dict get $summary misses] \
        violations [json::write array {*}$violations] \
        rounds [json::write array {*}$rounds] \
        phases [json::write array {*}$phases] \
        memory [json::write array {*}$memory] \
        trials $trials \
        trial_ms [expr {$trials > 0 ? [dict get $result trial_ms] / $trials : 0}]]
}

proc ecofix::report::write {config result} {
    set summary [summarize $config $result]
    set output [dict get $config output]
    file mkdir $output
    set channel [open [file join $output report.txt] w]
    puts $channel [text $config $result $summary]
    close $channel
    set channel [open [file join $output report.json] w]
    puts $channel [json $config $result $summary]
    close $channel
    ecofix::log "report: [llength [dict get $summary violations]] violations left,\
        [dict get $summary misses] misses, [dict get $summary bars_failed] bars missed"
    return $summary
}

# The start's violations in every scene, for ecofix report
proc ecofix::report::start {config} {
    variable keys
    set margin [dict get $config options hold_margin_ps]
    set figures [ecofix::proc::broadcast ecofix::worker::figures]
    set lines [list "Start of [dict get $config design top]" ""]
    set header [format "%-12s" Scene]
    foreach key $keys {
        append header [format " %11s" $key]
    }
    lappend lines $header
    dict for {scene values} $figures {
        set line [format "%-12s" $scene]
        foreach key $keys {
            set value [dict get $values $key]
            # Format outside expr, which would strip the padding of a number
            if {[string is integer -strict $value]} {
                append line [format " %11d" $value]
            } else {
                append line [format " %11.2f" $value]
            }
        }
        lappend lines $line
    }
    puts [join $lines \n]

    set nets [ecofix::proc::broadcast {ecofix::electrical::scan 0 0}]
    set setup [ecofix::proc::broadcast {ecofix::query::setup_endpoints 100000}]
    set hold [ecofix::proc::broadcast [list ecofix::query::hold_endpoints 100000 $margin]]
    foreach scene [dict get $config scenes] {
        set lines [list "" "Scene $scene"]
        foreach item [dict get $nets $scene] {
            lappend lines [format "  %-6s %-40s %-40s %9.2f limit %9.2f" [dict get $item kind] \
                [dict get $item net] [dict get $item pin] [dict get $item value] [dict get $item limit]]
        }
        foreach pair [dict get $hold $scene] {
            lappend lines [format "  %-6s %-40s %9.2f" hold [lindex $pair 0] [lindex $pair 1]]
        }
        if {[role $config $scene] eq "slow"} {
            foreach pair [dict get $setup $scene] {
                lappend lines [format "  %-6s %-40s %9.2f" setup [lindex $pair 0] [lindex $pair 1]]
            }
        }
        puts [join $lines \n]
    }
    flush stdout
}
