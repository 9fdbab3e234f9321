# Timing queries for planning

namespace eval ecofix::query {
    # Hold endpoints below the margin and electrical violators at the last
    # call of baseline, so that a trial can be judged against them.
    variable hold_before {}
    variable electrical_before {}
    variable hold_margin 0.0

    # Whether a baseline was taken, and the nets in the fan-in of a clock
    # source, whose changes move clock latency. A baseline empties the
    # worker's change log.
    variable baselined 0
    variable clock_feeders {}

    # Slack in ps below which two figures count as equal
    variable tolerance_ps 0.01
}

# Names and objects

proc ecofix::query::pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "ecofix::query: no pin $name"
    }
    return $pin
}

proc ecofix::query::ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc ecofix::query::ff {farads} {
    return [expr {$farads * 1e15}]
}

proc ecofix::query::round2 {value} {
    return [format %.2f $value]
}

# Pins of a net that pass a test such as is_load or is_driver
proc ecofix::query::net_pins {net test} {
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin $test]} {
            lappend pins $pin
        }
    }
    $iterator finish
    return $pins
}

# Pins of a net with its top-level ports, which the pin iterator leaves out
proc ecofix::query::net_pins_and_ports {net test} {
    set pins [net_pins $net $test]
    foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
        set pin [sta::find_pin [$bterm getName]]
        if {$pin ne "NULL" && $pin ne "" && [$pin $test]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc ecofix::query::net_loads {net} {
    return [net_pins $net is_load]
}

# Endpoints

# Endpoints of one check below THRESHOLD, worst first, as {PIN SLACK}.
# Every path group returns up to COUNT ends, so the merged list is cut.
proc ecofix::query::endpoints {delay count threshold {to {}}} {
    set limit {}
    if {$to ne {}} {
        set limit [list -to $to]
    }
    set ends [find_timing_paths {*}$limit -path_delay $delay -group_path_count $count \
        -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
    set worst [dict create]
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= $threshold} {
            continue
        }
        set name [get_full_name [get_property $end endpoint]]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    set pairs {}
    dict for {name slack} $worst {
        lappend pairs [list $name [round2 $slack]]
    }
    return [lrange [lsort -real -index 1 $pairs] 0 [expr {$count - 1}]]
}

proc ecofix::query::setup_endpoints {count {threshold 0.0}} {
    return [endpoints max $count $threshold]
}

proc ecofix::query::hold_endpoints {count margin} {
    return [endpoints min $count $margin]
}

# Paths

# The worst path to PIN as one dict for each pin. A driver pin carries its
# net's load in fF and its fanout, so that the controller can estimate a
# change of size without a timer.
proc ecofix::query::path {name check} {
    set delay [dict get {setup max hold min} $check]
    set scene [sta::cmd_scene]
    set ends [find_timing_paths -to [pin $name] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$ends eq {}} {
        return {}
    }
    set end [lindex $ends 0]
    set result {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set rise_fall [expr {[$point edge] eq "^" ? "rise" : "fall"}]
        set vertex [lindex [$pin vertices] 0]
        set record [dict create pin [get_full_name $pin] \
            arrival [round2 [get_property $point arrival]] \
            slew [round2 [ps [$vertex slew $rise_fall $delay]]] \
            edge $rise_fall instance "" master "" port [$pin port_name] \
            driver [$pin is_driver] net ""]
        if {![$pin is_top_level_port]} {
            set inst [$pin instance]
            dict set record instance [get_full_name $inst]
            set cell [$inst liberty_cell]
            if {$cell ne "NULL" && $cell ne ""} {
                dict set record master [get_name $cell]
            }
        }
        set net [$pin net]
        if {$net ne "NULL" && $net ne ""} {
            dict set record net [get_full_name $net]
            if {[$pin is_driver]} {
                dict set record load [round2 [ff [$net capacitance $scene $delay]]]
                dict set record fanout [llength [net_loads $net]]
            }
        }
        lappend result $record
    }
    return $result
}

# The loads of the net driven by PIN, with their pin capacitance in fF and
# their worst setup and hold slack, so that off-path loads can be split.
proc ecofix::query::loads {name} {
    set pin [pin $name]
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return {}
    }
    set scene [sta::cmd_scene]
    set result {}
    foreach load [net_loads $net] {
        set cap 0.0
        set port [$load liberty_port]
        if {$port ne "NULL" && $port ne ""} {
            set cap [ff [$port capacitance $scene max]]
        }
        lappend result [dict create pin [get_full_name $load] cap [round2 $cap] \
            setup [round2 [get_property $load slack_max]] \
            hold [round2 [get_property $load slack_min]]]
    }
    return $result
}

# Arrival, slew and delay of every input to output arc of INST that ends
# at the output pin OUTPUT, for pin swaps. Delays are the worst over rise
# and fall in this scene.
proc ecofix::query::arcs {inst_name output} {
    set out_pin [pin $inst_name/$output]
    set result {}
    set out_vertex [lindex [$out_pin vertices] 0]
    set iterator [$out_vertex in_edge_iterator]
    while {[$iterator has_next]} {
        set edge [$iterator next]
        set from [$edge from_pin]
        if {[$edge role] ne "combinational"} {
            continue
        }
        set delay 0.0
        foreach rise_fall {rise fall} {
            set delay [expr {max($delay, [get_property $edge delay_max_$rise_fall])}]
        }
        lappend result [dict create pin [get_full_name $from] port [$from port_name] \
            delay [round2 $delay] arrival [round2 [pin_arrival $from max]] \
            setup [round2 [get_property $from slack_max]]]
    }
    $iterator finish
    return $result
}

proc ecofix::query::pin_arrival {pin delay} {
    set worst {}
    foreach end_type {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $end_type $delay]
        if {$path eq "NULL" || $path eq ""} {
            continue
        }
        set arrival [ps [$path arrival]]
        if {$worst eq {} || $arrival > $worst} {
            set worst $arrival
        }
    }
    if {$worst eq {}} {
        return 0.0
    }
    return $worst
}

# Slack at pins

proc ecofix::query::pin_slacks {names} {
    set result {}
    foreach name $names {
        set pin [pin $name]
        lappend result [list $name [round2 [get_property $pin slack_max]] \
            [round2 [get_property $pin slack_min]]]
    }
    return $result
}

# Load pins of the fan-in cone of PINS, up to LEVELS cells back, whose hold
# slack is below MARGIN, as {PIN HOLD SETUP COUNT}. COUNT is the number of
# the given endpoints whose cone holds the pin.
proc ecofix::query::fanin {names levels margin} {
    set count [dict create]
    foreach name $names {
        set cone [sta::find_fanin_pins [list [pin $name]] 1 0 $levels 0 0 0]
        foreach other $cone {
            if {![$other is_load] || [$other is_top_level_port]} {
                continue
            }
            dict incr count [get_full_name $other]
        }
    }
    set result {}
    dict for {name shared} $count {
        set pin [pin $name]
        set hold [get_property $pin slack_min]
        if {$hold < $margin} {
            lappend result [list $name [round2 $hold] \
                [round2 [get_property $pin slack_max]] $shared]
        }
    }
    return [lsort -integer -decreasing -index 3 $result]
}

# Electrical limits

proc ecofix::query::check_table {arguments} {
    sta::redirect_string_begin
    set failed [catch {report_check_types {*}$arguments -no_line_splits} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "ecofix::query: report_check_types $arguments: $message"
    }
    set kind ""
    set rows {}
    set number {-?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}
    foreach line [split $text \n] {
        set line [string trim $line]
        switch -- $line {
            "max slew" { set kind slew; continue }
            "max capacitance" { set kind cap; continue }
        }
        if {$line eq "" || [string match Pin* $line] || [string match ---* $line]} {
            continue
        }
        if {$kind eq "" || ![regexp "^(\\S+)\\s+($number)\\s+($number)\\s+($number)(\\s+\\(VIOLATED\\))?\$" \
                $line -> name limit value slack]} {
            error "ecofix::query: unparsed check line: $line"
        }
        lappend rows [dict create kind $kind pin $name limit $limit value $value slack $slack]
    }
    return $rows
}

# Slew and capacitance violators. The fanout check of this OpenROAD build
# ends the process with a segmentation fault, so it is never called here.
proc ecofix::query::electrical {} {
    set result {}
    foreach row [check_table {-max_slew -max_capacitance -violators -max_count 100000}] {
        set net [[pin [dict get $row pin]] net]
        if {$net ne "NULL" && $net ne ""} {
            dict set row net [get_full_name $net]
        } else {
            dict set row net ""
        }
        lappend result $row
    }
    return $result
}

# Trial judgement

# Record the hold endpoints below MARGIN and every electrical violator,
# which judge compares against. Call it again after every kept edit.
proc ecofix::query::baseline {margin} {
    variable hold_before
    variable electrical_before
    variable hold_margin
    variable baselined
    variable clock_feeders
    set hold_margin $margin
    set ecofix::edits::change_log {}
    set baselined 1
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[get_property $clock sources]
    }
    set clock_feeders [dict create]
    if {$sources ne {}} {
        foreach pin [sta::find_fanin_pins $sources 1 0 0 0 1 1] {
            set net [$pin net]
            if {$net ne "NULL" && $net ne ""} {
                dict set clock_feeders [[sta::sta_to_db_net $net] getName] 1
            }
        }
    }
    set hold_before [dict create]
    foreach pair [hold_endpoints 1000000 $margin] {
        dict set hold_before {*}$pair
    }
    set electrical_before [dict create]
    foreach row [check_table {-max_slew -max_capacitance -violators -max_count 100000}] {
        dict set electrical_before "[dict get $row kind] [dict get $row pin]" [dict get $row slack]
    }
    return [list hold [dict size $hold_before] electrical [dict size $electrical_before]]
}

# Endpoints whose slack the edits since the baseline can have changed: the
# timing endpoints in the fanout of every changed net's drivers. Returns
# "all" before the first baseline, and when a changed net carries a clock
# or feeds a clock source, because clock latency moves the slack of every
# register that the clock reaches.
proc ecofix::query::changed_endpoints {} {
    variable baselined
    variable clock_feeders
    if {!$baselined} {
        return all
    }
    set block [ord::get_db_block]
    set drivers {}
    foreach name [lsort -unique $ecofix::edits::change_log] {
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
            continue
        }
        if {[ecofix::edits::is_clock_net $db_net] || [dict exists $clock_feeders $name]} {
            return all
        }
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} {
            return all
        }
        lappend drivers {*}[net_pins $net is_driver]
    }
    if {$drivers eq {}} {
        return {}
    }
    return [sta::find_fanout_pins $drivers 1 1 0 0 1 1]
}

# Judge the open trial in this scene. NETS are the nets whose slew or load
# the edit can change, PINS the pins whose slack the caller wants. A hold
# endpoint fails the trial when it falls below the margin from above it, or
# loses slack while below it. An electrical violator that was not one at
# the baseline fails it too.
proc ecofix::query::judge {nets pins} {
    variable hold_before
    variable electrical_before
    variable hold_margin
    variable tolerance_ps

    set result [dict create setup_wns [round2 [worst_slack -max]] \
        setup_tns [round2 [total_negative_slack -max]] hold_wns [round2 [worst_slack -min]] \
        hold_tns [round2 [total_negative_slack -min]] hold_worse {} electrical_new {}]

    set region [changed_endpoints]
    if {$region eq "all"} {
        set pairs [hold_endpoints 1000000 $hold_margin]
    } elseif {$region eq {}} {
        set pairs {}
    } else {
        set pairs [endpoints min 1000000 $hold_margin $region]
    }
    foreach pair $pairs {
        lassign $pair name slack
        if {![dict exists $hold_before $name]} {
            dict lappend result hold_worse [list $name above $slack]
        } elseif {$slack < [dict get $hold_before $name] - $tolerance_ps} {
            dict lappend result hold_worse [list $name [dict get $hold_before $name] $slack]
        }
    }

    foreach net_name $nets {
        set net [sta::find_net $net_name]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        foreach row [check_table [list -max_slew -max_capacitance -violators -net $net -max_count 1000]] {
            set key "[dict get $row kind] [dict get $row pin]"
            if {![dict exists $electrical_before $key]} {
                dict lappend result electrical_new [list {*}$key [dict get $row slack]]
            }
        }
    }

    dict set result slacks [pin_slacks $pins]
    return $result
}
