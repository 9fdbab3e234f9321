# Held-route runs on basic

set report_columns {attempt status iterations ended router checked unrouted released seconds}
set attempt_names {held release guarded}
set stall_iterations 16
set last_iteration 64

# Run one routed round on a copy of basic, on a given start database if one is named
proc run_basic {name options {start ""}} {
  if {[info exists ::broken($name)]} {
    error $::broken($name)
  }
  if {[info exists ::runs($name)]} {
    return $::runs($name)
  }
  set runfile [make_run $name basic [concat {rounds 1} $options]]
  set config [read_runfile $runfile]
  if {$start ne ""} {
    file copy -force $start [dict get $config design db]
  }
  set result [ecofix run $runfile]
  set dir [file dirname $runfile]/eco

  # Remember a failed run, so that later tests fail on it without running it again
  set missing [missing_outputs $dir]
  if {[dict get $result status] ni {0 1}} {
    set ::broken($name) "ecofix run exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  } elseif {[llength $missing] > 0} {
    set ::broken($name) "the run left no $missing"
  }
  if {[info exists ::broken($name)]} {
    error $::broken($name)
  }
  set ::runs($name) [dict create config $config runfile $runfile dir $dir result $result]
  return $::runs($name)
}

proc held_run {} {
  return [run_basic held {}]
}

proc start_db {run} {
  return [dict get $run config design db]
}

# Read the shapes of every net once for each database, in a fresh process
proc wires {db} {
  if {![file exists $db]} {
    error "no database at $db"
  }
  if {![info exists ::wires($db)]} {
    set ::wires($db) [dict get [helper wire_shapes.tcl [dict create db $db]] nets]
  }
  return $::wires($db)
}

proc route_lines {path} {
  set lines {}
  foreach change [parse_changes $path] {
    lassign $change command arguments
    if {$command eq "eco::route"} {
      lappend lines $arguments
    }
  }
  if {[llength $lines] == 0} {
    error "$path has no eco::route line"
  }
  return $lines
}

proc route_of_round {path round} {
  foreach arguments [route_lines $path] {
    if {[dict get $arguments -round] == $round} {
      return $arguments
    }
  }
  error "$path has no eco::route for round $round"
}

# List the nets that any round of a change list destroyed and routed again
proc rerouted_nets {path} {
  set nets {}
  foreach arguments [route_lines $path] {
    lappend nets {*}[dict get $arguments -nets]
  }
  return [lsort -unique $nets]
}

proc hold_of {arguments} {
  if {![dict exists $arguments -hold]} {
    return "none"
  }
  return [dict get $arguments -hold]
}

proc report_rounds {dir} {
  set report [read_report $dir]
  if {![dict exists $report rounds]} {
    error "report.json has no rounds"
  }
  return [dict get $report rounds]
}

proc round_entry {dir round} {
  foreach entry [report_rounds $dir] {
    if {[is_dict $entry] && [dict exists $entry round] && [dict get $entry round] == $round} {
      return $entry
    }
  }
  error "report.json has no entry for round $round"
}

proc entry_value {entry key} {
  return [expr {[dict exists $entry $key] ? [dict get $entry $key] : "(none)"}]
}

proc is_null {value} {
  return [expr {$value in {null {}}}]
}

# Compare the wire shapes of each net in two databases, rerouted nets aside
proc moved_wires {before after rerouted kinds} {
  set faults {}
  set names {}
  set compared {}
  dict for {name net} $before {
    if {[dict get $net kind] ni $kinds || ![dict get $net routed] || $name in $rerouted} {
      continue
    }
    dict incr compared [dict get $net kind]
    if {[dict get $net dont_touch]} {
      dict incr compared dont_touch
    }
    if {![dict exists $after $name]} {
      lappend faults "$name is gone"
      lappend names $name
      continue
    }
    set now [dict get $after $name]
    if {[dict get $now digest] ne [dict get $net digest]} {
      lappend faults "$name ([dict get $net kind]) has other wire shapes,\
        [dict get $net shapes] before and [dict get $now shapes] after"
      lappend names $name
    }
    foreach key {special swires} {
      if {[dict get $now $key] != [dict get $net $key]} {
        lappend faults "$name has $key [dict get $now $key], not [dict get $net $key]"
        lappend names $name
      }
    }
  }
  set names [lsort -unique $names]
  say "compared wires: $compared, [llength $names] differ"
  return [list $compared $faults $names]
}

proc first_faults {faults} {
  if {[llength $faults] > 12} {
    return [concat [lrange $faults 0 11] [list "and [expr {[llength $faults] - 12}] more"]]
  }
  return $faults
}

# Find the lines of report.txt that speak of a round
proc round_text {dir round} {
  set text [read_text $dir/report.txt]
  return [lsearch -all -inline -regexp [split $text \n] "(?i)\\mround\\s+$round\\M"]
}

proc count_unrouted {nets} {
  set count 0
  dict for {name net} $nets {
    if {[dict get $net kind] ne "supply" && [dict get $net pins] >= 2 && ![dict get $net routed]} {
      incr count
    }
  }
  return $count
}

# Round 1 of a change list: the cells that it adds with their places, and
# every instance that its edits name with -inst or -new_inst
proc round_one {path} {
  set added {}
  set edited {}
  set round 0
  foreach change [parse_changes $path] {
    lassign $change command arguments
    if {$command eq "eco::round"} {
      set round $arguments
      continue
    }
    if {$round != 1 || ![dict exists $::edit_options $command]} {
      continue
    }
    foreach key {-inst -new_inst} {
      if {[dict exists $arguments $key]} {
        lappend edited [dict get $arguments $key]
      }
    }
    set name ""
    switch -- $command {
      eco::insert_buffer - eco::insert_delay {
        set name [dict get $arguments -inst]
      }
      eco::clone {
        set name [dict get $arguments -new_inst]
      }
    }
    if {$name ne ""} {
      dict set added $name [list $name [dict get $arguments -master] {*}[dict get $arguments -loc] \
        [dict get $arguments -orient]]
    }
  }
  return [dict create added $added edited [lsort -unique $edited]]
}

# Pin access of CELLS in CELLS_DB, and for every net of WIRES_DB its flags
# and whether its wire overlaps that access
proc access_facts {cells_db wires_db cells} {
  set facts [helper release_access.tcl [dict create cells_db $cells_db wires_db $wires_db cells $cells]]
  if {[llength [dict get $facts missing]] > 0} {
    error "[dict get $facts missing] not in $cells_db"
  }
  return $facts
}

# The nets that the specification releases for the given pin access
proc expected_released {facts rerouted} {
  set nets {}
  dict for {name net} [dict get $facts nets] {
    if {[dict get $net kind] eq "signal" && ![dict get $net special] && ![dict get $net dont_touch]
        && ![dict get $net pins_dont_touch] && [dict get $net routed]
        && [llength [dict get $net crossing]] > 0 && $name ni $rerouted} {
      lappend nets $name
    }
  }
  return [lsort $nets]
}

# Build a start in which stripes of one held net close the pins of the cells
# that round 1 of the held run adds, and run round 1 on it. The planner reads
# the SPEF, not the wires, so it plans the same round on this start. With
# fence 1 the M2 stripes stop at the edge of the pin access of every edited
# cell and M3 stripes cover that access from above.
proc blocked_run {name kind fence options} {
  if {[info exists ::blocked($name)]} {
    return $::blocked($name)
  }
  set run [held_run]
  set change_list [dict get $run dir]/changes.tcl
  set round [round_one $change_list]
  set cells [dict get $round added]
  if {[dict size $cells] == 0} {
    error "the $name input could not be built: round 1 of the held run adds no cell"
  }

  # Find the pin access of every edited cell for a fence
  set boxes {}
  if {$fence} {
    set facts [access_facts [dict get $run dir]/final.odb [start_db $run] [dict get $round edited]]
    set boxes [dict get $facts access]
  }

  # Close their pins with stripes on one held net
  set dir [scratch ${name}_start]
  set rerouted [dict get [route_of_round $change_list 1] -nets]
  set block [helper block_access.tcl [dict create db [start_db $run] to $dir/blocked.odb \
    cells [dict values $cells] rerouted $rerouted margin [expr {$fence ? 400 : 100}] kind $kind \
    fence $boxes most [expr {$fence ? 1 : 0}] decoy $fence]]
  set closed {}
  foreach cell [dict get $block cells] {
    foreach pin [dict get $cell blocked] {
      lappend closed [dict get $cell inst]/$pin
    }
  }
  say "[dict get $block stripes] M2 stripes and [dict get $block caps] M3 stripes on the $kind net\
    [dict get $block net] close $closed"
  if {[dict get $block decoy] ne ""} {
    say "a piece of [dict get $block decoy] lies in the fenced pin access at [dict get $block decoy_piece]"
  }
  if {[llength $closed] == 0} {
    error "the $name input could not be built: no pin of the [dict size $cells] cells\
      that round 1 adds could be closed by held wires"
  }

  # Check that the stripes add no marker to the start
  set start_markers [dict get [helper markers.tcl [dict create db [start_db $run]]] markers]
  set blocked_markers [dict get [helper markers.tcl [dict create db $dir/blocked.odb]] markers]
  if {$blocked_markers != $start_markers} {
    error "the $name input could not be built: the stripes raise the start's router\
      markers from $start_markers to $blocked_markers"
  }

  set ::blocked($name) [dict merge [run_basic $name $options $dir/blocked.odb] \
    [dict create held_net [dict get $block net] decoy [dict get $block decoy] closed $closed \
      cells $cells start $dir/blocked.odb edited [dict get $round edited]]]
  return $::blocked($name)
}

# Route report of a round: the kept attempt, a dict of columns for each
# attempt line, and the lists of edited cells at the failure and of
# released nets, each "absent" when the report has no such line
proc route_report {dir round} {
  return [route_report_file $dir/log/route_${round}_report.txt]
}

proc route_report_file {path} {
  if {![file exists $path]} {
    error "no route report at $path"
  }
  set lines [split [read_text $path] \n]
  set header {}
  set kept ""
  set attempts {}
  set cells absent
  set released absent
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $header] == 0} {
      set found 0
      foreach column $::report_columns {
        if {$column in $words} {
          incr found
        }
      }
      if {$found == [llength $::report_columns]} {
        set header $words
      } elseif {[regexp -nocase {\mkept\M.*?\m(held|release|guarded)\M} $line -> name]
                || [regexp -nocase {\m(held|release|guarded)\M[^.]*\mkept\M} $line -> name]} {
        set kept [string tolower $name]
      }
      continue
    }
    if {[llength $words] > 0 && [lindex $words [lsearch $header attempt]] in $::attempt_names
        && [llength $words] == [llength $header]} {
      set attempt {}
      foreach column $header value $words {
        dict set attempt $column $value
      }
      lappend attempts $attempt
    } elseif {[regexp -nocase {^\s*edited cells at the failure\M(?:\s*\((\d+)\))?\s*:?(.*)$} $line -> count names]} {
      set cells [regexp -all -inline {\S+} $names]
      if {$count ne "" && $count != [llength $cells]} {
        error "$path counts $count edited cells at the failure and lists [llength $cells]"
      }
    } elseif {[regexp -nocase {^\s*released nets\M(?:\s*\((\d+)\))?\s*:?(.*)$} $line -> count names]} {
      set released [regexp -all -inline {\S+} $names]
      if {$count ne "" && $count != [llength $released]} {
        error "$path counts $count released nets and lists [llength $released]"
      }
    }
  }
  if {[llength $header] == 0} {
    error "$path has no line with the columns $::report_columns"
  }
  if {[llength $attempts] == 0} {
    error "$path has no attempt line"
  }
  return [dict create path $path kept $kept attempts $attempts cells $cells released $released]
}

proc report_attempt {report name} {
  foreach attempt [dict get $report attempts] {
    if {[dict get $attempt attempt] eq $name} {
      return $attempt
    }
  }
  return ""
}

proc report_names {report} {
  return [lmap attempt [dict get $report attempts] {dict get $attempt attempt}]
}

# Check the columns of every attempt line against the specification
proc report_faults {report} {
  set faults {}
  set names [report_names $report]
  set order {}
  foreach name $::attempt_names {
    if {$name in $names} {
      lappend order $name
    }
  }
  if {$names ne $order} {
    lappend faults "the attempts are listed as $names"
  }
  if {[dict get $report kept] ni $names} {
    lappend faults "the report names '[dict get $report kept]' as kept, not one of $names"
  }
  if {[dict get $report released] eq "absent"} {
    lappend faults "the report has no line of released nets"
  }
  foreach attempt [dict get $report attempts] {
    lassign [lmap column $::report_columns {dict get $attempt $column}] \
      name status iterations ended router checked unrouted released seconds
    if {$status ni {routed failed error blocked access}} {
      lappend faults "$name: status $status"
    }
    if {$status eq "routed"} {
      if {![string is integer -strict $iterations] || $iterations < 1 || $iterations > $::last_iteration + 1} {
        lappend faults "$name: $iterations iterations"
      }
      set endings [expr {$name eq "guarded" ? {clean limit} : {clean stalled limit}}]
      if {$ended ni $endings} {
        lappend faults "$name: ended $ended"
      }
      foreach {column value} [list router $router unrouted $unrouted] {
        if {![string is integer -strict $value]} {
          lappend faults "$name: $column is $value"
        }
      }
      if {$ended eq "clean" && $router != 0} {
        lappend faults "$name: ended clean with $router router markers"
      }
      if {$ended eq "limit" && $iterations != $::last_iteration + 1} {
        lappend faults "$name: ended limit after $iterations iterations"
      }
      if {$ended eq "stalled" && ($iterations < $::stall_iterations + 1 || $router == 0)} {
        lappend faults "$name: ended stalled after $iterations iterations with $router router markers"
      }
    } else {
      if {$ended ne $status} {
        lappend faults "$name: ended $ended with status $status"
      }
      if {$status in {blocked access} && $iterations ne "-"} {
        lappend faults "$name: $iterations iterations with status $status"
      }
    }
    if {$checked ne "-" && ![string is integer -strict $checked]} {
      lappend faults "$name: checked is $checked"
    }
    if {![string is integer -strict $released]} {
      lappend faults "$name: released is $released"
    } elseif {$name ne "release" && $released != 0} {
      lappend faults "$name: $released released nets"
    }
    if {![string is double -strict $seconds] || $seconds < 0} {
      lappend faults "$name: seconds is $seconds"
    }
  }
  return $faults
}

# Whether an attempt left a counted marker or an unrouted net
proc attempt_failed {attempt} {
  if {[dict get $attempt status] ne "routed"} {
    return 1
  }
  set checked [dict get $attempt checked]
  return [expr {[dict get $attempt unrouted] > 0 || ($checked ne "-" && $checked > 0)}]
}

# The router's own marker count after each iteration of the last detailed
# route in a log. A skipped iteration (DRT-0200) keeps the count before it.
proc router_counts {path} {
  if {![file exists $path]} {
    error "no route log at $path"
  }
  set counts {}
  set open 0
  foreach line [split [read_text $path] \n] {
    if {[string match "*DRT-0194*" $line]} {
      set counts {}
    } elseif {[regexp {DRT-0195\]\s+Start (\d+)\S*\s.*iteration} $line -> iteration]} {
      if {$iteration != [llength $counts]} {
        error "$path starts iteration $iteration after [llength $counts] iterations"
      }
      set open 1
    } elseif {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> count] && $open} {
      lappend counts $count
      set open 0
    } elseif {[regexp {DRT-0200\]\s+Skipping iteration (\d+)} $line -> iteration]} {
      if {$iteration != [llength $counts] || [llength $counts] == 0} {
        error "$path skips iteration $iteration after [llength $counts] iterations"
      }
      lappend counts [lindex $counts end]
    }
  }
  if {[llength $counts] == 0} {
    error "$path has no detailed-route iteration"
  }
  return $counts
}

# Apply the stop rule to the counts, and return the iterations that must
# run and the reasons that may be given for ending there
proc stop_rule {counts} {
  set low -1
  set first 0
  set iteration 0
  foreach count $counts {
    if {$count == 0} {
      return [list [expr {$iteration + 1}] clean]
    }
    set reasons {}
    if {$low < 0 || $count < $low} {
      set low $count
      set first $iteration
    } elseif {$count == $low && $iteration - $first >= $::stall_iterations} {
      lappend reasons stalled
    }
    if {$iteration == $::last_iteration} {
      lappend reasons limit
    }
    if {[llength $reasons] > 0} {
      return [list [expr {$iteration + 1}] $reasons]
    }
    incr iteration
  }
  return [list [llength $counts] {}]
}

# Compare a held or release attempt of the report with the rule on its log
proc stop_faults {attempt log} {
  set counts [router_counts $log]
  lassign [stop_rule $counts] iterations reasons
  set ended [dict get $attempt ended]
  say "[dict get $attempt attempt] attempt: router counts $counts, ended $ended after\
    [dict get $attempt iterations] iterations"
  set faults {}
  if {[llength $reasons] == 0} {
    lappend faults "the log ends after [llength $counts] iterations with no reason to stop: $counts"
  } elseif {$iterations != [llength $counts]} {
    lappend faults "the log runs [llength $counts] iterations, but the rule stops after $iterations: $counts"
  }
  if {[dict get $attempt iterations] != $iterations} {
    lappend faults "the report gives [dict get $attempt iterations] iterations, the rule $iterations"
  }
  if {$ended ni $reasons} {
    lappend faults "the report says ended $ended, the rule $reasons"
  }
  if {[dict get $attempt router] != [lindex $counts [expr {$iterations - 1}]]} {
    lappend faults "the report gives [dict get $attempt router] router markers, the log\
      [lindex $counts [expr {$iterations - 1}]] after iteration [expr {$iterations - 1}]"
  }
  return $faults
}

# Compare the listed released nets with the rule, on the cells that the
# report places at the failure
proc released_faults {run report cells_db} {
  set change_list [dict get [held_run] dir]/changes.tcl
  set rerouted [dict get [route_of_round $change_list 1] -nets]
  set cells [dict get $report cells]
  set faults {}
  if {$cells in {absent {}}} {
    return [list "the report names no edited cell at the failure"]
  }
  foreach cell $cells {
    if {$cell ni [dict get $run edited]} {
      lappend faults "$cell is at the failure but is not an edited cell of round 1"
    }
  }
  foreach pin [dict get $run closed] {
    if {[file dirname $pin] ni $cells} {
      lappend faults "[file dirname $pin], whose pin [file tail $pin] the stripes close, is not at the failure"
    }
  }
  set facts [access_facts $cells_db [dict get $run start] $cells]
  dict for {layer grow} [dict get $facts grow] {
    if {$layer eq "M1" && $grow != 36} {
      error "an M1 pin's access is grown by $grow nm, not the 36 nm of the kit"
    }
  }
  set expected [expected_released $facts $rerouted]
  set listed [lsort [dict get $report released]]
  say "[llength $cells] cells at the failure, released nets listed: $listed, by the rule: $expected"
  foreach name $expected {
    if {$name ni $listed} {
      set crossing [dict get $facts nets $name crossing]
      lappend faults "$name is not listed as released, although its [lindex $crossing 0] meets the access box [lindex $crossing 1]"
    }
  }
  foreach name $listed {
    if {$name ni $expected} {
      if {![dict exists $facts nets $name]} {
        lappend faults "$name is released but is not a net of the start"
        continue
      }
      set net [dict get $facts nets $name]
      lappend faults "$name is released although it is a [dict get $net kind] net,\
        dont_touch [dict get $net dont_touch], all pins dont-touch [dict get $net pins_dont_touch],\
        routed [dict get $net routed], rerouted by the round [expr {$name in $rerouted}], crossing\
        [expr {[llength [dict get $net crossing]] > 0}]"
    }
  }
  return $faults
}
