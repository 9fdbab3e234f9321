# Noise figure window widening

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] noise_tables.tcl]

set noise_script $root/scripts/noise_ps.tcl
set case_dir $root/tests/cases/noise_window
set widen_dir $root/tests/cases/noise_widen
set table_names $noise_table_names
set full_measure_names $noise_full_names

# Run the full measure on modes, one of the smallest cases, from a 1 ps
# window. The floor of 7 ps alone then forces a second pass.
set run_case modes
set run_jobs 3
set run_timeout 1200

# Measure tables in table form, which must end with status 0
proc measure {name dir options} {
  set result [run_script [concat [table_arguments $dir] $options]]
  if {[dict get $result status] != 0} {
    error "noise_ps.tcl exited with status [dict get $result status] on $name:\n[dict get $result output]"
  }
  set figures [read_figures $dir/out]
  say "$name: noise_ps [figure_text $figures noise_ps] and hold_noise_ps [figure_text $figures hold_noise_ps]\
    in a window of [figure_text $figures window_ps] ps, fits [figure_text $figures fits],\
    passes [figure_text $figures passes]"
  return [dict create figures $figures output [dict get $result output]]
}

proc measure_checks {name checks rerouted options} {
  return [measure $name [write_tables $name $checks $rerouted] $options]
}

# Tell whether the output warns, leaving out the folder paths because a
# test folder name could match
proc warned {output} {
  return [regexp -nocase {warn} [string map [list $::scratch_dir {}] $output]]
}

# Run the script on bad input and list every way the stop falls short
proc stop_faults {name arguments out {timeout 120}} {
  set result [run_script $arguments $timeout]
  set faults {}
  if {[dict get $result status] == 0} {
    lappend faults "$name: exit status 0"
  }
  set message [string trim [dict get $result output]]
  if {$message eq ""} {
    lappend faults "$name: no message"
  } else {
    say "$name: status [dict get $result status]: [lindex [split $message \n] end]"
    if {![string match -nocase *window_ps* $message]} {
      lappend faults "$name: the message does not name -window_ps: $message"
    }
  }
  foreach path [concat [list $out/noise_ps.txt] [glob -nocomplain $out/pass*/noise_ps.txt]] {
    if {[file exists $path]} {
      lappend faults "$name: [string range $path [string length $out]+1 end] was written"
    }
  }
  return $faults
}

proc tenths {value} {
  return [expr {round($value * 10)}]
}

# Give the window that follows a figure, in tenths of a ps
proc next_window {figure} {
  return [expr {(2 * [tenths $figure] + 2 + 9) / 10 * 10}]
}

# Take the larger of a pass's two figures, which sets its fit and the next window
proc larger_figure {figures} {
  return [expr {max([dict get $figures noise_ps], [dict get $figures hold_noise_ps])}]
}

# Good tables for the window and bad-value tests
set base_checks {
  {func/slow setup u_base/D 2.000 5.000 {base_d}}
  {func/fast hold u_low/D -1.500 0.500 {low_d clk_leaf_0}}
}

# One check with a given move, for the boundary tests
proc single_check {move} {
  return [list [list func/slow setup u_a/D 0.000 [format %.3f $move] {a_d}] {func/fast hold u_b/D 4.000 5.000 {b_d}}]
}

test noise_widen-fit-1 {a figure that fits a wider -window_ps gives fits 1 and no warning, though above 9.9 ps} -body {
  set checks [concat $base_checks {{func/slow setup u_wide/D 30.000 42.000 {wide_d}}}]
  set run [measure_checks fit $checks {base_d low_d wide_d} {-window_ps 40}]
  set faults [figure_faults [dict get $run figures] {noise_ps 12.0 set_by move hold_noise_ps 7.0 window_ps 40.0
    fits 1 passes 1 window_endpoints 3 counted_endpoints 3 worst_endpoint u_wide/D}]
  if {[warned [dict get $run output]]} {
    lappend faults "a warning is shown: [dict get $run output]"
  }
  set faults
} -result {}

test noise_widen-narrow-1 {a figure that does not fit -window_ps is warned about and written with fits 0 and status 0} -body {
  set faults {}
  foreach {name window noise_slack figure} {
    narrow_floor 10 4.000 7.0
    narrow_move 30 15.950 15.0
    narrow_tenth 12.5 7.100 7.0
  } {
    set checks [concat $base_checks [list [list func/slow setup u_move/D 1.000 $noise_slack {move_d}]]]
    set run [measure_checks $name $checks {base_d low_d move_d} [list -window_ps $window]]
    set expected [list noise_ps $figure window_ps [format %.1f $window] fits 0 passes 1]
    foreach fault [figure_faults [dict get $run figures] $expected] {
      lappend faults "$name: $fault"
    }
    if {![warned [dict get $run output]]} {
      lappend faults "$name: no warning in: [dict get $run output]"
    }
  }
  set faults
} -result {}

test noise_widen-edge-1 {a figure fits exactly when twice it plus 0.2 ps is at most the window} -body {
  set faults {}

  # Pair each fit at equality with the same figure one tenth over. The
  # 16.1 ps figure at 32.4 ps is unequal in binary floating point, so the
  # comparison must be made in tenths.
  foreach {move window figure fits} {
    3.000 14.2 7.0 1
    3.000 14.1 7.0 0
    7.350 15 7.4 1
    7.450 15 7.5 0
    12.050 24.4 12.1 1
    12.050 24.3 12.1 0
    16.050 32.4 16.1 1
    16.050 32.3 16.1 0
  } {
    set name edge_[string map {. _} $figure]_[string map {. _} $window]
    set run [measure_checks $name [single_check $move] {a_d b_d} [list -window_ps $window]]
    set expected [list noise_ps $figure window_ps [format %.1f $window] fits $fits passes 1]
    foreach fault [figure_faults [dict get $run figures] $expected] {
      lappend faults "$name: $fault"
    }
    set shown [warned [dict get $run output]]
    if {$shown == $fits} {
      lappend faults "$name: warning shown $shown with fits $fits"
    }
  }
  set faults
} -result {}

test noise_widen-default-1 {without -window_ps the window is 20 ps, as with -window_ps 20} -body {
  set checks [concat $base_checks {
    {func/slow setup u_in/D 19.999 31.000 {in_d}}
    {half/slow setup u_out/D 20.000 45.000 {out_d}}
  }]
  set dir [write_tables default $checks {base_d low_d in_d out_d}]
  set run [measure default $dir {}]
  set figures [dict get $run figures]
  set faults [figure_faults $figures {noise_ps 11.1 window_ps 20.0 fits 0 passes 1 window_endpoints 3
    counted_endpoints 3 worst_endpoint u_in/D}]
  set text [read_text $dir/out/noise_ps.txt]

  # Measure the same tables with the window given
  file delete -force $dir/out
  file mkdir $dir/out
  measure default_given $dir {-window_ps 20}
  if {[read_text $dir/out/noise_ps.txt] ne $text} {
    lappend faults "noise_ps.txt differs with -window_ps 20"
  }
  set faults
} -result {}

test noise_widen-select-1 {the checks inside the window are those below the bar plus the given window} -body {
  set checks [concat $base_checks {
    {func/slow setup u_wide/D 30.000 41.500 {wide_d}}
    {func/fast hold u_hold_in/D 44.999 32.999 {hold_in_d}}
    {func/fast hold u_hold_edge/D 45.000 70.000 {hold_edge_d}}
    {half/slow setup u_setup_edge/D 40.000 10.000 {setup_edge_d}}
    {func/slow setup u_quiet/D 25.000 0.000 {quiet_d}}
    {func/slow setup u_far/D 120.000 160.000 {far_d}}
  }]
  set rerouted {base_d low_d wide_d hold_in_d hold_edge_d setup_edge_d far_d}
  set faults {}

  # Widen the window to 40 ps
  set run [measure_checks select_wide $checks $rerouted {-window_ps 40 -hold_margin_ps 5}]
  foreach fault [figure_faults [dict get $run figures] {noise_ps 11.5 set_by move hold_noise_ps 12.0
    hold_set_by move window_ps 40.0 fits 1 hold_margin_ps 5 window_endpoints 5 counted_endpoints 4
    left_out_endpoints 1 worst_move_ps 11.500 worst_scene func/slow worst_check setup worst_endpoint u_wide/D
    hold_worst_move_ps 12.000 hold_worst_scene func/fast hold_worst_endpoint u_hold_in/D}] {
    lappend faults "window 40: $fault"
  }

  # Leave the window at its default
  set run [measure_checks select_default $checks $rerouted {-hold_margin_ps 5}]
  foreach fault [figure_faults [dict get $run figures] {noise_ps 7.0 set_by floor hold_noise_ps 7.0
    hold_set_by floor window_ps 20.0 fits 1 window_endpoints 2 counted_endpoints 2 left_out_endpoints 0
    worst_move_ps 3.000 worst_endpoint u_base/D hold_worst_move_ps 2.000 hold_worst_endpoint u_low/D}] {
    lappend faults "window 20: $fault"
  }

  # Narrow the window to 1.5 ps, leaving only the failing hold check inside
  set run [measure_checks select_narrow $checks $rerouted {-window_ps 1.5 -hold_margin_ps 5}]
  foreach fault [figure_faults [dict get $run figures] [dict merge $setup_none {hold_noise_ps 7.0 window_ps 1.5
    fits 0 window_endpoints 1 counted_endpoints 1 hold_worst_endpoint u_low/D}]] {
    lappend faults "window 1.5: $fault"
  }
  set faults
} -result {}

test noise_widen-case-1 {the noise_widen case gives the figures of its README at windows of 20, 30 and 40 ps} -body {
  set faults {}
  foreach {name options expected} {
    case_default {} {noise_ps 9.1 hold_noise_ps 7.0 window_ps 20.0 fits 1 passes 1 window_endpoints 3
      counted_endpoints 3 left_out_endpoints 0 worst_move_ps 9.050 worst_endpoint u_near/D
      hold_worst_move_ps 3.000 hold_worst_endpoint u_hold/D}
    case_wide {-window_ps 40} {noise_ps 15.3 hold_noise_ps 7.0 window_ps 40.0 fits 1 passes 1
      window_endpoints 5 counted_endpoints 4 left_out_endpoints 1 worst_move_ps 15.250 worst_endpoint u_mid/D
      hold_worst_endpoint u_hold/D}
    case_mid {-window_ps 30} {noise_ps 15.3 hold_noise_ps 7.0 window_ps 30.0 fits 0 passes 1
      window_endpoints 4 counted_endpoints 4 left_out_endpoints 0 worst_endpoint u_mid/D}
  } {
    set dir [scratch $name]
    set arguments [list -start $widen_dir/start.tsv -noise $widen_dir/noise.tsv -paths $widen_dir/paths.tsv \
      -rerouted $widen_dir/rerouted.txt -out $dir]
    set result [run_script [concat $arguments $options]]
    if {[dict get $result status] != 0} {
      lappend faults "$name: exit status [dict get $result status]: [dict get $result output]"
      continue
    }
    set figures [read_figures $dir]
    say "$name: noise_ps [figure_text $figures noise_ps], worst [figure_text $figures worst_endpoint]"
    foreach fault [figure_faults $figures $expected] {
      lappend faults "$name: $fault"
    }
  }
  set faults
} -result {}

test noise_widen-file-1 {noise_ps.txt of the table form lists fits and passes after window_ps, in the specified order} -body {
  set faults {}
  foreach {name options window} {file_default {} 20.0 file_whole {-window_ps 15} 15.0 file_tenth {-window_ps 12.5} 12.5} {
    set dir [scratch $name]
    set result [run_script [concat [list -start $case_dir/start.tsv -noise $case_dir/noise.tsv \
      -paths $case_dir/paths.tsv -rerouted $case_dir/rerouted.txt -out $dir] $options]]
    if {[dict get $result status] != 0} {
      lappend faults "$name: exit status [dict get $result status]: [dict get $result output]"
      continue
    }
    set figures [read_figures $dir]
    say "$name: [dict keys $figures]"
    if {[join [dict keys $figures]] ne [join $table_names]} {
      lappend faults "$name: names are [dict keys $figures]"
    }
    if {[llength [dict keys $figures]] != [llength $figures] / 2} {
      lappend faults "$name: a name is repeated"
    }
    foreach key $full_measure_names {
      if {[dict exists $figures $key]} {
        lappend faults "$name: $key is written by a measure from tables"
      }
    }
    set formats [list window_ps "^[string map {. \\.} $window]\$" fits {^[01]$} passes {^1$} noise_ps {^\d+\.\d$} \
      hold_noise_ps {^\d+\.\d$}]
    dict for {key pattern} $formats {
      if {[dict exists $figures $key] && ![regexp $pattern [dict get $figures $key]]} {
        lappend faults "$name: $key is written as [dict get $figures $key]"
      }
    }
  }
  set faults
} -result {}

test noise_widen-stop-1 {a -window_ps that is not a positive number stops the script with no figure} -body {
  set dir [write_tables bad_control $base_checks {base_d low_d}]
  set run [measure bad_control $dir {-window_ps 30}]
  set faults [figure_faults [dict get $run figures] {window_ps 30.0 fits 1}]
  foreach {name value} {word wide unit 12ps zero 0 zero_tenth 0.0 negative -5 negative_tenth -0.1 empty {}} {
    set dir [write_tables bad_$name $base_checks {base_d low_d}]
    lappend faults {*}[stop_faults $name [concat [table_arguments $dir] [list -window_ps $value]] $dir/out]
  }

  # Leave the option without its value at the end of the line
  set dir [write_tables bad_missing $base_checks {base_d low_d}]
  lappend faults {*}[stop_faults missing [concat [table_arguments $dir] -window_ps] $dir/out]
  set faults
} -result {}

# Run the full measure once, with a 1 ps first window, and keep its result
proc full_measure {} {
  if {[info exists ::full]} {
    return $::full
  }
  set runfile [make_run full $::run_case]
  set out [file dirname $runfile]/noise
  say "full measure of $::run_case with -window_ps 1 and -jobs $::run_jobs"
  set start [clock seconds]
  set result [run_script [list -run $runfile -out $out -jobs $::run_jobs -window_ps 1] $::run_timeout]
  set seconds [expr {[clock seconds] - $start}]
  say "full measure ended with status [dict get $result status] after $seconds s"
  foreach line [lrange [split [string trim [dict get $result output]] \n] end-2 end] {
    say $line
  }
  set ::full [dict create runfile $runfile out $out result $result seconds $seconds]
  return $::full
}

# Read the final figures and every pass's, failing unless the measure ended well
proc full_passes {} {
  set full [full_measure]
  if {[dict get $full result status] != 0} {
    error "the full measure exited with status [dict get $full result status]:\n[string range [dict get $full result output] end-1500 end]"
  }
  set out [dict get $full out]
  set final [read_figures $out]
  if {![dict exists $final passes] || ![string is integer -strict [dict get $final passes]]} {
    error "noise_ps.txt gives no pass count"
  }
  set passes {}
  for {set index 1} {$index <= [dict get $final passes]} {incr index} {
    lappend passes [read_figures $out/pass$index]
  }
  return [dict create out $out final $final passes $passes]
}

test noise_widen-run-1 {a full measure from a 1 ps window widens until its figure fits, pass by pass} -body {
  set measure [full_passes]
  set out [dict get $measure out]
  set final [dict get $measure final]
  set count [dict get $final passes]
  set faults {}
  if {$count < 2 || $count > 4} {
    lappend faults "passes is $count, not 2 to 4"
  }
  if {[file exists $out/pass[expr {$count + 1}]]} {
    lappend faults "pass[expr {$count + 1}] exists beyond the $count passes"
  }

  # Check each pass's window against the figure of the pass before it
  set previous {}
  set index 0
  foreach figures [dict get $measure passes] {
    incr index
    foreach key {noise_ps hold_noise_ps window_ps fits window_endpoints} {
      if {![dict exists $figures $key]} {
        error "pass$index/noise_ps.txt has no $key line"
      }
    }
    set window [dict get $figures window_ps]
    set figure [larger_figure $figures]
    say "pass $index: window $window ps, noise_ps [dict get $figures noise_ps],\
      hold_noise_ps [dict get $figures hold_noise_ps], fits [dict get $figures fits],\
      [dict get $figures window_endpoints] checks inside"
    set fits [expr {2 * [tenths $figure] + 2 <= [tenths $window]}]
    if {[dict get $figures fits] != $fits} {
      lappend faults "pass $index: fits is [dict get $figures fits] for $figure ps in $window ps"
    }
    if {$index < $count && $fits} {
      lappend faults "pass $index fits its window, but pass [expr {$index + 1}] follows"
    }
    if {$index == 1 && [tenths $window] != 10} {
      lappend faults "pass 1: window_ps is $window, not 1.0"
    }
    if {$previous ne ""} {
      set expected [next_window [larger_figure $previous]]
      if {[tenths $window] != $expected} {
        lappend faults "pass $index: window_ps is $window, not [format %.1f [expr {$expected / 10.0}]] from\
          the larger figure [larger_figure $previous]"
      }
      if {[tenths $window] < [tenths [dict get $previous window_ps]]} {
        lappend faults "pass $index: the window narrows from [dict get $previous window_ps] to $window"
      }
      if {[dict get $figures window_endpoints] < [dict get $previous window_endpoints]} {
        lappend faults "pass $index: [dict get $figures window_endpoints] checks inside, fewer than before"
      }
    }
    set previous $figures
  }

  # Check that the final file is the last pass's own
  lappend faults {*}[figure_faults $final {fits 1}]
  if {[read_text $out/noise_ps.txt] ne [read_text $out/pass$count/noise_ps.txt]} {
    lappend faults "noise_ps.txt differs from pass$count/noise_ps.txt"
  }
  if {[join [dict keys $final]] ne [join [concat $table_names $full_measure_names]]} {
    lappend faults "names are [dict keys $final]"
  }
  set faults
} -result {}

test noise_widen-run-2 {every pass writes its inputs, and the table form gives that pass's figure from them} -body {
  set measure [full_passes]
  set out [dict get $measure out]
  set faults {}
  set index 0
  foreach figures [dict get $measure passes] {
    incr index
    set dir $out/pass$index

    # Take the start's table and its electrical nets from the pass, or from
    # the one judge of the start
    set start ""
    foreach candidate [list $dir $out $out/pass1] {
      if {[file exists $candidate/judge_start/endpoints.tsv]} {
        set start $candidate/judge_start/endpoints.tsv
        break
      }
    }
    if {$start eq ""} {
      lappend faults "pass $index: no judge_start/endpoints.tsv"
      continue
    }
    set electrical ""
    foreach candidate [list $dir $out $out/pass1] {
      if {[file exists $candidate/electrical_nets.txt]} {
        set electrical $candidate/electrical_nets.txt
        break
      }
    }
    if {$electrical eq ""} {
      lappend faults "pass $index: no electrical_nets.txt"
      continue
    }
    set missing 0
    foreach name {judge_noise/endpoints.tsv window_paths.tsv rerouted_nets.txt} {
      if {![file exists $dir/$name]} {
        lappend faults "pass $index: no $name"
        set missing 1
      }
    }
    if {$missing} {
      continue
    }

    set table [scratch replay_$index]
    set arguments [list -start $start -noise $dir/judge_noise/endpoints.tsv -paths $dir/window_paths.tsv \
      -rerouted $dir/rerouted_nets.txt -electrical $electrical -out $table \
      -window_ps [dict get $figures window_ps] -hold_margin_ps [dict get $figures hold_margin_ps]]
    set result [run_script $arguments]
    if {[dict get $result status] != 0} {
      lappend faults "pass $index: the table form exited with status [dict get $result status]:\
        [dict get $result output]"
      continue
    }
    set replay [read_figures $table]
    say "pass $index: noise_ps [figure_text $figures noise_ps] and hold_noise_ps\
      [figure_text $figures hold_noise_ps] measured, [figure_text $replay noise_ps] and\
      [figure_text $replay hold_noise_ps] from its tables"
    foreach key [lsearch -all -inline -not -exact $::table_names passes] {
      if {![dict exists $figures $key]} {
        lappend faults "pass $index: no $key line"
      } elseif {![dict exists $replay $key] || [dict get $replay $key] ne [dict get $figures $key]} {
        lappend faults "pass $index: $key is [dict get $figures $key], but the table form gives\
          [expr {[dict exists $replay $key] ? [dict get $replay $key] : "none"}]"
      }
    }
  }
  set faults
} -result {}

test noise_widen-run-3 {the full measure refuses a -window_ps that is not a positive number and writes no figure} -body {
  full_passes
  set runfile [dict get [full_measure] runfile]
  set faults {}
  foreach {name value} {run_zero 0 run_negative -2 run_word wide} {
    set out [scratch $name]
    lappend faults {*}[stop_faults $name [list -run $runfile -out $out -jobs 1 -window_ps $value] $out 600]
  }
  set faults
} -result {}

finish
