#!/usr/bin/env tclsh
# noise_ps measurement

set self [file normalize [info script]]
set root [file dirname [file dirname $self]]

# Path job, run in sta for one scene: the nets of the worst path to each
# listed endpoint check
if {[info exists ::env(NOISE_PS_JOB)] && $::env(NOISE_PS_JOB) eq "paths"} {
    set ::judge_load_only 1
    source [file join $root lib judge scene.tcl]
    set channel [open $::env(NOISE_PS_SETUP)]
    set setup [read $channel]
    close $channel
    if {[catch {
        judge::load $setup

        # Index the endpoints under the names that the judge writes
        set pins [dict create]
        foreach pin [sta::endpoints] {
            dict set pins [get_full_name $pin] $pin
        }

        set channel [open $::env(NOISE_PS_ENDPOINTS)]
        set wanted [split [string trim [read $channel]] \n]
        close $channel
        set output [open $::env(NOISE_PS_OUT) w]
        set traced 0
        foreach line $wanted {
            lassign [split $line \t] check name
            if {![dict exists $pins $name]} {
                error "$name is not an endpoint of this scene"
            }

            # Keep the worst of the path groups' paths
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set worst ""
            foreach end [find_timing_paths -to [dict get $pins $name] -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                    set worst $end
                }
            }
            if {$worst eq ""} {
                error "no $check path ends at $name"
            }

            # Name a port's net by the port, since the timer gives a
            # top-level port no net
            set items [dict create]
            foreach point [get_property $worst points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    dict set items [list port [get_full_name $pin]] 1
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne "" && $net ne "NULL"} {
                    dict set items [list net [get_full_name $net]] 1
                }
            }
            foreach item [dict keys $items] {
                puts $output [join [list $check $name {*}$item] \t]
            }
            incr traced
        }
        close $output
        puts "noise_ps: $traced endpoint checks traced"
    } message]} {
        puts "noise_ps: error: $message"
        exit 1
    }
    exit 0
}

# Net job, run in openroad on the start: the database names of the path
# nets, the signal nets with a wire shape within the halo of a failing-path
# net's shape on the same layer, the nets that the ECO route may not take,
# and the nets of the pins that miss an electrical limit
if {[info exists ::env(NOISE_PS_JOB)] && $::env(NOISE_PS_JOB) eq "nets"} {
    namespace eval ::ecofix { variable no_main 1 }
    source [file join $root lib ecofix main.tcl]

    # Find a net, instance or port under the name that sta printed, with or
    # without the backslashes that the database keeps before brackets
    proc find_named {block command name} {
        set plain [string map {\\ {}} $name]
        set escaped [string map {[ \\[ ] \\]} $plain]
        regsub {\\\[([0-9]+)\\\]$} $escaped {[\1]} bus
        foreach candidate [list $name $plain $escaped $bus] {
            set object [$block $command $candidate]
            if {$object ne "NULL"} {
                return $object
            }
        }
        return NULL
    }

    # Find the database net of a pin that sta printed, INSTANCE/PIN or a port
    proc pin_net {block name} {
        set slash [string last / $name]
        set instance NULL
        if {$slash > 0} {
            set instance [find_named $block findInst [string range $name 0 [expr {$slash - 1}]]]
        }
        if {$instance ne "NULL"} {
            set term [$instance findITerm [string range $name [expr {$slash + 1}] end]]
            if {$term eq "NULL"} {
                error "instance [$instance getName] has no pin [string range $name [expr {$slash + 1}] end]"
            }
        } else {
            set term [find_named $block findBTerm $name]
            if {$term eq "NULL"} {
                error "the timer's pin $name is neither an instance pin nor a port in the database"
            }
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            error "the timer's pin $name has no net in the database"
        }
        return $net
    }

    # Find the database net of a timer's net or port
    proc timer_net {block kind name} {
        if {$kind eq "port"} {
            set port [find_named $block findBTerm $name]
            set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        } else {
            set net [find_named $block findNet $name]
        }
        if {$net eq "NULL"} {
            error "the timer's $kind $name has no net in the database"
        }
        return $net
    }

    # List the shapes of a net's wire as {layer x0 y0 x1 y1}, a via on both
    # of its routing layers
    proc wire_shapes {net} {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return {}
        }
        set shapes {}
        set iterator [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set item [odb::new_dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $item]} {
                set shape [$item cget -shape]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                foreach layer $layers {
                    lappend shapes [list $layer {*}$box]
                }
            }
        }
        odb::delete_dbWirePathShape $item
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathItr $iterator
        return $shapes
    }

    if {[catch {
        read_db $::env(NOISE_PS_DB)
        set block [ord::get_db_block]
        set halo [expr {round($::env(NOISE_PS_HALO_UM) * [$block getDbUnitsPerMicron])}]
        set bin [expr {10 * [$block getDbUnitsPerMicron]}]

        # Read the failing-path nets
        set failing [dict create]
        set channel [open $::env(NOISE_PS_NETS)]
        foreach line [split [string trim [read $channel]] \n] {
            lassign [split $line \t] kind name
            set net [timer_net $block $kind $name]
            dict set failing [$net getName] $net
        }
        close $channel

        # Write the window's paths under database names
        set window [dict create]
        set rows [dict create]
        set channel [open $::env(NOISE_PS_WINDOW)]
        foreach line [split [string trim [read $channel]] \n] {
            lassign [split $line \t] scene check pin kind name
            set net [timer_net $block $kind $name]
            dict set rows [join [list $scene $check $pin [$net getName]] \t] 1
            if {![dict exists $failing [$net getName]]} {
                dict set window [$net getName] $net
            }
        }
        close $channel
        set channel [open $::env(NOISE_PS_PATHS) w]
        foreach row [dict keys $rows] {
            puts $channel $row
        }
        close $channel

        # Write the nets of the pins that miss a limit at the start
        set electrical [dict create]
        set channel [open $::env(NOISE_PS_VIOLATORS)]
        foreach line [split [string trim [read $channel]] \n] {
            if {$line eq ""} {
                continue
            }
            set fields [split $line \t]
            if {[llength $fields] != 3} {
                error "cannot read this line of $::env(NOISE_PS_VIOLATORS): $line"
            }
            dict set electrical [[pin_net $block [lindex $fields 2]] getName] 1
        }
        close $channel
        set channel [open $::env(NOISE_PS_ELECTRICAL) w]
        foreach name [lsort [dict keys $electrical]] {
            puts $channel $name
        }
        close $channel

        # Index their shapes, grown by the halo, in bins of 10 um
        set index [dict create]
        dict for {name net} $failing {
            foreach shape [wire_shapes $net] {
                lassign $shape layer x0 y0 x1 y1
                set box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
                    [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
                lassign $box x0 y0 x1 y1
                for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
                    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                        dict lappend index $layer,$i,$j $box
                    }
                }
            }
        }

        # Test every other routed signal net against the index
        set neighbours {}
        foreach net [$block getNets] {
            if {[dict exists $failing [$net getName]] || [dict exists $window [$net getName]]
                    || ![ecofix::route::is_signal $net]} {
                continue
            }
            set near 0
            foreach shape [wire_shapes $net] {
                lassign $shape layer x0 y0 x1 y1
                for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && !$near} {incr i} {
                    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin && !$near} {incr j} {
                        if {![dict exists $index $layer,$i,$j]} {
                            continue
                        }
                        foreach box [dict get $index $layer,$i,$j] {
                            lassign $box a0 b0 a1 b1
                            if {$x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1} {
                                set near 1
                                break
                            }
                        }
                    }
                }
                if {$near} {
                    break
                }
            }
            if {$near} {
                lappend neighbours $net
            }
        }

        # Drop the nets that the ECO route refuses or cannot route
        set channel [open $::env(NOISE_PS_OUT) w]
        set kept 0
        foreach {kind nets} [list failing [dict values $failing] window [dict values $window] \
                neighbour $neighbours] {
            foreach net $nets {
                set why [ecofix::route::guarded $net]
                if {![ecofix::route::is_signal $net]} {
                    set why supply
                } elseif {$why eq "" && [$net getWire] eq "NULL"} {
                    set why unrouted
                } elseif {$why eq "" && [ecofix::route::terms $net] < 2} {
                    set why single_pin
                }
                if {$why eq ""} {
                    puts $channel [list $kind [$net getName]]
                    incr kept
                } else {
                    puts $channel [list dropped $why [$net getName]]
                }
            }
        }
        close $channel
        puts "noise_ps: [dict size $failing] failing-path nets, [dict size $window] other window-path nets,\
            [llength $neighbours] neighbours, $kept to route, [dict size $electrical] with an electrical violation"
    } message]} {
        puts "noise_ps: error: $message"
        exit 1
    }
    exit 0
}

set usage "usage: noise_ps.tcl -run RUNFILE -out DIR \[-jobs N\] \[-halo_um UM\] \[-window_ps PS\]
       noise_ps.tcl -start TABLE -noise TABLE -paths TABLE -rerouted NETS -out DIR \[-electrical NETS\]
           \[-hold_margin_ps PS\] \[-window_ps PS\]"
set started [clock seconds]
set floor_ps 7.0

# Slack error after a route, which the window must cover beside twice the
# figure, and the most passes of a full measure
set slack_error_ps 0.2
set most_passes 4

proc say {message} {
    puts "noise_ps: $message"
    flush stdout
}

proc fail {message} {
    puts stderr "noise_ps: error: $message"
    exit 1
}

# Run one tool with its output in LOG, and stop with the log's end if it fails
proc run {step log args} {
    if {![attempt $step $log {*}$args]} {
        fail "$step failed"
    }
}

# Run one tool with its output in LOG, and show the log's end and return 0
# if it fails
proc attempt {step log args} {
    say "$step, log $log"
    set begin [clock seconds]
    if {[catch {exec {*}$args >& $log} message]} {
        set channel [open $log]
        set lines [split [string trimright [read $channel]] \n]
        close $channel
        foreach line [lrange $lines end-15 end] {
            puts stderr "  $line"
        }
        puts stderr "noise_ps: $step failed: [lindex [split $message \n] 0]"
        return 0
    }
    say "$step done in [expr {[clock seconds] - $begin}] s"
    return 1
}

# Read an endpoint table into a dict of scene, check and pin to slack
proc endpoint_slacks {path} {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
    set slacks [dict create]
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        lassign $fields scene check pin slack
        if {[llength $fields] != 4 || $check ni {setup hold}
                || !($slack eq "inf" || [string is double -strict $slack])} {
            fail "cannot read line $number of $path: $line"
        }
        if {[dict exists $slacks [list $scene $check $pin]]} {
            fail "line $number of $path repeats $scene $check $pin"
        }
        dict set slacks [list $scene $check $pin] $slack
    }
    close $channel
    if {$number == 0} {
        fail "$path is empty"
    }
    return $slacks
}

# Whether a check's start slack lies inside the window
proc in_window {check slack hold_margin_ps window_ps} {
    set bar [expr {$check eq "setup" ? 0.0 : $hold_margin_ps}]
    return [expr {round($slack * 1000) < round(($bar + $window_ps) * 1000)}]
}

# Twice a figure plus the slack error, in thousandths of a ps
proc needed_window {noise_ps} {
    global slack_error_ps
    return [expr {2 * round($noise_ps * 1000) + round($slack_error_ps * 1000)}]
}

# Read a path table into a dict of scene, check and pin to net names
proc path_nets {path} {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
    set nets [dict create]
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        lassign $fields scene check pin net
        if {[llength $fields] != 4 || $check ni {setup hold} || $net eq ""} {
            fail "cannot read line $number of $path: $line"
        }
        dict lappend nets [list $scene $check $pin] $net
    }
    close $channel
    return $nets
}

# Read a list of net names, one a line
proc net_names {path} {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
    set names [dict create]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $channel
    return $names
}

# Read the pins of a report_check_types -violators report as the judge
# writes it. Every line must be a title, a header, a rule or a row.
proc limit_violators {path} {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
    set pins {}
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+(\s+[-\d.]+)?\s+\(VIOLATED\)\s*$} $line -> pin]} {
            lappend pins $pin
        } elseif {![regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s+Limit\s+\S+\s+Slack$|^-+$} $line]} {
            fail "cannot read line $number of $path: $line"
        }
    }
    close $channel
    return $pins
}

# Select the endpoint checks that set the two figures and measure them.
# Slacks and moves are compared in thousandths of a ps, as the judge writes
# them. ELECTRICAL_LIST is empty when no net has an electrical violation.
proc measure {start_table noise_table paths_table rerouted_list electrical_list hold_margin_ps window_ps passes} {
    global floor_ps
    set before [endpoint_slacks $start_table]
    set after [endpoint_slacks $noise_table]
    set paths [path_nets $paths_table]
    set rerouted [net_names $rerouted_list]
    set electrical [expr {$electrical_list eq "" ? [dict create] : [net_names $electrical_list]}]
    say "start $start_table, [dict size $before] endpoint checks; noise route $noise_table;\
        [dict size $paths] traced paths; [dict size $rerouted] rerouted nets;\
        [dict size $electrical] nets with an electrical violation"

    # Check that both tables and the paths name the same endpoint checks
    if {[dict size $before] != [dict size $after]} {
        fail "the start has [dict size $before] endpoint checks and the noise route [dict size $after]"
    }
    foreach key [dict keys $paths] {
        if {![dict exists $before $key]} {
            fail "$paths_table names [join $key { }], which the start's table does not have"
        }
    }

    set compared 0
    set inside 0
    set counted 0
    set left_out 0
    set left_electrical 0
    set worst [dict create setup {} hold {}]
    dict for {key slack} $before {
        if {![dict exists $after $key]} {
            fail "the noise route has no slack for [join $key { }]"
        }
        set other [dict get $after $key]
        if {$slack eq "inf" || $other eq "inf"} {
            if {$slack ne $other} {
                fail "[join $key { }] is timed in only one of the start and the noise route"
            }
            continue
        }
        incr compared

        # Keep the checks inside the window
        set check [lindex $key 1]
        if {![in_window $check $slack $hold_margin_ps $window_ps]} {
            continue
        }
        incr inside
        if {![dict exists $paths $key]} {
            fail "[join $key { }] is inside the window but $paths_table gives no path for it"
        }

        # Leave out a check whose path the noise route did not touch, or
        # whose path the first round's electrical pass will edit
        set touched 0
        set violated 0
        foreach net [dict get $paths $key] {
            if {[dict exists $rerouted $net]} {
                set touched 1
            }
            if {[dict exists $electrical $net]} {
                set violated 1
            }
        }
        if {!$touched || $violated} {
            incr left_out
            if {$touched} {
                incr left_electrical
            }
            continue
        }
        incr counted

        set move [expr {abs(round($other * 1000) - round($slack * 1000))}]
        set best [dict get $worst $check]
        if {$best eq {} || $move > [lindex $best 0]} {
            dict set worst $check [list $move {*}$key $slack $other]
        }
    }
    if {$compared == 0} {
        fail "no endpoint check is timed in both the start and the noise route"
    }
    if {$inside == 0} {
        fail "no endpoint check of the start is inside the window"
    }
    say "window: slack below the bar plus $window_ps ps (hold bar $hold_margin_ps ps),\
        $inside of $compared endpoint checks inside, $counted counted, $left_out left out,\
        $left_electrical of them for an electrical violation alone"
    if {$counted == 0} {
        fail "none of the $inside endpoint checks inside the window has a rerouted net on its path\
            and no net with an electrical violation"
    }

    # Round each kind's move up to 0.1 ps and apply the floor. A kind with
    # no counted check takes the floor.
    set figures [dict create]
    foreach check {setup hold} {
        set best [dict get $worst $check]
        if {$best eq {}} {
            set best {0 none none none none none}
            say "$check: no counted check"
        }
        lassign $best move scene kind pin start_slack noise_slack
        set rounded [expr {(($move + 99) / 100) / 10.0}]
        set figure [format %.1f [expr {max($rounded, $floor_ps)}]]
        set set_by [expr {$rounded < $floor_ps ? "floor" : "move"}]
        set move_ps [format %.3f [expr {$move / 1000.0}]]
        if {$kind ne "none"} {
            say "$check: worst move $move_ps ps at $pin in $scene\
                ($start_slack ps at the start, $noise_slack ps after the noise route)"
        }
        dict set figures $check [list $figure $set_by $move_ps $scene $kind $pin $start_slack $noise_slack]
    }
    lassign [dict get $figures setup] noise_ps set_by worst_move_ps worst_scene worst_check worst_pin \
        worst_start worst_noise
    lassign [dict get $figures hold] hold_noise_ps hold_set_by hold_move_ps hold_scene - hold_pin \
        hold_start hold_noise
    say "noise_ps $noise_ps ps set by the $set_by, hold_noise_ps $hold_noise_ps ps set by the $hold_set_by\
        (floor $floor_ps ps)"

    set fits [expr {[needed_window [expr {max($noise_ps, $hold_noise_ps)}]] <= round($window_ps * 1000)}]
    return [list \
        noise_ps $noise_ps \
        hold_noise_ps $hold_noise_ps \
        floor_ps [format %.1f $floor_ps] \
        set_by $set_by \
        hold_set_by $hold_set_by \
        window_ps [format %.1f $window_ps] \
        fits $fits \
        passes $passes \
        hold_margin_ps $hold_margin_ps \
        window_endpoints $inside \
        counted_endpoints $counted \
        left_out_endpoints $left_out \
        electrical_endpoints $left_electrical \
        endpoints_compared $compared \
        worst_move_ps $worst_move_ps \
        worst_scene $worst_scene \
        worst_check $worst_check \
        worst_endpoint $worst_pin \
        worst_start_ps $worst_start \
        worst_noise_ps $worst_noise \
        hold_worst_move_ps $hold_move_ps \
        hold_worst_scene $hold_scene \
        hold_worst_endpoint $hold_pin \
        hold_worst_start_ps $hold_start \
        hold_worst_noise_ps $hold_noise \
        electrical_nets [dict size $electrical]]
}

# Write the result, one name and value a line
proc write_result {path fields} {
    set channel [open $path w]
    foreach {name value} $fields {
        puts $channel "$name $value"
    }
    close $channel
    say "wrote $path"
}

# Read the arguments
if {[llength $argv] % 2 != 0} {
    fail $usage
}
set options [dict create]
foreach {name value} $argv {
    if {$name ni {-run -out -jobs -halo_um -start -noise -paths -rerouted -electrical -hold_margin_ps
            -window_ps}
            || [dict exists $options $name]} {
        fail $usage
    }
    dict set options $name $value
}
if {![dict exists $options -out]} {
    fail $usage
}
set out [file normalize [dict get $options -out]]

# Check the first window, which must be a positive, finite number of ps
set window_ps 20
if {[dict exists $options -window_ps]} {
    set window_ps [dict get $options -window_ps]
    if {![string is double -strict $window_ps]
            || [catch {expr {$window_ps > 0 && $window_ps * 0 == 0}} positive] || !$positive} {
        fail "-window_ps $window_ps is not a positive number of ps"
    }
}

# Measure from given tables alone
set table_options {-start -noise -paths -rerouted}
if {![dict exists $options -run]} {
    foreach name $table_options {
        if {![dict exists $options $name]} {
            fail $usage
        }
    }
    foreach name {-jobs -halo_um} {
        if {[dict exists $options $name]} {
            fail $usage
        }
    }
    set hold_margin_ps 0
    if {[dict exists $options -hold_margin_ps]} {
        set hold_margin_ps [dict get $options -hold_margin_ps]
        if {![string is double -strict $hold_margin_ps]} {
            fail $usage
        }
    }
    set electrical_list ""
    if {[dict exists $options -electrical]} {
        set electrical_list [file normalize [dict get $options -electrical]]
    }
    set result [measure {*}[lmap name $table_options {file normalize [dict get $options $name]}] \
        $electrical_list $hold_margin_ps $window_ps 1]

    # Warn of figures that the window does not cover, since only a full
    # measure can route again at a wider window
    if {![dict get $result fits]} {
        set larger [expr {max([dict get $result noise_ps], [dict get $result hold_noise_ps])}]
        say "warning: twice the larger figure ([format %.1f $larger] ps) plus $slack_error_ps ps is\
            [format %.1f [expr {[needed_window $larger] / 1000.0}]] ps,\
            more than the window of $window_ps ps, so fits is 0"
    }
    file mkdir $out
    write_result [file join $out noise_ps.txt] $result
    exit 0
}

foreach name [list {*}$table_options -electrical -hold_margin_ps] {
    if {[dict exists $options $name]} {
        fail $usage
    }
}
set options [dict merge {-jobs 4 -halo_um 1} $options]
set jobs [dict get $options -jobs]
set halo_um [dict get $options -halo_um]
if {![string is integer -strict $jobs] || $jobs < 1 || ![string is double -strict $halo_um] || $halo_um < 0} {
    fail $usage
}
set runfile [file normalize [dict get $options -run]]

# Check the tools
foreach tool {openroad sta} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on PATH"
    }
}

# Read the run file as ecofix does
namespace eval ecofix {}
proc ecofix::fail {message} {
    error $message
}
source [file join $root lib ecofix runfile.tcl]
if {[catch {ecofix::runfile::read $runfile} config]} {
    fail "run file: $config"
}
set slow_scenes {}
set scenes {}
dict for {mode values} [dict get $config modes] {
    dict for {corner corner_values} [dict get $config corners] {
        lappend scenes $mode/$corner
        if {[dict get $corner_values role] eq "slow"} {
            lappend slow_scenes $mode/$corner
        }
    }
}
set hold_all [expr {[dict get $config options hold_all_wires] == 1}]
set hold_margin_ps [dict get $config options hold_margin_ps]
say "run file $runfile, scenes [join $scenes {, }], halo $halo_um um, hold margin $hold_margin_ps ps,\
    first window $window_ps ps"

# Copy the start. Every pass routes from this copy, which no step writes.
file delete -force $out
file mkdir $out
set start [file join $out start.odb]
file copy [dict get $config design db] $start
say "copied the start [dict get $config design db] to $start"

# Judge a database with the run file's extraction into FOLDER, writing every
# endpoint's slack
proc judge {folder label db} {
    global root runfile jobs
    set ::env(JUDGE_RUN) $runfile
    set ::env(JUDGE_DB) $db
    set ::env(JUDGE_OUT) $folder
    set ::env(JUDGE_SPEF_DIR) ""
    run "extraction of the $label" $folder.prepare.log \
        openroad -no_init -no_splash -exit [file join $root scripts judge_prepare.tcl]
    run "timing of the $label" $folder.log \
        [file join $root bin ecofix-judge] [file join $folder judge.cfg] -out $folder -jobs $jobs \
        -endpoints [file join $folder endpoints.tsv]
    return $folder
}

set start_judge [judge [file join $out judge_start] start $start]

# Read the judge's configuration of the start, one line a command
set judge_config [dict create]
set channel [open [file join $start_judge judge.cfg]]
foreach line [split [string trim [read $channel]] \n] {
    if {[catch {llength $line}] || [llength $line] % 2 != 0 || [llength $line] < 2} {
        fail "cannot read this line of [file join $start_judge judge.cfg]: $line"
    }
    dict set judge_config [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $channel
foreach command {netlist corner mode} {
    if {![dict exists $judge_config $command]} {
        fail "[file join $start_judge judge.cfg] has no $command line"
    }
}
lassign [dict get $judge_config netlist] netlist netlist_options
set start_slacks [endpoint_slacks [file join $start_judge endpoints.tsv]]

# List the pins that miss a slew, capacitance or fanout limit in any scene
# of the start. Each report must hold as many rows as the judge counted.
set violators_file [file join $out electrical_pins.tsv]
set channel [open $violators_file w]
set violator_count 0
foreach scene $scenes {
    set folder [file join $start_judge [string map {/ _} $scene]]
    set result_file [file join $folder result.tcl]
    if {![file isfile $result_file]} {
        fail "$result_file does not exist"
    }
    set result_channel [open $result_file]
    set figures [read $result_channel]
    close $result_channel
    foreach kind {slew cap fanout} {
        set report [file join $folder $kind.rpt]
        set pins [limit_violators $report]
        if {[catch {dict get $figures ${kind}_violations} judged]} {
            fail "$result_file has no ${kind}_violations"
        }
        if {[llength $pins] != $judged} {
            fail "$report lists [llength $pins] pins, but the judge counted $judged"
        }
        foreach pin $pins {
            puts $channel [join [list $scene $kind $pin] \t]
        }
        incr violator_count [llength $pins]
    }
}
close $channel
say "$violator_count slew, capacitance and fanout misses at the start, listed in $violators_file"

# Measure pass by pass until the figure fits its pass's window
for {set pass 1} {1} {incr pass} {
    set pass_dir [file join $out pass$pass]
    file mkdir $pass_dir
    say "pass $pass in $pass_dir, window $window_ps ps above each check's bar"

    # List the start's endpoint checks inside the window, scene by scene
    set window [dict create]
    set failing_endpoints 0
    dict for {key slack} $start_slacks {
        lassign $key scene check pin
        if {$slack eq "inf"} {
            continue
        }
        if {[in_window $check $slack $hold_margin_ps $window_ps]} {
            dict lappend window $scene [list $check $pin]
            if {$check eq "setup" && $scene in $slow_scenes && $slack < 0} {
                incr failing_endpoints
            }
        }
    }
    if {[dict size $window] == 0} {
        fail "no endpoint check of the start is inside the window, so there is no net to route"
    }

    # Trace the worst path of every check inside the window in its own scene.
    # The nets of the slow scenes' failing setup paths are kept apart, since
    # their neighbours are routed as well.
    set window_rows [file join $pass_dir window_paths_timer.tsv]
    set failing_items [dict create]
    set rows [open $window_rows w]
    foreach scene $scenes {
        if {![dict exists $window $scene]} {
            continue
        }
        lassign [split $scene /] mode corner
        set corner_values [dict get $judge_config corner $corner]
        set mode_values [dict get $judge_config mode $mode]
        set setup [dict create scene $scene top [dict get $netlist_options -top] netlist $netlist \
            liberty [dict get $corner_values -liberty] spef [dict get $corner_values -spef] \
            sdc [dict get $mode_values -sdc] vars [dict get $mode_values -vars] \
            folder $pass_dir output ""]
        set name [string map {/ _} $scene]
        set setup_file [file join $pass_dir paths_$name.setup]
        set channel [open $setup_file w]
        puts $channel $setup
        close $channel
        set endpoints_file [file join $pass_dir paths_$name.endpoints]
        set channel [open $endpoints_file w]
        foreach check_pin [dict get $window $scene] {
            puts $channel [join $check_pin \t]
        }
        close $channel
        set ::env(NOISE_PS_JOB) paths
        set ::env(NOISE_PS_SETUP) $setup_file
        set ::env(NOISE_PS_ENDPOINTS) $endpoints_file
        set ::env(NOISE_PS_OUT) [file join $pass_dir paths_$name.tsv]
        run "paths of $scene" [file join $pass_dir paths_$name.log] sta -no_init -no_splash -exit $self

        set traced [dict create]
        set channel [open [file join $pass_dir paths_$name.tsv]]
        foreach line [split [string trim [read $channel]] \n] {
            set fields [split $line \t]
            lassign $fields check pin kind net
            if {[llength $fields] != 4 || $kind ni {net port}} {
                fail "cannot read this line of paths_$name.tsv: $line"
            }
            dict set traced [list $check $pin] 1
            puts $rows [join [list $scene {*}$fields] \t]
            if {$check eq "setup" && $scene in $slow_scenes
                    && [dict get $start_slacks [list $scene $check $pin]] < 0} {
                dict set failing_items [list $kind $net] 1
            }
        }
        close $channel
        if {[dict size $traced] != [llength [dict get $window $scene]]} {
            fail "paths_$name.tsv traces [dict size $traced] of the scene's\
                [llength [dict get $window $scene]] endpoint checks inside the window"
        }
        say "$scene: [dict size $traced] endpoint checks inside the window"
    }
    close $rows
    unset ::env(NOISE_PS_JOB)
    say "$failing_endpoints failing setup endpoints at the slow corner,\
        [dict size $failing_items] nets and ports on their paths"

    # Add the neighbours and drop what the ECO route must not take
    set nets_file [file join $pass_dir failing_nets.txt]
    set channel [open $nets_file w]
    foreach item [lsort [dict keys $failing_items]] {
        puts $channel [join $item \t]
    }
    close $channel
    set window_paths [file join $pass_dir window_paths.tsv]
    set ::env(NOISE_PS_JOB) nets
    set ::env(NOISE_PS_DB) $start
    set ::env(NOISE_PS_NETS) $nets_file
    set ::env(NOISE_PS_WINDOW) $window_rows
    set ::env(NOISE_PS_PATHS) $window_paths
    set ::env(NOISE_PS_HALO_UM) $halo_um
    set ::env(NOISE_PS_OUT) [file join $pass_dir route_nets.txt]
    set ::env(NOISE_PS_VIOLATORS) $violators_file
    set electrical_list [file join $pass_dir electrical_nets.txt]
    set ::env(NOISE_PS_ELECTRICAL) $electrical_list
    run "window-path nets and neighbours of [dict size $failing_items] failing-path nets" \
        [file join $pass_dir nets.log] openroad -no_init -no_splash -exit $self
    unset ::env(NOISE_PS_JOB)
    set route_nets {}
    set counts [dict create failing 0 window 0 neighbour 0]
    set dropped [dict create]
    set channel [open [file join $pass_dir route_nets.txt]]
    foreach line [split [string trim [read $channel]] \n] {
        switch -- [lindex $line 0] {
            failing - window - neighbour {
                lappend route_nets [lindex $line 1]
                dict incr counts [lindex $line 0]
            }
            dropped { dict incr dropped [lindex $line 1] }
            default { fail "cannot read this line of route_nets.txt: $line" }
        }
    }
    close $channel
    set route_nets [lsort -unique $route_nets]
    if {$route_nets eq {}} {
        fail "no net of a window path or neighbour may be rerouted"
    }
    set rerouted_list [file join $pass_dir rerouted_nets.txt]
    set channel [open $rerouted_list w]
    puts $channel [join $route_nets \n]
    close $channel
    say "routing [llength $route_nets] nets: [dict get $counts failing] on failing paths,\
        [dict get $counts window] more on window paths, [dict get $counts neighbour] neighbours;\
        left out: [expr {$dropped eq {} ? "none" : $dropped}]"

    # Route them on the start with no netlist change, held first when the run
    # file holds every wire. A held route that does not finish is routed again
    # guarded, as ecofix's own rounds fall back. A route line without -hold
    # replays guarded.
    set noise_db [file join $pass_dir noise noise.odb]
    set holds [expr {$hold_all ? {all guarded} : {guarded}}]
    set held_attempt none
    foreach hold $holds {
        set changes [file join $pass_dir noise_changes_$hold.tcl]
        set route_line [list eco::route -round 1 -nets $route_nets]
        if {$hold eq "all"} {
            lappend route_line -hold all
        }
        set channel [open $changes w]
        puts $channel "# Noise route of the start's window-path nets and the neighbours of its failing paths"
        puts $channel [list eco::round 1]
        puts $channel $route_line
        close $channel

        file delete -force [file dirname $noise_db]
        file mkdir [file dirname $noise_db]
        if {[attempt "noise route, $hold hold" [file join $pass_dir noise_$hold.log] \
                [file join $root bin ecofix] noise -db $start -changes $changes -out $noise_db -run $runfile]} {
            break
        }
        if {$hold eq "guarded"} {
            fail "the noise route failed"
        }
        set held_attempt failed
        say "the held noise route did not finish, so the same nets are routed guarded"
    }
    if {![file isfile $noise_db]} {
        fail "the noise route wrote no $noise_db"
    }
    set channel [open [file rootname $noise_db].markers]
    set markers [string trim [read $channel]]
    close $channel
    if {![string is integer -strict $markers]} {
        fail "cannot read the marker count in [file rootname $noise_db].markers"
    }

    set noise_judge [judge [file join $pass_dir judge_noise] "noise route" $noise_db]

    # Keep the start's table beside the pass's other inputs
    file mkdir [file join $pass_dir judge_start]
    set start_table [file join $pass_dir judge_start endpoints.tsv]
    file copy [file join $start_judge endpoints.tsv] $start_table

    # Measure over the window and write the pass's result
    set result [measure $start_table [file join $noise_judge endpoints.tsv] \
        $window_paths $rerouted_list $electrical_list $hold_margin_ps $window_ps $pass]
    set seconds [expr {[clock seconds] - $started}]
    lappend result \
        nets [llength $route_nets] \
        failing_path_nets [dict get $counts failing] \
        window_path_nets [dict get $counts window] \
        neighbour_nets [dict get $counts neighbour] \
        failing_endpoints $failing_endpoints \
        router_markers $markers \
        hold $hold \
        held_attempt $held_attempt \
        seconds $seconds
    write_result [file join $pass_dir noise_ps.txt] $result
    if {[dict get $result fits]} {
        break
    }

    # Widen the window to twice the larger figure plus the slack error, in
    # whole ps
    set measured "noise_ps [dict get $result noise_ps] ps and hold_noise_ps [dict get $result hold_noise_ps] ps"
    set needed [needed_window [expr {max([dict get $result noise_ps], [dict get $result hold_noise_ps])}]]
    set needed_ps [format %.1f [expr {$needed / 1000.0}]]
    if {$pass == $most_passes} {
        fail "pass $pass: $measured need a window of $needed_ps ps,\
            more than its own of $window_ps ps, after $most_passes passes"
    }
    say "pass $pass: $measured need a window of $needed_ps ps,\
        more than $window_ps ps, so pass [expr {$pass + 1}] measures at [expr {($needed + 999) / 1000}] ps"
    set window_ps [expr {($needed + 999) / 1000}]
}

file copy [file join $pass_dir noise_ps.txt] [file join $out noise_ps.txt]
say "copied pass $pass's result to [file join $out noise_ps.txt]"
say "noise_ps [dict get $result noise_ps] ps and hold_noise_ps [dict get $result hold_noise_ps] ps\
    at a window of [dict get $result window_ps] ps after $pass\
    [expr {$pass == 1 ? "pass" : "passes"}], [llength $route_nets] nets routed in the last, $seconds s"
