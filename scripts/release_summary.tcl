#!/usr/bin/env tclsh
# Release figures and bars

package require json

set root [file dirname [file dirname [file normalize [info script]]]]
set usage "usage: release_summary.tcl start-check RECORD SIGNOFF_DIR JUDGE_DIR MEASURED_OUT
       release_summary.tcl figures SIGNOFF_DIR JUDGE_DIR OUT -title TEXT
       release_summary.tcl noise-option RESULT RUNFILE OPTION_OUT
       release_summary.tcl summary -block NAME -dir RELEASE_DIR -out FILE"

proc say {message} {
    puts "release: $message"
    flush stdout
}

proc fail {message} {
    puts stderr "release: error: $message"
    exit 2
}

proc read_text {path} {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc read_json {path} {
    if {[catch {json::json2dict [read_text $path]} value]} {
        fail "cannot read $path: $value"
    }
    return $value
}

proc number {value where} {
    if {![string is double -strict $value]} {
        fail "$where is not a number: \"$value\""
    }
    return $value
}

# Figures of a start record
set signoff_figures {cell_area_um2 utilisation_pct wire_length_um router_violations setup_slack_ns hold_slack_ns}
set scene_figures {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps slew_violations cap_violations}

# Tolerance of each kind of figure, the first matching pattern
set tolerances {
    signoff.router_violations 0
    signoff.*_slack_ns        0.00001
    signoff.*                 0.01
    judge.cell_area_um2       0.001
    judge.*_violations        0
    judge.*_ps                0.01
}

# The start's figures as a dict of name to value, from sign-off's report
# and from the judge on sign-off's parasitics
proc start_figures {signoff_dir judge_dir} {
    set figures [dict create]
    set report [read_json [file join $signoff_dir report.json]]
    foreach name $::signoff_figures {
        if {[dict exists $report figures $name]} {
            dict set figures signoff.$name [dict get $report figures $name]
        }
    }
    set judge [read_json [file join $judge_dir judge.json]]
    dict for {scene values} [dict get $judge scenes] {
        dict for {name value} $values {
            dict set figures judge.$scene.$name $value
        }
    }
    set area [read_text [file join $judge_dir area.tcl]]
    if {[catch {dict get $area cell_area_um2} value]} {
        fail "[file join $judge_dir area.tcl] gives no cell_area_um2"
    }
    dict set figures judge.cell_area_um2 $value
    return $figures
}

# Compare the start's figures with the committed record
proc start_check {record_path signoff_dir judge_dir measured_path} {
    set measured [start_figures $signoff_dir $judge_dir]
    set lines {}
    set differ 0
    set missing 0
    set number 0
    set output {}
    foreach line [split [string trimright [read_text $record_path] \n] \n] {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} {
            lappend output $line
            continue
        }
        if {[llength $line] != 3} {
            fail "$record_path line $number: expected a figure, its value and its tolerance"
        }
        lassign $line name recorded tolerance
        number $tolerance "$record_path line $number: the tolerance"
        if {![dict exists $measured $name]} {
            fail "$name of $record_path is not among the measured figures"
        }
        set value [number [dict get $measured $name] $name]
        lappend output [format "%-36s %16s %s" $name $value $tolerance]
        if {$recorded eq "not_yet_measured"} {
            set verdict "not yet measured"
            incr missing
        } else {
            number $recorded "$record_path line $number: the value"
            if {abs($value - $recorded) > $tolerance + 1e-9} {
                set verdict DIFFERS
                incr differ
            } else {
                set verdict same
            }
        }
        lappend lines [format "  %-36s %14s %16s %8s  %s" $name $value $recorded $tolerance $verdict]
    }
    if {$lines eq {}} {
        fail "$record_path holds no figure"
    }
    puts [format "  %-36s %14s %16s %8s" figure measured recorded tolerance]
    puts [join $lines \n]

    # Write the measured figures in the record's own format
    set channel [open $measured_path w]
    puts $channel [join $output \n]
    close $channel
    say "measured figures in $measured_path"
    if {$missing > 0} {
        say "$missing figures of $record_path are not yet measured; the measured ones are in $measured_path"
        exit 1
    }
    if {$differ > 0} {
        say "$differ of [llength $lines] figures differ from $record_path beyond their tolerance"
        exit 1
    }
    say "all [llength $lines] figures agree with $record_path"
}

# Comment lines of a paragraph, wrapped at 76 columns
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [split $text] {
        if {$word eq ""} {
            continue
        }
        if {[string length "$line $word"] > 76 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

# A file followed through its links
proc resolved {path} {
    set path [file normalize $path]
    for {set depth 0} {$depth < 8 && [file type $path] eq "link"} {incr depth} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

# Write a start record from sign-off's report and the judge of the start
proc figures_record {signoff_dir judge_dir out title} {
    if {$title eq "" || [string first \n $title] >= 0} {
        fail "the title must be one line of text"
    }
    set measured [start_figures $signoff_dir $judge_dir]
    set report [read_json [file join $signoff_dir report.json]]
    set judge [read_json [file join $judge_dir judge.json]]
    foreach key {version verdict} {
        if {![dict exists $report $key]} {
            fail "[file join $signoff_dir report.json] gives no $key"
        }
    }

    # Require the judge to have timed sign-off's own parasitics
    if {![file isdirectory [file join $signoff_dir parasitics]]} {
        fail "[file join $signoff_dir parasitics] does not exist"
    }
    set parasitics [resolved [file join $signoff_dir parasitics]]
    if {![dict exists $judge spef] || [dict size [dict get $judge spef]] == 0} {
        fail "[file join $judge_dir judge.json] names no parasitics"
    }
    dict for {corner spef} [dict get $judge spef] {
        if {![file exists $spef]} {
            fail "the judge's $corner parasitics $spef do not exist"
        }
        if {[file dirname [resolved $spef]] ne $parasitics} {
            fail "the judge in $judge_dir timed $spef at $corner, which is not sign-off's in $parasitics"
        }
    }

    # List the record's figures in order, signoff first
    set names [lmap name $::signoff_figures {string cat signoff. $name}]
    lappend names judge.cell_area_um2
    set scenes [dict keys [dict get $judge scenes]]
    if {$scenes eq {}} {
        fail "[file join $judge_dir judge.json] holds no scene"
    }
    foreach scene $scenes {
        foreach name $::scene_figures {
            lappend names judge.$scene.$name
        }
    }

    # Take each figure's value and the tolerance of its kind
    set lines {}
    foreach name $names {
        if {![dict exists $measured $name]} {
            fail "no figure $name in $signoff_dir or $judge_dir"
        }
        set value [number [dict get $measured $name] $name]
        set tolerance ""
        foreach {pattern limit} $::tolerances {
            if {[string match $pattern $name]} {
                set tolerance $limit
                break
            }
        }
        if {$tolerance eq ""} {
            fail "no tolerance for $name"
        }
        lappend lines [format "%-36s %16s %s" $name $value $tolerance]
    }

    # Write the header
    set header [list "# $title" "#"]
    lappend header {*}[comment "One figure a line: its name, its value and the largest difference that\
        still counts as equal. signoff figures come from sign-off's report of the start, judge figures\
        from the judge on sign-off's parasitics."] "#"
    lappend header {*}[comment "Measured by sign-off [dict get $report version] in $signoff_dir\
        (verdict [dict get $report verdict]) and by the judge in $judge_dir on the parasitics in\
        [file join $signoff_dir parasitics]. The tolerances are those of an exact rebuild."] "#"
    lappend header {*}[comment "This file is generated. Write it again with this command rather than by hand:"]
    lappend header "#   tclsh scripts/release_summary.tcl figures $signoff_dir $judge_dir $out \\"
    lappend header "#     -title \"$title\""

    # Write the record whole, so that a failed write leaves no partial one
    set partial $out.partial
    if {[catch {
        set channel [open $partial w]
        puts $channel [join [concat $header [list ""] $lines] \n]
        close $channel
        file rename -force $partial $out
    } message]} {
        file delete $partial
        fail "cannot write $out: $message"
    }
    say "wrote [llength $lines] figures of [llength $scenes] scenes to $out"
}

# Check the noise_ps result and write the run-file options
proc noise_option {result_path runfile option_path} {
    set fields {noise_ps hold_noise_ps floor_ps set_by hold_set_by window_ps fits passes hold_margin_ps
        window_endpoints counted_endpoints left_out_endpoints electrical_endpoints endpoints_compared
        worst_move_ps worst_scene worst_check worst_endpoint worst_start_ps worst_noise_ps
        hold_worst_move_ps hold_worst_scene hold_worst_endpoint hold_worst_start_ps hold_worst_noise_ps
        electrical_nets nets failing_path_nets window_path_nets neighbour_nets failing_endpoints
        router_markers hold held_attempt seconds}
    set numbers {noise_ps hold_noise_ps floor_ps window_ps fits passes hold_margin_ps window_endpoints
        counted_endpoints left_out_endpoints electrical_endpoints endpoints_compared worst_move_ps
        hold_worst_move_ps electrical_nets nets failing_path_nets window_path_nets neighbour_nets
        failing_endpoints router_markers seconds}
    set result [dict create]
    set number 0
    foreach line [split [string trim [read_text $result_path]] \n] {
        incr number
        if {![regexp {^(\S+) (\S.*)$} $line -> name value] || $name ni $fields} {
            fail "cannot read line $number of $result_path: $line"
        }
        dict set result $name $value
    }
    foreach name $fields {
        if {![dict exists $result $name]} {
            fail "$result_path has no $name"
        }
        if {$name in $numbers} {
            number [dict get $result $name] "$name of $result_path"
        }
    }

    # Take the slacks of a worst line as numbers unless its figure has no
    # counted check
    foreach {prefix check} {worst_ worst_check hold_worst_ hold_worst_scene} {
        if {[dict get $result $check] ne "none"} {
            foreach name {start_ps noise_ps} {
                number [dict get $result $prefix$name] "$prefix$name of $result_path"
            }
        }
    }

    # Refuse figures that their own window does not cover
    if {[dict get $result fits] ne "1"} {
        fail "$result_path gives fits [dict get $result fits]: noise_ps [dict get $result noise_ps] ps\
            and hold_noise_ps [dict get $result hold_noise_ps] ps do not fit their window of\
            [dict get $result window_ps] ps"
    }

    # Take the committed values from the run file, else ecofix's defaults
    namespace eval ::ecofix {}
    source [file join $::root lib ecofix runfile.tcl]
    set committed [dict create]
    foreach line [split [read_text $runfile] \n] {
        if {[regexp {^\s*option\s+(noise_ps|hold_noise_ps)\s+(\S+)\s*$} $line -> name value]} {
            dict set committed $name "$value ps"
        }
    }
    foreach name {noise_ps hold_noise_ps} {
        if {![dict exists $committed $name]} {
            dict set committed $name "no value, so ecofix's default of\
                [dict get $::ecofix::runfile::defaults $name] ps"
        }
    }

    dict with result {
        say "noise_ps $noise_ps ps and hold_noise_ps $hold_noise_ps ps measured at a window of\
            $window_ps ps (pass $passes), $electrical_endpoints checks left out for an electrical violation"
        say "noise_ps: the committed run file gives [dict get $committed noise_ps]"
        say "hold_noise_ps: the committed run file gives [dict get $committed hold_noise_ps]"
        if {$worst_check eq "none"} {
            say "no setup check was counted, so noise_ps is the floor of $floor_ps ps"
        } else {
            say "worst setup move $worst_move_ps ps at $worst_endpoint in $worst_scene,\
                $worst_start_ps ps at the start and $worst_noise_ps ps after the noise route of $nets nets"
        }
        if {$hold_worst_scene eq "none"} {
            say "no hold check was counted, so hold_noise_ps is the floor of $floor_ps ps"
        } else {
            say "worst hold move $hold_worst_move_ps ps at $hold_worst_endpoint in $hold_worst_scene,\
                $hold_worst_start_ps ps at the start and $hold_worst_noise_ps ps after the noise route"
        }
        set channel [open $option_path w]
        puts $channel "# Measured on the start by the noise_ps stage"
        puts $channel [list option noise_ps $noise_ps]
        puts $channel [list option hold_noise_ps $hold_noise_ps]
        close $channel
    }
}

# Failed items of each sign-off check
proc failed_items {report} {
    set counts [dict create]
    dict for {check values} [dict get $report checks] {
        set count 0
        foreach item [dict get $values items] {
            if {[dict get $item status] ni {pass n/a}} {
                incr count
            }
        }
        dict set counts $check $count
    }
    return $counts
}

# Statuses of the items of a sign-off check that match PATTERN, none when
# the check did not run
proc item_status {report check pattern} {
    if {![dict exists $report checks $check]} {
        return ""
    }
    set statuses {}
    foreach item [dict get $report checks $check items] {
        if {[string match $pattern [dict get $item name]]} {
            lappend statuses [dict get $item status]
        }
    }
    return $statuses
}

# Add a bar to the caller's rows with its figure, its limit and the stage
# that gives it
proc bar {name met figure limit stage} {
    upvar rows rows missed missed
    lappend rows [format "%-28s %-18s %-26s %-7s %s" $name $figure $limit \
        [expr {$met ? "met" : "MISSED"}] $stage]
    if {!$met} {
        incr missed
    }
}

# One deck check of a sign-off report: its status ("missing" when it did
# not run), its figures, its notes and the count of each item, which is
# the number that begins the item's text. A passed item with no number
# counts 0, and a failed one has no count.
proc deck_check {report check} {
    if {![dict exists $report checks $check]} {
        return [dict create status missing figures {} notes {} counts {}]
    }
    set values [dict get $report checks $check]
    set counts [dict create]
    foreach item [dict get $values items] {
        set name [dict get $item name]
        if {[regexp {^(\d+)\M} [dict get $item text] -> count]} {
            dict set counts $name $count
        } elseif {[dict get $item status] eq "pass"} {
            dict set counts $name 0
        } else {
            dict set counts $name ""
        }
    }
    set figures [dict create]
    dict for {name figure} [dict get $values figures] {
        dict set figures $name [dict get $figure value]
    }
    return [dict create status [dict get $values status] figures $figures \
        notes [dict get $values notes] counts $counts]
}

# Markers of each rule in a drc folder's violations.txt, or "missing"
proc deck_rules {folder} {
    set path [file join $folder drc violations.txt]
    if {![file isfile $path]} {
        return missing
    }
    set rules [dict create]
    foreach line [split [read_text $path] \n] {
        if {[regexp {^(\S+)(\s+\S+){4}\s*$} $line -> rule]} {
            dict incr rules $rule
        } elseif {[string trim $line] ne ""} {
            return missing
        }
    }
    return $rules
}

# The deck's windows, from its note, or "every" when it has none
proc deck_windows {check} {
    foreach note [dict get $check notes] {
        if {[regexp {^the deck ran on (\d+) of the die's (\d+) windows} $note -> ran total]} {
            return "$ran of $total"
        }
    }
    return every
}

# Add the deck bars to the caller's rows: the result's items, figures and
# markers of each rule, each no more than the noise reference's
proc deck_bars {eco_dir noise_dir} {
    upvar rows rows missed missed
    set stage "eco-decks, noise-decks"
    set eco [read_json [file join $eco_dir report.json]]
    set noise [read_json [file join $noise_dir report.json]]
    foreach name {drc lvs antenna} {
        set result [deck_check $eco $name]
        set reference [deck_check $noise $name]
        set status [dict get $result status]
        set limit_status [dict get $reference status]

        # Take a check with nothing to judge only where the noise reference has none either
        if {$status eq "n/a" || $limit_status eq "n/a"} {
            bar $name [expr {$status eq "n/a" && $limit_status eq "n/a"}] $status "$limit_status (noise run)" $stage
            continue
        }
        if {$status eq "missing" || $limit_status eq "missing"} {
            bar $name 0 "$status" "$limit_status (noise run)" $stage
            continue
        }

        # Compare each item's count, the rules of drc apart
        set counts [dict get $result counts]
        set limits [dict get $reference counts]
        foreach item [lsort -unique [concat [dict keys $counts] [dict keys $limits]]] {
            if {[string match rule/* $item]} {
                continue
            }
            set count [expr {[dict exists $counts $item] ? [dict get $counts $item] : ""}]
            set limit [expr {[dict exists $limits $item] ? [dict get $limits $item] : 0}]
            if {$count eq "" || $limit eq ""} {
                bar "$name $item" 0 [expr {$count eq "" ? "no count" : $count}] \
                    "[expr {$limit eq "" ? "no count" : $limit}] (noise run)" $stage
            } else {
                bar "$name $item" [expr {$count <= $limit}] $count "$limit (noise run)" $stage
            }
        }
        if {$name ne "drc"} {
            continue
        }

        # Require the same windows of the die on both
        set windows [deck_windows $result]
        set limit_windows [deck_windows $reference]
        bar "drc windows" [expr {$windows eq $limit_windows}] $windows "$limit_windows (noise run)" $stage

        # Compare the deck's figures and its markers rule by rule
        set figure drc_violations
        set value [expr {[dict exists $result figures $figure] ? [dict get $result figures $figure] : "none"}]
        set limit [expr {[dict exists $reference figures $figure] ? [dict get $reference figures $figure] : "none"}]
        set met [expr {[string is double -strict $value] && [string is double -strict $limit] && $value <= $limit}]
        bar "drc $figure" $met $value "$limit (noise run)" $stage
        set markers [deck_rules $eco_dir]
        set limits [deck_rules $noise_dir]
        if {$markers eq "missing" || $limits eq "missing"} {
            bar "drc markers" 0 [expr {$markers eq "missing" ? "no list" : "read"}] \
                "[expr {$limits eq "missing" ? "no list" : "read"}] (noise run)" $stage
            continue
        }
        foreach rule [lsort -unique [concat [dict keys $markers] [dict keys $limits]]] {
            set count [expr {[dict exists $markers $rule] ? [dict get $markers $rule] : 0}]
            set limit [expr {[dict exists $limits $rule] ? [dict get $limits $rule] : 0}]
            bar "drc $rule" [expr {$count <= $limit}] $count "$limit (noise run)" $stage
        }
    }
}

proc summary {arguments} {
    set options [dict create]
    foreach {name value} $arguments {
        if {$name ni {-block -dir -out} || $value eq ""} {
            fail $::usage
        }
        dict set options $name $value
    }
    foreach name {-block -dir -out} {
        if {![dict exists $options $name]} {
            fail $::usage
        }
    }
    set dir [dict get $options -dir]
    set rows {}
    set missed 0

    # Take the judge's bars from bars.tcl
    set bars [file join $dir release bars.txt]
    set status [catch {exec tclsh [file join $::root scripts bars.tcl] -start [file join $dir judge start] \
        -result [file join $dir judge eco] -out $bars 2>@1} text result]
    set code [expr {$status ? [lindex [dict get $result -errorcode] end] : 0}]
    if {$code ni {0 1}} {
        fail "bars.tcl failed: $text"
    }
    foreach line [split [string trim $text] \n] {
        if {[regexp {^bars: \d+ of \d+ missed$} $line] || $line eq "child process exited abnormally"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(met|missed)\s+(\S+)\s+against (.+)$} $line -> scene name verdict figure limit]} {
            fail "cannot read this line of bars.tcl: $line"
        }
        set stage [expr {$name eq "area" ? "eco-judge, start-judge (judge's cell area)" : "eco-judge, start-judge"}]
        switch -- $name {
            setup_tns { set limit "$limit (40% of start)" }
            setup_wns { set limit "$limit (start)" }
            area { set limit "$limit (103%)" }
            default { set limit "0" }
        }
        bar "$name $scene" [expr {$verdict eq "met"}] $figure $limit $stage
    }

    # Check sign-off's electrical items at the slow and fast corners
    set eco [read_json [file join $dir signoff_eco report.json]]
    set noise [read_json [file join $dir signoff_noise report.json]]
    foreach {kind item} {slew slew capacitance capacitance} {
        foreach {corner name} {SS slow FF fast} {
            set statuses [item_status $eco electrical $item/*/$corner]
            if {$statuses eq {}} {
                fail "sign-off of the result has no electrical item $item/*/$corner"
            }
            set failed [llength [lsearch -all -not -exact $statuses pass]]
            bar "$kind $name (sign-off)" [expr {$failed == 0}] "$failed of [llength $statuses] failed" \
                "0 failed" eco-signoff
        }
    }

    # Hold routing, DRC and other checks to the noise reference
    set eco_failed [failed_items $eco]
    set noise_failed [failed_items $noise]
    foreach figure {router_violations} {
        foreach {side report} [list result $eco noise $noise] {
            if {![dict exists $report figures $figure]} {
                fail "sign-off of the $side gives no $figure"
            }
        }
        set value [dict get $eco figures $figure]
        set limit [dict get $noise figures $figure]
        bar "router markers" [expr {$value <= $limit}] $value "$limit (noise run)" "eco-signoff, noise-signoff"
    }
    dict for {check count} $eco_failed {
        if {$check in {equiv frozen}} {
            continue
        }
        if {![dict exists $noise_failed $check]} {
            fail "sign-off of the noise reference has no check $check"
        }
        set limit [dict get $noise_failed $check]
        bar "check $check" [expr {$count <= $limit}] "$count failed items" "$limit (noise run)" \
            "eco-signoff, noise-signoff"
    }

    # Hold the decks to the noise reference
    deck_bars [file join $dir decks_eco] [file join $dir decks_noise]

    # Require logic proved equal and frozen
    foreach check {equiv frozen} {
        if {![dict exists $eco checks $check]} {
            fail "sign-off of the result has no check $check"
        }
        set status [dict get $eco checks $check status]
        bar "logic $check" [expr {$status eq "pass"}] $status pass eco-signoff
    }

    # Gather the lines that are no bar
    set start [read_json [file join $dir signoff report.json]]
    set notes [list "start figures agree with the committed record (start-check)"]
    set channel [open [file join $dir release noise_ps.option]]
    foreach line [split [read $channel] \n] {
        if {[regexp {^option (noise_ps|hold_noise_ps) (\S+)$} $line -> name value]} {
            lappend notes "$name measured on the start: $value ps (noise-ps)"
        }
    }
    close $channel
    lappend notes "sign-off verdicts: start [dict get $start verdict], result [dict get $eco verdict],\
        noise reference [dict get $noise verdict]"
    set decks [read_json [file join $dir decks_start report.json]]
    set parts {}
    foreach name {drc lvs antenna} {
        set check [deck_check $decks $name]
        set part "$name [dict get $check status]"
        if {$name eq "drc"} {
            foreach figure {drc_violations drc_stock_markers} {
                if {[dict exists $check figures $figure]} {
                    append part ", $figure [dict get $check figures $figure]"
                }
            }
            append part ", windows [deck_windows $check]"
        }
        lappend parts $part
    }
    lappend notes "decks on the start: [join $parts {; }] (start-decks, not a bar)"
    set compare [read_json [file join $dir compare judge judge.json]]
    set result [read_json [file join $dir judge eco judge.json]]
    dict for {scene values} [dict get $compare scenes] {
        if {[string match */slow $scene]} {
            lappend notes [format "comparison run %s: setup WNS %.2f ps, TNS %.2f ps; ecofix %.2f ps, %.2f ps (compare, not a bar)" \
                $scene [dict get $values setup_wns_ps] [dict get $values setup_tns_ps] \
                [dict get $result scenes $scene setup_wns_ps] [dict get $result scenes $scene setup_tns_ps]]
        }
    }

    set lines [list "Release of [dict get $options -block] in $dir" ""]
    lappend lines [format "%-28s %-18s %-26s %-7s %s" bar figure limit result stage]
    lappend lines {*}$rows "" {*}$notes ""
    if {$missed == 0} {
        lappend lines "release: every bar met ([llength $rows] bars)"
    } else {
        lappend lines "release: $missed of [llength $rows] bars missed"
    }
    set channel [open [dict get $options -out] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

switch -- [lindex $argv 0] {
    start-check {
        if {[llength $argv] != 5} {
            fail $usage
        }
        start_check {*}[lrange $argv 1 end]
    }
    figures {
        if {[llength $argv] != 6 || [lindex $argv 4] ne "-title"} {
            fail $usage
        }
        figures_record {*}[lrange $argv 1 3] [lindex $argv 5]
    }
    noise-option {
        if {[llength $argv] != 4} {
            fail $usage
        }
        noise_option {*}[lrange $argv 1 end]
    }
    summary {
        summary [lrange $argv 1 end]
    }
    default {
        fail $usage
    }
}
