# Scene timing

# Arguments come as a dict in HELPER_ARGS: db, liberty, spef, sdc, out
set args $::env(HELPER_ARGS)
foreach lib [dict get $args liberty] {
  read_liberty $lib
}
read_db [dict get $args db]
read_spef [dict get $args spef]
foreach sdc [dict get $args sdc] {
  read_sdc $sdc
}

proc slack_or_none {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# Slack of every endpoint
set endpoints {}
set setup_tns 0.0
set hold_tns 0.0
set setup_count 0
set hold_count 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set setup [slack_or_none [get_property $pin slack_max]]
  set hold [slack_or_none [get_property $pin slack_min]]
  dict set endpoints $name [list setup $setup hold $hold]
  if {$setup ne "none" && $setup < 0} {
    set setup_tns [expr {$setup_tns + $setup}]
    incr setup_count
  }
  if {$hold ne "none" && $hold < 0} {
    set hold_tns [expr {$hold_tns + $hold}]
    incr hold_count
  }
}

# Electrical violations by pin, read from the checker's report
with_output_to_variable report {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical {slew {} cap {} fanout {}}
set section ""
foreach line [split $report \n] {
  set line [string trim $line]
  switch -regexp -matchvar match -- $line {
    {^$} - {^-+$} - {^Pin\s+Limit} {}
    {^max slew$} { set section slew }
    {^max capacitance$} { set section cap }
    {^max fanout$} { set section fanout }
    {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} {
      if {$section eq ""} {
        error "scene_timing: violation outside a section: $line"
      }
      dict lappend electrical $section [list [lindex $match 1] [lindex $match 3] [lindex $match 2]]
    }
    default {
      error "scene_timing: unparsed line in the check report: $line"
    }
  }
}
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
set fanout_count [sta::max_fanout_violation_count]

set setup_wns none
set hold_wns none
dict for {name slacks} $endpoints {
  set setup [dict get $slacks setup]
  set hold [dict get $slacks hold]
  if {$setup ne "none" && ($setup_wns eq "none" || $setup < $setup_wns)} {
    set setup_wns $setup
  }
  if {$hold ne "none" && ($hold_wns eq "none" || $hold < $hold_wns)} {
    set hold_wns $hold
  }
}

set figures [list \
  setup_wns $setup_wns \
  setup_tns [format %.3f $setup_tns] setup_count $setup_count \
  hold_wns $hold_wns \
  hold_tns [format %.3f $hold_tns] hold_count $hold_count \
  slew_count $slew_count cap_count $cap_count fanout_count $fanout_count]

set channel [open [dict get $args out] w]
puts $channel [list figures $figures endpoints $endpoints electrical $electrical]
close $channel
puts "scene_timing: $figures"
