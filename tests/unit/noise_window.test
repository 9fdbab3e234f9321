# Noise figure from tables

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] noise_tables.tcl]

set noise_script $root/scripts/noise_ps.tcl
set case_dir $root/tests/cases/noise_window
set figure_names $noise_table_names
set full_measure_names $noise_full_names

# Measure a check list and return the script's result and its figures
proc measure {name checks rerouted {options {}}} {
  set dir [write_tables $name $checks $rerouted]
  set result [run_script [concat [table_arguments $dir] $options]]
  if {[dict get $result status] != 0} {
    error "noise_ps.tcl exited with status [dict get $result status] on $name:\n[dict get $result output]"
  }
  set figures [read_figures $dir/out]
  say "$name: noise_ps [figure_text $figures noise_ps] set by [figure_text $figures set_by],\
    hold_noise_ps [figure_text $figures hold_noise_ps] set by [figure_text $figures hold_set_by],\
    [figure_text $figures counted_endpoints] of [figure_text $figures window_endpoints] window checks counted"
  return [dict create figures $figures output [dict get $result output]]
}

# Run the script on bad input and list every way the stop falls short
proc stop_faults {name arguments dir} {
  set result [run_script $arguments]
  set faults {}
  if {[dict get $result status] == 0} {
    lappend faults "$name: exit status 0"
  }
  set message [string trim [dict get $result output]]
  if {$message eq ""} {
    lappend faults "$name: no message"
  } else {
    say "$name: status [dict get $result status]: [lindex [split $message \n] end]"
  }
  if {[file exists $dir/out/noise_ps.txt]} {
    lappend faults "$name: noise_ps.txt was written"
  }
  return $faults
}

# Good tables for the bad-input variants
set good_checks {
  {func/slow setup u_a/D -3.000 -11.250 {a_d clk_leaf_0}}
  {func/fast hold u_b/D 5.000 4.000 {b_d}}
  {func/slow setup u_c/D 40.000 40.000 {}}
}
set good_rerouted {a_d b_d}

proc good_tables {name} {
  return [write_tables $name $::good_checks $::good_rerouted]
}

# Seed the generated tables, so every run writes the same ones
set seed 20251

test noise_window-case-1 {the noise_window case gives the floor, with its unrerouted check left out} -body {
  set dir [scratch case]
  set result [run_script [list -start $case_dir/start.tsv -noise $case_dir/noise.tsv -paths $case_dir/paths.tsv \
    -rerouted $case_dir/rerouted.txt -out $dir]]
  if {[dict get $result status] != 0} {
    error "noise_ps.tcl exited with status [dict get $result status]:\n[dict get $result output]"
  }
  set figures [read_figures $dir]
  say "case: noise_ps [figure_text $figures noise_ps], worst [figure_text $figures worst_endpoint],\
    hold_noise_ps [figure_text $figures hold_noise_ps], worst [figure_text $figures hold_worst_endpoint]"
  figure_faults $figures {noise_ps 7.0 hold_noise_ps 7.0 floor_ps 7.0 set_by floor hold_set_by floor
    window_ps 20.0 hold_margin_ps 0 window_endpoints 4 counted_endpoints 3 left_out_endpoints 1
    electrical_endpoints 0 worst_move_ps 3.200 worst_scene func/slow worst_check setup worst_endpoint u_fail/D
    worst_start_ps -12.400 worst_noise_ps -15.600 hold_worst_move_ps 4.100 hold_worst_scene func/fast
    hold_worst_endpoint u_hold/D hold_worst_start_ps 2.000 hold_worst_noise_ps 6.100 electrical_nets 0}
} -result {}

test noise_window-file-1 {noise_ps.txt holds the table form's names in the specified order and formats} -body {
  set dir [scratch file]
  set result [run_script [list -start $case_dir/start.tsv -noise $case_dir/noise.tsv -paths $case_dir/paths.tsv \
    -rerouted $case_dir/rerouted.txt -out $dir]]
  if {[dict get $result status] != 0} {
    error "noise_ps.tcl exited with status [dict get $result status]:\n[dict get $result output]"
  }
  set figures [read_figures $dir]
  set faults {}
  if {[join [dict keys $figures]] ne [join $figure_names]} {
    lappend faults "names are [dict keys $figures]"
  }
  if {[llength [dict keys $figures]] != [llength $figures] / 2} {
    lappend faults "a name is repeated"
  }
  foreach name $full_measure_names {
    if {[dict exists $figures $name]} {
      lappend faults "$name is written by a measure from tables"
    }
  }
  set formats {noise_ps {^\d+\.\d$} hold_noise_ps {^\d+\.\d$} floor_ps {^7\.0$} window_ps {^20\.0$}
    set_by {^(floor|move)$} hold_set_by {^(floor|move)$} worst_move_ps {^\d+\.\d{3}$}
    hold_worst_move_ps {^\d+\.\d{3}$} worst_check {^(setup|none)$} window_endpoints {^\d+$}
    counted_endpoints {^\d+$} left_out_endpoints {^\d+$} electrical_endpoints {^\d+$}
    endpoints_compared {^\d+$} electrical_nets {^\d+$}}
  dict for {name pattern} $formats {
    if {[dict exists $figures $name] && ![regexp $pattern [dict get $figures $name]]} {
      lappend faults "$name is written as [dict get $figures $name]"
    }
  }

  # Accept both readings of a check timed in both tables: with or without
  # the check that is inf in both.
  if {[dict exists $figures endpoints_compared] && [dict get $figures endpoints_compared] ni {8 9}} {
    lappend faults "endpoints_compared is [dict get $figures endpoints_compared], not 8 or 9"
  }
  set faults
} -result {}

test noise_window-edge-1 {a check exactly at its bar plus 20 ps is outside the window, and one 1 fs below is inside} -body {
  set checks {
    {func/slow setup u_edge/D 20.000 35.000 {edge_d}}
    {func/fast hold u_hold_edge/D 20.000 0.000 {hold_edge_d}}
    {func/slow setup u_in/D 19.999 11.999 {in_d}}
    {func/fast setup u_low/D -1.000 0.000 {low_d}}
  }
  set run [measure edge $checks {edge_d hold_edge_d in_d low_d}]
  figure_faults [dict get $run figures] [dict merge $hold_none {noise_ps 8.0 set_by move window_endpoints 2
    counted_endpoints 2 left_out_endpoints 0 worst_move_ps 8.000 worst_endpoint u_in/D worst_check setup}]
} -result {}

test noise_window-hold-1 {-hold_margin_ps raises the hold bar, and not the setup bar} -body {
  set checks {
    {func/fast hold u_hold_in/D 32.499 41.000 {hold_in_d}}
    {func/fast hold u_hold_edge/D 32.500 50.000 {hold_edge_d}}
    {func/slow setup u_setup_out/D 25.000 45.000 {setup_out_d}}
    {func/slow setup u_setup_in/D 10.000 11.000 {setup_in_d}}
  }
  set run [measure hold_margin $checks {hold_in_d hold_edge_d setup_out_d setup_in_d} {-hold_margin_ps 12.5}]
  figure_faults [dict get $run figures] {hold_margin_ps 12.5 hold_noise_ps 8.6 hold_set_by move
    window_endpoints 2 counted_endpoints 2 left_out_endpoints 0 hold_worst_move_ps 8.501
    hold_worst_scene func/fast hold_worst_endpoint u_hold_in/D hold_worst_start_ps 32.499
    hold_worst_noise_ps 41.000 noise_ps 7.0 set_by floor worst_move_ps 1.000 worst_check setup
    worst_endpoint u_setup_in/D}
} -result {}

test noise_window-hold-2 {without -hold_margin_ps the hold bar is 0 ps} -body {
  set checks {
    {func/fast hold u_hold_in/D 32.499 41.000 {hold_in_d}}
    {func/fast hold u_hold_near/D 19.999 27.500 {hold_near_d}}
    {func/slow setup u_setup_out/D 25.000 45.000 {setup_out_d}}
    {func/slow setup u_setup_in/D 10.000 11.000 {setup_in_d}}
  }
  set run [measure hold_default $checks {hold_in_d hold_near_d setup_out_d setup_in_d}]
  figure_faults [dict get $run figures] {hold_margin_ps 0 hold_noise_ps 7.6 hold_set_by move
    window_endpoints 2 counted_endpoints 2 left_out_endpoints 0 hold_worst_move_ps 7.501
    hold_worst_endpoint u_hold_near/D noise_ps 7.0 set_by floor worst_move_ps 1.000
    worst_endpoint u_setup_in/D}
} -result {}

test noise_window-unrerouted-1 {a window check with no rerouted net on its path is left out, though it moves most} -body {
  set checks {
    {func/slow setup u_fail/D -6.000 -14.250 {fail_d fail_a clk_leaf_0}}
    {func/slow setup u_quiet/D 3.000 -9.000 {quiet_d clk_leaf_1}}
    {func/fast hold u_still/D 1.000 1.000 {still_d}}
  }

  # Reroute one net of the failing path only, and a net whose name begins
  # with a quiet path's net name, to catch matching by prefix.
  set run [measure unrerouted $checks {fail_a quiet_d_buf neighbour_1}]
  figure_faults [dict get $run figures] [dict merge $hold_none {noise_ps 8.3 set_by move window_endpoints 3
    counted_endpoints 1 left_out_endpoints 2 electrical_endpoints 0 worst_move_ps 8.250 worst_endpoint u_fail/D
    worst_start_ps -6.000 worst_noise_ps -14.250}]
} -result {}

test noise_window-floor-1 {a largest move that rounds to 6.9 ps gives the floor of 7.0 ps, set by floor} -body {
  set checks {
    {func/slow setup u_a/D -2.000 -8.900 {a_d}}
    {func/fast hold u_b/D 4.000 5.000 {b_d}}
  }
  set run [measure floor_below $checks {a_d b_d}]
  figure_faults [dict get $run figures] {noise_ps 7.0 floor_ps 7.0 set_by floor worst_move_ps 6.900
    worst_endpoint u_a/D hold_noise_ps 7.0 hold_set_by floor hold_worst_move_ps 1.000 hold_worst_endpoint u_b/D}
} -result {}

test noise_window-floor-2 {a largest move that rounds up to exactly 7.0 ps is set by the move} -body {
  set faults {}
  foreach {name start_slack noise_slack move} {floor_round 0.000 6.901 6.901 floor_exact 1.300 8.300 7.000} {
    set checks [list [list func/slow setup u_a/D $start_slack $noise_slack {a_d}] {func/fast hold u_b/D 4.000 5.000 {b_d}}]
    set run [measure $name $checks {a_d b_d}]
    foreach fault [figure_faults [dict get $run figures] [list noise_ps 7.0 set_by move worst_move_ps $move]] {
      lappend faults "$name: $fault"
    }
  }
  set faults
} -result {}

test noise_window-round-1 {the largest move is rounded up to 0.1 ps from its thousandths} -body {
  set faults {}
  set index 0

  # Each row is a start slack, a noise slack and the figure. The last three
  # give a move of exactly 8.2, 8.1 and 8.2 ps whose difference in floating
  # point lies just above, so they must not round up a further step.
  foreach {start_slack noise_slack figure} {
    0.000 8.001 8.1
    0.000 8.100 8.1
    0.000 8.099 8.1
    -3.250 5.000 8.3
    15.000 2.950 12.1
    10.000 0.050 10.0
    0.100 8.300 8.2
    0.200 8.300 8.1
    -0.300 7.900 8.2
  } {
    set checks [list [list func/slow setup u_a/D $start_slack $noise_slack {a_d}]]
    set run [measure round_[incr index] $checks {a_d}]
    foreach fault [figure_faults [dict get $run figures] [list noise_ps $figure set_by move]] {
      lappend faults "$start_slack to $noise_slack: $fault"
    }
  }
  set faults
} -result {}

test noise_window-tie-1 {of two checks with the same largest move, the first in the start table sets the figure} -body {
  set zeta {func/slow setup u_zeta/D 2.000 11.000 {zeta_d}}
  set alpha {func/fast setup u_alpha/D 12.000 3.000 {alpha_d}}
  set small {half/slow setup u_small/D 5.000 6.000 {small_d}}
  set hold_zeta {func/fast hold u_hold_zeta/D 1.000 10.000 {hold_zeta_d}}
  set hold_alpha {half/fast hold u_hold_alpha/D 11.000 2.000 {hold_alpha_d}}
  set faults {}
  foreach {name checks first hold_first} [list \
      tie_zeta [list $small $zeta $hold_zeta $alpha $hold_alpha] u_zeta/D u_hold_zeta/D \
      tie_alpha [list $hold_alpha $alpha $small $zeta $hold_zeta] u_alpha/D u_hold_alpha/D] {
    set run [measure $name $checks {alpha_d small_d zeta_d hold_zeta_d hold_alpha_d}]
    set expected [list noise_ps 9.0 worst_move_ps 9.000 worst_endpoint $first \
      hold_noise_ps 9.0 hold_worst_move_ps 9.000 hold_worst_endpoint $hold_first]
    foreach fault [figure_faults [dict get $run figures] $expected] {
      lappend faults "$name: $fault"
    }
  }
  set faults
} -result {}

test noise_window-tie-2 {the largest move in thousandths sets the figure, not the first that rounds to it} -body {
  set checks {
    {func/slow setup u_first/D 0.000 9.001 {first_d}}
    {func/slow setup u_second/D 0.000 9.050 {second_d}}
    {func/fast hold u_hold_first/D 0.000 9.002 {hold_first_d}}
    {func/fast hold u_third/D 0.000 9.049 {third_d}}
  }
  set run [measure tie_rounded $checks {first_d second_d hold_first_d third_d}]
  figure_faults [dict get $run figures] {noise_ps 9.1 worst_move_ps 9.050 worst_endpoint u_second/D
    hold_noise_ps 9.1 hold_worst_move_ps 9.049 hold_worst_endpoint u_third/D}
} -result {}

test noise_window-inf-1 {a check that is inf in both tables is outside the window, whatever its path} -body {
  set checks {
    {func/fast hold u_open/D inf inf {open_d}}
    {func/slow setup u_port/D inf inf {}}
    {func/slow setup u_a/D 3.000 10.500 {a_d}}
  }
  set run [measure inf $checks {open_d a_d} {-hold_margin_ps 5}]
  set figures [dict get $run figures]
  set faults [figure_faults $figures [dict merge $hold_none {noise_ps 7.5 window_endpoints 1 counted_endpoints 1
    left_out_endpoints 0 worst_endpoint u_a/D}]]

  # Accept both readings of a check timed in both tables
  if {[dict exists $figures endpoints_compared] && [dict get $figures endpoints_compared] ni {1 3}} {
    lappend faults "endpoints_compared is [dict get $figures endpoints_compared], not 1 or 3"
  }
  set faults
} -result {}

test noise_window-counts-1 {on 64 mixed checks the counts add up and every figure follows the rules} -body {
  set scenes {func/slow func/fast half/slow half/fast}
  set checks {}
  set rerouted {}
  for {set index 0} {$index < 59} {incr index} {
    set scene [lindex $scenes [next_number 4]]
    set check [lindex {setup hold} [next_number 2]]
    set start [expr {[next_number 90000] - 30000}]
    set move [expr {[next_number 24000] - 12000}]
    set nets [list n${index}_d clk_leaf_[next_number 3]]
    if {[next_number 5] == 0} {
      lappend nets n${index}_a
    }
    if {[next_number 10] < 6} {
      lappend rerouted [lindex $nets [expr {[llength $nets] == 3 ? 2 : 0}]]
    }
    lappend checks [list $scene $check u_$index/D [slack_text $start] [slack_text [expr {$start + $move}]] $nets]
  }

  # Plant a left-out check with the largest move, one far outside, two inf
  # checks and a tie with the first counted check of the largest move.
  set checks [linsert $checks 5 {half/fast setup u_quiet/D 1.000 -14.500 {quiet_d}}]
  lappend checks {func/slow setup u_far/D 1464.089 1484.263 {far_d}}
  lappend checks {func/fast hold u_open/D inf inf {}} {half/slow hold u_open/D inf inf {}}
  lappend rerouted far_d
  set expected [expected_figures $checks $rerouted 3.5]
  lappend checks [list [lindex $checks 0 0] setup u_tie/D 0.000 [dict get $expected worst_move_ps] {tie_d}]
  lappend checks [list [lindex $checks 1 0] hold u_hold_tie/D 0.000 [dict get $expected hold_worst_move_ps] \
    {hold_tie_d}]
  lappend rerouted tie_d hold_tie_d
  set expected [expected_figures $checks $rerouted 3.5]
  say "model: [dict get $expected counted_endpoints] counted and [dict get $expected left_out_endpoints]\
    left out of [dict get $expected window_endpoints], noise_ps [dict get $expected noise_ps],\
    hold_noise_ps [dict get $expected hold_noise_ps]"
  if {[dict get $expected counted_endpoints] < 5 || [dict get $expected left_out_endpoints] < 5} {
    error "the generated tables do not mix counted and left-out checks"
  }
  if {[dict get $expected worst_move_ps] == 0 || [dict get $expected hold_worst_move_ps] == 0} {
    error "the generated tables do not count a check of each kind"
  }

  set run [measure counts $checks $rerouted {-hold_margin_ps 3.5}]
  set figures [dict get $run figures]
  set faults [figure_faults $figures [dict remove $expected compared]]
  foreach name {window_endpoints counted_endpoints left_out_endpoints electrical_endpoints} {
    if {![dict exists $figures $name] || ![string is integer -strict [dict get $figures $name]]} {
      lappend faults "$name is not a count"
    }
  }
  if {[llength $faults] == 0 && [dict get $figures counted_endpoints] + [dict get $figures left_out_endpoints]
      != [dict get $figures window_endpoints]} {
    lappend faults "counted and left-out checks do not add up to the window"
  }
  set timed [dict get $expected compared]
  if {[dict get $figures endpoints_compared] ni [list $timed [expr {$timed + 2}]]} {
    lappend faults "endpoints_compared is [dict get $figures endpoints_compared], not $timed or [expr {$timed + 2}]"
  }
  set faults
} -result {}

test noise_window-warning-1 {a figure above 9.9 ps is warned about, and 9.9 ps is not} -body {
  set faults {}
  foreach {name noise_slack warned} {figure_9_9 9.900 0 figure_10_0 9.901 1} {
    set checks [list [list func/slow setup u_a/D 0.000 $noise_slack {a_d}]]
    set run [measure $name $checks {a_d}]

    # Drop the folder paths from the output, because a test folder name could match
    set output [string map [list $::scratch_dir {}] [dict get $run output]]
    set found [regexp -nocase {warn} $output]
    if {$found != $warned} {
      lappend faults "$name: noise_ps [dict get $run figures noise_ps], warning shown $found, expected $warned:\
        $output"
    }
  }
  set faults
} -result {}

test noise_window-control-1 {the tables from which the bad inputs are made give a figure} -body {
  set run [measure control $good_checks $good_rerouted]
  figure_faults [dict get $run figures] {noise_ps 8.3 hold_noise_ps 7.0 window_endpoints 2 counted_endpoints 2}
} -result {}

test noise_window-stop-1 {a missing table stops the script with no figure} -body {
  set faults {}
  foreach option {-start -noise -paths -rerouted} {
    set name missing[string map {- _} $option]
    set dir [good_tables $name]
    set arguments [table_arguments $dir]
    set path [dict get $arguments $option]
    file delete $path
    lappend faults {*}[stop_faults $name $arguments $dir]
  }
  set faults
} -result {}

test noise_window-stop-2 {a row that does not read stops the script with no figure} -body {
  set faults {}
  foreach {name table line} {
    short_start start.tsv "func/slow\tsetup\tu_a/D"
    word_start start.tsv "func/slow\tsetup\tu_a/D\tslow"
    unit_noise noise.tsv "func/slow\tsetup\tu_a/D\t-11.250ps"
    spaces_noise noise.tsv "func/slow setup u_a/D -11.250"
    short_paths paths.tsv "func/slow\tsetup\tu_a/D"
  } {
    set dir [good_tables $name]

    # Replace the u_a/D setup row of the table with the bad one
    set rows {}
    set replaced 0
    foreach row [split [string trimright [read_text $dir/$table] \n] \n] {
      if {!$replaced && [string match "func/slow\tsetup\tu_a/D\t*" $row]} {
        set row $line
        set replaced 1
      }
      lappend rows $row
    }
    if {!$replaced} {
      error "$table of $name has no u_a/D setup row"
    }
    write_text $dir/$table "[join $rows \n]\n"
    lappend faults {*}[stop_faults $name [table_arguments $dir] $dir]
  }
  set faults
} -result {}

test noise_window-stop-3 {a window check with no path row stops the script with no figure} -body {
  set checks [concat $good_checks {{func/fast hold u_bare/D 15.000 16.000 {}}}]
  set dir [write_tables no_path_row $checks $good_rerouted]
  stop_faults no_path_row [table_arguments $dir] $dir
} -result {}

test noise_window-stop-4 {tables with no check inside the window stop the script with no figure} -body {
  set checks {
    {func/slow setup u_a/D 25.000 11.250 {a_d}}
    {func/fast hold u_b/D 45.000 34.000 {b_d}}
    {func/fast hold u_open/D inf inf {}}
  }
  set dir [write_tables no_window $checks $good_rerouted]
  stop_faults no_window [table_arguments $dir] $dir
} -result {}

test noise_window-stop-5 {a window with no counted check stops the script with no figure} -body {
  set dir [write_tables none_counted $good_checks {c_d neighbour_1}]
  stop_faults none_counted [table_arguments $dir] $dir
} -result {}

finish
