# Setup and hold noise figures

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] noise_tables.tcl]

set noise_script $root/scripts/noise_ps.tcl

# Measure tables in table form, which must end with status 0
proc measure {name dir options} {
  set result [run_script [concat [table_arguments $dir] $options]]
  if {[dict get $result status] != 0} {
    error "noise_ps.tcl exited with status [dict get $result status] on $name:\n[dict get $result output]"
  }
  set figures [read_figures $dir/out]
  say "$name: noise_ps [figure_text $figures noise_ps] from [figure_text $figures worst_endpoint],\
    hold_noise_ps [figure_text $figures hold_noise_ps] from [figure_text $figures hold_worst_endpoint],\
    [figure_text $figures counted_endpoints] counted, [figure_text $figures electrical_endpoints] left out\
    for an electrical violation, fits [figure_text $figures fits]"
  return [dict create figures $figures output [dict get $result output]]
}

# Tell whether the output warns, leaving out the folder paths because a
# test folder name could match
proc warned {output} {
  return [regexp -nocase {warn} [string map [list $::scratch_dir {}] $output]]
}

# The largest move of each kind runs through ha_sum, a rerouted net with an
# electrical violation. u_cold/D runs through the other violating net but has
# no rerouted net, so it is left out as unrerouted only, and spare_q lies on
# no path. u_hold_near/D runs through ha_sum_1 to catch matching by prefix.
set electrical_checks {
  {func/slow setup u_rot/D -10.000 -39.440 {rot_d ha_sum clk_leaf_0}}
  {func/slow setup u_next/D -2.000 -16.450 {next_d clk_leaf_0}}
  {func/fast hold u_hold_far/D 3.000 13.000 {hold_far_d ha_sum}}
  {func/fast hold u_hold_near/D 4.000 12.300 {hold_near_d ha_sum_1}}
  {half/slow setup u_quiet/D 5.000 -10.000 {quiet_d}}
  {half/slow setup u_cold/D 7.000 -20.000 {cold_d inv_y}}
  {half/slow setup u_out/D 60.000 20.000 {out_d ha_sum}}
}
set electrical_rerouted {rot_d ha_sum next_d hold_far_d hold_near_d ha_sum_1 out_d}
set electrical_nets {ha_sum inv_y spare_q}

test noise_kinds-kinds-1 {setup and hold figures come from the same tables, each from its own kind of check} -body {
  set faults {}

  # Let the hold move be the largest in one list and the setup move in the other
  foreach {name checks expected} {
    hold_larger {
      {func/slow setup u_setup_a/D -4.000 -15.250 {setup_a_d clk_leaf_0}}
      {half/slow setup u_setup_b/D 6.000 2.500 {setup_b_d}}
      {func/fast setup u_setup_c/D 2.000 9.500 {setup_c_d}}
      {func/fast hold u_hold_a/D 1.000 14.400 {hold_a_d}}
      {half/fast hold u_hold_b/D 8.000 3.000 {hold_b_d}}
    } {
      noise_ps 11.3 set_by move worst_move_ps 11.250 worst_scene func/slow worst_check setup
      worst_endpoint u_setup_a/D worst_start_ps -4.000 worst_noise_ps -15.250
      hold_noise_ps 13.4 hold_set_by move hold_worst_move_ps 13.400 hold_worst_scene func/fast
      hold_worst_endpoint u_hold_a/D hold_worst_start_ps 1.000 hold_worst_noise_ps 14.400
      window_endpoints 5 counted_endpoints 5 left_out_endpoints 0 electrical_endpoints 0 fits 1
    }
    setup_larger {
      {half/fast hold u_hold_a/D 0.500 8.250 {hold_a_d}}
      {func/slow setup u_setup_a/D 12.000 -1.600 {setup_a_d}}
      {func/fast hold u_hold_b/D 2.000 -0.500 {hold_b_d}}
      {half/slow setup u_setup_b/D -1.000 2.000 {setup_b_d}}
    } {
      noise_ps 13.6 set_by move worst_move_ps 13.600 worst_scene func/slow worst_check setup
      worst_endpoint u_setup_a/D worst_start_ps 12.000 worst_noise_ps -1.600
      hold_noise_ps 7.8 hold_set_by move hold_worst_move_ps 7.750 hold_worst_scene half/fast
      hold_worst_endpoint u_hold_a/D hold_worst_start_ps 0.500 hold_worst_noise_ps 8.250
      window_endpoints 4 counted_endpoints 4 left_out_endpoints 0 electrical_endpoints 0 fits 1
    }
  } {
    set rerouted {setup_a_d setup_b_d setup_c_d hold_a_d hold_b_d}
    set run [measure $name [write_tables $name $checks $rerouted] {-window_ps 30}]
    foreach fault [figure_faults [dict get $run figures] $expected] {
      lappend faults "$name: $fault"
    }
  }
  set faults
} -result {}

test noise_kinds-electrical-1 {a check through a net with an electrical violation is left out, and the next check sets the figure} -body {
  set faults {}

  # Measure with the electrical nets, then without them as a control
  set dir [write_tables electrical $electrical_checks $electrical_rerouted]
  set options [concat [electrical_arguments $dir $electrical_nets] {-window_ps 40}]
  set run [measure electrical $dir $options]
  foreach fault [figure_faults [dict get $run figures] {noise_ps 14.5 set_by move worst_move_ps 14.450
      worst_scene func/slow worst_check setup worst_endpoint u_next/D worst_start_ps -2.000
      worst_noise_ps -16.450 hold_noise_ps 8.3 hold_set_by move hold_worst_move_ps 8.300
      hold_worst_endpoint u_hold_near/D window_endpoints 6 counted_endpoints 2 left_out_endpoints 4
      electrical_endpoints 2 electrical_nets 3 fits 1}] {
    lappend faults "with -electrical: $fault"
  }

  set dir [write_tables electrical_control $electrical_checks $electrical_rerouted]
  set run [measure electrical_control $dir {-window_ps 40}]
  foreach fault [figure_faults [dict get $run figures] {noise_ps 29.5 worst_move_ps 29.440
      worst_endpoint u_rot/D hold_noise_ps 10.0 hold_worst_move_ps 10.000 hold_worst_endpoint u_hold_far/D
      window_endpoints 6 counted_endpoints 4 left_out_endpoints 2 electrical_endpoints 0 electrical_nets 0
      fits 0}] {
    lappend faults "without -electrical: $fault"
  }
  set faults
} -result {}

test noise_kinds-none-1 {a kind with no counted check gives the 7 ps floor, a worst move of 0.000 and none lines} -body {
  set faults {}
  foreach {name checks rerouted electrical expected} [list \
    no_hold_counted {
      {func/slow setup u_a/D -3.000 -11.250 {a_d}}
      {func/fast hold u_b/D 2.000 12.000 {b_d}}
    } {a_d} {} [dict merge $hold_none {noise_ps 8.3 set_by move worst_endpoint u_a/D counted_endpoints 1
      left_out_endpoints 1}] \
    no_hold_check {
      {func/slow setup u_a/D 1.000 10.500 {a_d}}
      {func/fast hold u_b/D 25.000 5.000 {b_d}}
    } {a_d b_d} {} [dict merge $hold_none {noise_ps 9.5 worst_endpoint u_a/D window_endpoints 1}] \
    no_setup_counted {
      {func/slow setup u_a/D -3.000 -21.250 {a_d ha_sum}}
      {func/fast hold u_b/D 2.000 10.000 {b_d}}
      {half/slow setup u_c/D 4.000 -6.000 {c_d}}
    } {a_d ha_sum b_d} {ha_sum} [dict merge $setup_none {hold_noise_ps 8.0 hold_set_by move
      hold_worst_endpoint u_b/D counted_endpoints 1 left_out_endpoints 2 electrical_endpoints 1}]] {
    set dir [write_tables $name $checks $rerouted]
    set options {}
    if {[llength $electrical] > 0} {
      set options [electrical_arguments $dir $electrical]
    }
    set run [measure $name $dir $options]
    foreach fault [figure_faults [dict get $run figures] $expected] {
      lappend faults "$name: $fault"
    }
  }
  set faults
} -result {}

test noise_kinds-fits-1 {fits takes the larger figure, so a hold figure that does not fit gives fits 0} -body {
  set faults {}

  # Keep the setup figure at 9.9 ps, which fits 20 ps, and move the hold figure
  foreach {name hold_noise_slack hold_figure fits} {
    hold_fits 9.900 9.9 1
    hold_over 12.000 12.0 0
    hold_tenth 9.901 10.0 0
  } {
    set checks [list {func/slow setup u_a/D 0.000 9.900 {a_d}} \
      [list func/fast hold u_b/D 0.000 $hold_noise_slack {b_d}]]
    set run [measure $name [write_tables $name $checks {a_d b_d}] {}]
    set expected [list noise_ps 9.9 hold_noise_ps $hold_figure window_ps 20.0 fits $fits passes 1]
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

test noise_kinds-stop-1 {an -electrical file that is missing stops the script with no figure} -body {
  set checks {
    {func/slow setup u_a/D -3.000 -11.250 {a_d}}
    {func/fast hold u_b/D 5.000 4.000 {b_d}}
  }
  set faults {}

  # Show that the same tables give a figure with a file that exists
  set dir [write_tables electrical_present $checks {a_d b_d}]
  set run [measure electrical_present $dir [electrical_arguments $dir {c_d}]]
  lappend faults {*}[figure_faults [dict get $run figures] {noise_ps 8.3 counted_endpoints 2}]

  set dir [write_tables electrical_missing $checks {a_d b_d}]
  set result [run_script [concat [table_arguments $dir] [list -electrical $dir/missing.txt]]]
  if {[dict get $result status] == 0} {
    lappend faults "exit status 0"
  }
  set message [string trim [dict get $result output]]
  if {$message eq ""} {
    lappend faults "no message"
  } else {
    say "electrical_missing: status [dict get $result status]: [lindex [split $message \n] end]"
  }
  if {[file exists $dir/out/noise_ps.txt]} {
    lappend faults "noise_ps.txt was written"
  }
  set faults
} -result {}

test noise_kinds-counts-1 {on 64 mixed checks with electrical violations the counts add up and every figure follows the rules} -body {
  set seed 40961
  set scenes {func/slow func/fast half/slow half/fast}
  set checks {}
  set rerouted {}
  set electrical {}
  for {set index 0} {$index < 60} {incr index} {
    set scene [lindex $scenes [next_number 4]]
    set check [lindex {setup hold} [next_number 2]]
    set start [expr {[next_number 60000] - 20000}]
    set move [expr {[next_number 30000] - 15000}]
    set nets [list n${index}_d clk_leaf_[next_number 3]]
    if {[next_number 10] < 7} {
      lappend rerouted n${index}_d
    }

    # Put a violating net on about a quarter of the paths, some rerouted
    if {[next_number 4] == 0} {
      lappend nets slow_${index}
      lappend electrical slow_${index}
      if {[next_number 2] == 0} {
        lappend rerouted slow_${index}
      }
    }
    lappend checks [list $scene $check u_$index/D [slack_text $start] [slack_text [expr {$start + $move}]] $nets]
  }

  # Plant a violating clock net on two paths and a spare violating net on none
  lappend checks {func/slow setup u_leaf/D -5.000 -40.000 {leaf_d clk_leaf_2}}
  lappend checks {func/fast hold u_leaf/D 1.000 30.000 {hold_leaf_d clk_leaf_2}}
  lappend rerouted leaf_d hold_leaf_d
  lappend electrical clk_leaf_2 spare_q
  lappend checks {func/fast hold u_open/D inf inf {}} {half/slow setup u_open/D inf inf {}}

  set expected [expected_figures $checks $rerouted 2.5 $electrical 30]
  say "model: [dict get $expected counted_endpoints] counted, [dict get $expected left_out_endpoints]\
    left out of which [dict get $expected electrical_endpoints] electrical, of\
    [dict get $expected window_endpoints]; noise_ps [dict get $expected noise_ps],\
    hold_noise_ps [dict get $expected hold_noise_ps]"
  if {[dict get $expected counted_endpoints] < 5 || [dict get $expected electrical_endpoints] < 5 ||
      [dict get $expected left_out_endpoints] - [dict get $expected electrical_endpoints] < 5} {
    error "the generated tables do not mix counted, electrical and unrerouted checks"
  }
  if {[dict get $expected worst_move_ps] == 0 || [dict get $expected hold_worst_move_ps] == 0} {
    error "the generated tables do not count a check of each kind"
  }

  set dir [write_tables counts $checks $rerouted]
  set options [concat [electrical_arguments $dir $electrical] {-hold_margin_ps 2.5 -window_ps 30}]
  set figures [dict get [measure counts $dir $options] figures]
  set faults [figure_faults $figures [dict remove $expected compared]]
  foreach name {window_endpoints counted_endpoints left_out_endpoints electrical_endpoints} {
    if {![dict exists $figures $name] || ![string is integer -strict [dict get $figures $name]]} {
      lappend faults "$name is not a count"
    }
  }
  if {[llength $faults] == 0} {
    if {[dict get $figures counted_endpoints] + [dict get $figures left_out_endpoints]
        != [dict get $figures window_endpoints]} {
      lappend faults "counted and left-out checks do not add up to the window"
    }
    if {[dict get $figures electrical_endpoints] > [dict get $figures left_out_endpoints]} {
      lappend faults "more electrical checks than left-out checks"
    }
  }
  set timed [dict get $expected compared]
  if {[dict exists $figures endpoints_compared] && [dict get $figures endpoints_compared] ni
      [list $timed [expr {$timed + 2}]]} {
    lappend faults "endpoints_compared is [dict get $figures endpoints_compared], not $timed or [expr {$timed + 2}]"
  }
  set faults
} -result {}

finish
