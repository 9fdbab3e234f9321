# Port timing checks

# Arguments come as a dict in HELPER_ARGS: db, liberty, sdc, out
set args $::env(HELPER_ARGS)
foreach lib [dict get $args liberty] {
  read_liberty $lib
}
read_db [dict get $args db]

# Keep the SDC's warnings, since a pattern that matches nothing only warns
set warnings {}
foreach sdc [dict get $args sdc] {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "port_checks: $sdc: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
      lappend warnings "[file tail $sdc]: [string trim $line]"
    }
  }
}

# Count only constrained paths, whatever the session's default
set ::sta_report_unconstrained_paths 0

# Worst slack of the constrained paths from an input or to an output
proc worst_slack {side port delay} {
  set worst none
  foreach end [find_timing_paths $side $port -path_delay $delay] {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [get_property $end slack]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f $worst]
}

# Look at every signal port
set ports {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set entry [dict create direction $direction clock [sta::is_clock_src $pin] \
    case [sta::pin_case_logic_value $pin] max none min none]

  # Leave a bidirectional port without slacks, so the test names it
  set sides {input -from output -to}
  if {[dict exists $sides $direction]} {
    dict set entry max [worst_slack [dict get $sides $direction] $port max]
    dict set entry min [worst_slack [dict get $sides $direction] $port min]
  }
  dict set ports $name $entry
}
if {[dict size $ports] == 0} {
  error "port_checks: the design has no signal port"
}

set channel [open [dict get $args out] w]
puts $channel [list ports $ports warnings $warnings]
close $channel
puts "port_checks: [dict size $ports] ports, [llength $warnings] SDC warnings"
