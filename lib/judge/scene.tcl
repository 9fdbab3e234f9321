# Timing of one scene

namespace eval judge {}

proc judge::say {message} {
    puts "judge: $message"
    flush stdout
}

proc judge::capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message options]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        return -options $options $message
    }
    return $text
}

proc judge::problems {text} {
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# Count the rows of a report_check_types report, every one of which must be read
proc judge::violators {path} {
    set count 0
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $line] \
                || [regexp {^\S+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $line]} {
            incr count
        } elseif {[regexp {VIOLATED|MET} $line] || [regexp {^\S+\s+-?\d} $line]} {
            error "cannot read this line of $path: $line"
        }
    }
    return $count
}

proc judge::slack_ps {value} {
    if {abs($value) > 1e20} {
        error "no path is timed"
    }
    return [format %.2f [expr {$value * 1e12}]]
}

# Standalone sta lacks the database commands that a flow SDC may carry.
# set_dont_touch moves no timing, so the judge only checks that its objects
# exist.
if {[info commands ::set_dont_touch] eq ""} {
    proc ::set_dont_touch {objects} {
        if {[llength $objects] == 0} {
            error "set_dont_touch: no object"
        }
    }
}

# Read the views, parasitics and constraints of one scene
proc judge::load {setup} {
    dict with setup {}

    # Read the views
    foreach file $liberty {
        say "reading Liberty $file"
        read_liberty $file
    }
    say "reading $netlist"
    read_verilog $netlist
    link_design $top

    # Read the parasitics with the file's own divider
    set channel [open $spef]
    set head [read $channel 4096]
    close $channel
    if {![regexp {\*DIVIDER\s+(\S)} $head -> divider]} {
        error "$spef has no *DIVIDER line"
    }
    say "reading SPEF $spef"
    sta::set_path_divider $divider
    set text [capture {read_spef $spef}]
    sta::set_path_divider /
    set problems [problems $text]
    if {$problems ne {}} {
        error "[llength $problems] problems reading $spef, first: [lindex $problems 0]"
    }

    # Read the constraints
    dict for {name value} $vars {
        set ::$name $value
        set ::env($name) $value
    }
    foreach file $sdc {
        say "reading SDC $file"
        set text [capture {uplevel #0 [list source $file]}]
        set problems [problems $text]
        if {$problems ne {}} {
            error "[llength $problems] problems reading $file, first: [lindex $problems 0]"
        }
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation

    # Every loaded net carries parasitics
    set text [capture {report_parasitic_annotation -report_unannotated}]
    set bare {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                error "the annotation report names $name, which is neither a pin nor a port"
            }

            # A driver on no net loads nothing
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend bare $name
            }
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        error "cannot read the annotation report"
    }
    if {$bare ne {}} {
        error "[llength $bare] loaded drivers have no parasitics: [lrange $bare 0 4]"
    }
}

proc judge::run {setup} {
    judge::load $setup
    dict with setup {}
    set result [dict create scene $scene]

    # Slack
    say "timing"
    dict set result setup_wns_ps [slack_ps [sta::worst_slack_cmd max]]
    dict set result setup_tns_ps [format %.2f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    dict set result setup_violations [sta::endpoint_violation_count max]
    dict set result hold_wns_ps [slack_ps [sta::worst_slack_cmd min]]
    dict set result hold_tns_ps [format %.2f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    dict set result hold_violations [sta::endpoint_violation_count min]

    # Electrical limits
    foreach {kind flag} {slew -max_slew cap -max_capacitance fanout -max_fanout} {
        set report [file join $folder $kind.rpt]
        report_check_types $flag -violators > $report
        dict set result ${kind}_violations [violators $report]
    }

    set channel [open $output w]
    puts $channel $result
    close $channel
    say "done"
}

# A script that only needs the loaded scene sets judge_load_only first
if {[info exists ::judge_load_only]} {
    return
}
if {[catch {judge::run $::judge_setup} message]} {
    puts "judge: error: $message"
    exit 1
}
