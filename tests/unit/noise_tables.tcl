# Noise figure table helpers

# Names of noise_ps.txt in order, from both forms and from a full measure only
set noise_table_names {noise_ps hold_noise_ps floor_ps set_by hold_set_by window_ps fits passes
  hold_margin_ps window_endpoints counted_endpoints left_out_endpoints electrical_endpoints
  endpoints_compared worst_move_ps worst_scene worst_check worst_endpoint worst_start_ps
  worst_noise_ps hold_worst_move_ps hold_worst_scene hold_worst_endpoint hold_worst_start_ps
  hold_worst_noise_ps electrical_nets}
set noise_full_names {nets failing_path_nets window_path_nets neighbour_nets failing_endpoints
  router_markers hold held_attempt seconds}

# Lines of a figure with no counted check of its kind
set setup_none {noise_ps 7.0 set_by floor worst_move_ps 0.000 worst_scene none worst_check none
  worst_endpoint none worst_start_ps none worst_noise_ps none}
set hold_none {hold_noise_ps 7.0 hold_set_by floor hold_worst_move_ps 0.000 hold_worst_scene none
  hold_worst_endpoint none hold_worst_start_ps none hold_worst_noise_ps none}

# Run the script and keep its status and output
proc run_script {arguments {timeout 120}} {
  if {![file exists $::noise_script]} {
    error "$::noise_script is missing"
  }
  set status 0
  if {[catch {exec timeout -k 5 $timeout tclsh $::noise_script {*}$arguments < /dev/null 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "noise_ps.tcl did not run: $output"
    }
    set status [lindex $code 2]
  }
  regsub {\n?child process exited abnormally$} $output {} output
  if {$status == 124 || $status == 137} {
    error "noise_ps.tcl timed out after $timeout s"
  }
  return [dict create status $status output $output]
}

# Write the four tables of a check list into a fresh folder.
# A check is {scene check pin start noise nets}. The noise table is written
# in reverse, so the script must pair rows by check and not by line.
proc write_tables {name checks rerouted} {
  set dir [scratch $name]
  set start {}
  set noise {}
  set paths {}
  foreach item $checks {
    lassign $item scene check pin start_slack noise_slack nets
    lappend start [join [list $scene $check $pin $start_slack] \t]
    set noise [linsert $noise 0 [join [list $scene $check $pin $noise_slack] \t]]
    foreach net $nets {
      lappend paths [join [list $scene $check $pin $net] \t]
    }
  }
  write_text $dir/start.tsv "[join $start \n]\n"
  write_text $dir/noise.tsv "[join $noise \n]\n"
  write_text $dir/paths.tsv "[join $paths \n]\n"
  write_text $dir/rerouted.txt "[join $rerouted \n]\n"
  file mkdir $dir/out
  return $dir
}

proc table_arguments {dir} {
  return [list -start $dir/start.tsv -noise $dir/noise.tsv -paths $dir/paths.tsv \
    -rerouted $dir/rerouted.txt -out $dir/out]
}

# Write the nets with an electrical violation and return the option that names them
proc electrical_arguments {dir nets} {
  write_text $dir/electrical.txt "[join $nets \n]\n"
  return [list -electrical $dir/electrical.txt]
}

# Read noise_ps.txt as an ordered list of names and values
proc read_figures {dir} {
  set path $dir/noise_ps.txt
  if {![file exists $path]} {
    error "no noise_ps.txt in $dir"
  }
  set figures {}
  foreach line [split [string trimright [read_text $path] \n] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> name value]} {
      error "$path has a line that is not a name and a value: '$line'"
    }
    lappend figures $name $value
  }
  return $figures
}

# Compare the named figures, numbers by value and words as written
proc figure_faults {figures expected} {
  set faults {}
  dict for {name value} $expected {
    if {![dict exists $figures $name]} {
      lappend faults "no $name line"
      continue
    }
    set actual [dict get $figures $name]
    if {[string is double -strict $value] && [string is double -strict $actual]} {
      if {$actual != $value} {
        lappend faults "$name is $actual, not $value"
      }
    } elseif {$actual ne $value} {
      lappend faults "$name is $actual, not $value"
    }
  }
  return $faults
}

# Give a figure as written, or absent, for progress lines
proc figure_text {figures name} {
  if {[dict exists $figures $name]} {
    return [dict get $figures $name]
  }
  return absent
}

proc thousandths {value} {
  return [expr {round($value * 1000)}]
}

proc slack_text {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Step a fixed pseudo-random sequence, so every run writes the same tables
proc next_number {limit} {
  set ::seed [expr {($::seed * 1103515245 + 12345) % 2147483648}]
  return [expr {($::seed >> 8) % $limit}]
}

# Compute the expected figures of a check list. Moves are kept in
# thousandths of a ps, and the window and the bar are given in ps.
proc expected_figures {checks rerouted margin {electrical {}} {window_ps 20}} {
  set bar(setup) 0
  set bar(hold) [thousandths $margin]
  set window_width [thousandths $window_ps]
  set window 0
  set counted 0
  set left_electrical 0
  set compared 0
  set worst(setup) -1
  set worst(hold) -1
  foreach item $checks {
    lassign $item scene check pin start_slack noise_slack nets
    if {$start_slack eq "inf"} {
      continue
    }
    incr compared
    if {[thousandths $start_slack] >= $bar($check) + $window_width} {
      continue
    }
    incr window
    set hit 0
    set violated 0
    foreach net $nets {
      if {$net in $rerouted} {
        set hit 1
      }
      if {$net in $electrical} {
        set violated 1
      }
    }
    if {!$hit} {
      continue
    }
    if {$violated} {
      incr left_electrical
      continue
    }
    incr counted
    set move [expr {abs([thousandths $noise_slack] - [thousandths $start_slack])}]
    if {$move > $worst($check)} {
      set worst($check) $move
      set worst_item($check) $item
    }
  }

  # Round each kind's move up to tenths and apply the floor
  set expected [dict create window_endpoints $window counted_endpoints $counted \
    left_out_endpoints [expr {$window - $counted}] electrical_endpoints $left_electrical \
    electrical_nets [llength $electrical] compared $compared]
  set largest 70
  foreach {check prefix figure} {setup "" noise_ps hold hold_ hold_noise_ps} {
    if {$worst($check) < 0} {
      set lines [expr {$check eq "setup" ? $::setup_none : $::hold_none}]
      set expected [dict merge $expected $lines]
      continue
    }
    set tenths [expr {($worst($check) + 99) / 100}]
    dict set expected ${prefix}set_by [expr {$tenths < 70 ? "floor" : "move"}]
    set tenths [expr {max($tenths, 70)}]
    set largest [expr {max($largest, $tenths)}]
    dict set expected $figure [format %d.%d [expr {$tenths / 10}] [expr {$tenths % 10}]]
    lassign $worst_item($check) scene kind pin start_slack noise_slack
    dict set expected ${prefix}worst_move_ps [slack_text $worst($check)]
    dict set expected ${prefix}worst_scene $scene
    if {$check eq "setup"} {
      dict set expected worst_check setup
    }
    dict set expected ${prefix}worst_endpoint $pin
    dict set expected ${prefix}worst_start_ps $start_slack
    dict set expected ${prefix}worst_noise_ps $noise_slack
  }
  dict set expected fits [expr {2 * $largest + 2 <= [expr {round($window_ps * 10)}]}]
  return $expected
}
