# Planned edits replayed in the workers

source [file join [file dirname [info script]] controller.tcl]
set args $::env(HELPER_ARGS)
set config [ecofix::runfile::read [dict get $args runfile]]
load_layout $config
set block [ord::get_db_block]
set db [ord::get_db]
set margin [dict get $args hold_margin_ps]
ecofix::proc::start $config
puts "setup_steps: workers started"

# Record the change list's edits in order
proc record_edit {command args} {
  lappend ::edits [concat [list $command] $args]
}

proc read_edits {path} {
  set ::edits {}
  set interp [interp create -safe]
  $interp eval {namespace eval eco {}}
  foreach command {begin round route end} {
    interp alias $interp eco::$command {} list
  }
  foreach command {swap_vt resize insert_buffer insert_delay clone swap_pins move widen} {
    interp alias $interp eco::$command {} record_edit eco::$command
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  try {
    $interp eval $text
  } finally {
    interp delete $interp
  }
  return $::edits
}

proc reason_of {command} {
  set index [lsearch -exact $command -reason]
  if {$index < 0} {
    error "setup_steps: an edit has no reason: $command"
  }
  return [lindex $command [expr {$index + 1}]]
}

# Group the edits into kept candidates. Nudges go with the edit that
# follows them, and the commands of one candidate share one reason.
proc group_steps {edits} {
  set steps {}
  set pending {}
  set last_reason ""
  foreach command $edits {
    set reason [reason_of $command]
    if {[dict get $reason violation] eq "room"} {
      lappend pending $command
      continue
    }
    if {$pending eq {} && $reason eq $last_reason && [llength $steps] > 0} {
      set step [lindex $steps end]
      dict lappend step commands $command
      lset steps end $step
      continue
    }
    lappend steps [dict create pass [dict get $reason violation] reason $reason \
      commands [concat $pending [list $command]]]
    set pending {}
    set last_reason $reason
  }
  if {$pending ne {}} {
    error "setup_steps: the change list ends with nudges for no edit"
  }
  return $steps
}

proc state {} {
  return [dict create figures [ecofix::proc::broadcast ecofix::worker::figures] \
    slacks [ecofix::proc::broadcast $::slack_script]]
}

# Apply every kept candidate in order and time each state
set steps [group_steps [read_edits [dict get $args changes]]]
set result [dict create start [state] steps {}]
set count 0
foreach step $steps {
  ecofix::proc::broadcast ecofix::worker::trial_begin
  foreach command [dict get $step commands] {
    ecofix::proc::broadcast $command
  }
  ecofix::proc::broadcast ecofix::worker::trial_commit
  dict lappend result steps [dict merge $step [state]]
  incr count
}
puts "setup_steps: $count kept candidates replayed"

# Hold slack that a trial costs: endpoints pushed below the margin, or
# below it and losing more than the tolerance
proc hold_costs {before after} {
  set costs {}
  dict for {scene slacks} $before {
    set now {}
    foreach {pin setup hold} [dict get $after $scene] {
      dict set now $pin $hold
    }
    foreach {pin setup hold} $slacks {
      if {![finite $hold] || ![dict exists $now $pin] || ![finite [dict get $now $pin]]} {
        continue
      }
      set hold_now [dict get $now $pin]
      if {$hold_now >= $::margin} {
        continue
      }
      if {$hold >= $::margin || $hold_now < $hold - 0.05} {
        lappend costs [list $scene $pin [format %.3f $hold] [format %.3f $hold_now]]
      }
    }
  }
  return $costs
}

# Faster threshold voltages of a master, by the kit's suffixes
proc faster_masters {name} {
  set faster {}
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    foreach other [dict get {R {L SL} L {SL} SL {}} $vt] {
      if {[$::db findMaster $stem$other] ne "NULL"} {
        lappend faster $stem$other
      }
    }
  }
  return $faster
}

# Try every faster Vt on an endpoint's worst setup path, and undo it
set path_script {
  set ecofix_test_insts {}
  foreach ecofix_test_path [find_timing_paths -to [get_pins %s] -path_delay max] {
    foreach ecofix_test_point [get_property $ecofix_test_path points] {
      set ecofix_test_pin [get_property $ecofix_test_point pin]
      if {[get_property $ecofix_test_pin is_port]} {
        continue
      }
      lappend ecofix_test_insts [get_full_name [get_cells -of_objects $ecofix_test_pin]]
    }
  }
  lsort -unique $ecofix_test_insts
}
set probes {}
foreach probe [dict get $args probes] {
  lassign $probe scene endpoint
  set insts [ecofix::proc::ask $scene [format $path_script [list $endpoint]]]
  set before [ecofix::proc::broadcast $slack_script]
  set trials {}
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set from [[$inst getMaster] getName]
    foreach to [faster_masters $from] {
      set command [list eco::swap_vt -inst $name -from $from -to $to \
        -reason [list violation setup scene $scene object $endpoint before -1 gain 1]]
      ecofix::proc::broadcast ecofix::worker::trial_begin
      if {[catch {ecofix::proc::broadcast $command} message]} {
        ecofix::proc::broadcast ecofix::worker::trial_undo
        lappend trials [dict create inst $name to $to refused "" error $message]
        continue
      }
      set after [ecofix::proc::broadcast $slack_script]
      ecofix::proc::broadcast ecofix::worker::trial_undo
      lappend trials [dict create inst $name to $to refused [lrange [hold_costs $before $after] 0 4] error ""]
    }
  }
  puts "setup_steps: $scene $endpoint: [llength $trials] faster Vt trials on its path"
  lappend probes [dict create scene $scene endpoint $endpoint insts $insts trials $trials]
}
dict set result probes $probes
ecofix::proc::stop

set channel [open [dict get $args out] w]
puts $channel $result
close $channel
