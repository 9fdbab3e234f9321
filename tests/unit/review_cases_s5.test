# Second review case S5: routes that fail their check

source [file join [file dirname [info script]] common.tcl]

set route_retries 1

# Route on M2 alone, so that every route of an edited net fails its check
proc run_m2 {} {
  if {[info exists ::run]} {
    return $::run
  }
  set dir [scratch run]
  set config [copy_inputs [case_config modes] $dir]
  set route [dict get $config route]
  dict set route -min_layer M2
  dict set route -max_layer M2
  dict set route -clock_min_layer M2
  dict set config route $route
  dict set config options rounds 1
  dict set config options route_retries $::route_retries
  dict set config output $dir/eco
  set result [ecofix -timeout 480 run [write_runfile $dir/run.tcl $config]]
  set ::run [dict create config $config dir $dir/eco result $result]
  return $::run
}

proc outputs {} {
  set run [run_m2]
  set status [dict get $run result status]
  if {$status ni {0 1}} {
    error "ecofix run exited with status $status:\n[string range [dict get $run result output] end-1500 end]"
  }
  set missing [missing_outputs [dict get $run dir]]
  if {[llength $missing] > 0} {
    error "the run left no $missing"
  }
  return [dict get $run dir]
}

# Phase times of the report, as {round phase} pairs
proc collect_phases {value trail} {
  if {[dict exists $value phase] && [dict exists $value round] && $value ni $::found_phases} {
    lappend ::found_phases $value
  }
}

proc report_phases {} {
  set ::found_phases {}
  walk_report [read_report [outputs]] {} collect_phases
  set phases {}
  foreach phase $::found_phases {
    lappend phases [list [dict get $phase round] [dict get $phase phase]]
  }
  return $phases
}

test s5_marker_retry-1 {a run whose routes cannot pass their check ends in bounded time with its outputs} -body {
  set run [run_m2]
  set status [dict get $run result status]
  if {$status in {124 137}} {
    return "timed out after [dict get $run result seconds] s"
  }
  list $status [missing_outputs [dict get $run dir]]
} -match regexp -result {^[01] \{\}$}

test s5_marker_retry-2 {a round tries no more routes than route_retries allows} -body {
  set routes {}
  foreach phase [report_phases] {
    lassign $phase round name
    if {[string match -nocase *route* $name]} {
      dict incr routes $round
    }
  }
  if {[dict size $routes] == 0} {
    error "the report gives no route phase: [report_phases]"
  }
  set faults {}
  dict for {round count} $routes {
    say "round $round routed $count times"
    if {$count > 1 + $route_retries} {
      lappend faults "round $round routed $count times with route_retries $route_retries"
    }
  }
  set faults
} -result {}

test s5_marker_retry-3 {the run ends on the round's start or keeps only edits that need no route} -body {
  set config [dict get [run_m2] config]
  set start [db_facts [dict get $config design db]]
  set final [db_facts [outputs]/final.odb]
  set faults {}
  foreach difference [layout_differences [layout_of $start] [layout_of $final] 1000] {
    # A Vt swap in place destroys no wire, so a route that fails cannot undo it
    if {[regexp {^inst:(\S+): (\S+) (\S+ \S+ \S+) / (\S+) (\S+ \S+ \S+)$} $difference -> name from place to place_now]
        && $place eq $place_now && [regsub {_(R|L|SL)$} $from ""] eq [regsub {_(R|L|SL)$} $to ""]} {
      continue
    }
    lappend faults $difference
  }
  dict for {name net} [dict get $final nets] {
    if {[dict get $net special] || [llength [dict get $net pins]] < 2} {
      continue
    }
    if {![dict get $net routed]} {
      lappend faults "$name is unrouted"
    } elseif {[dict exists $start nets $name] && [dict get $start nets $name wire] ne [dict get $net wire]} {
      lappend faults "$name was rerouted"
    }
  }
  set faults
} -result {}

# The specification keeps no other record of a failed route's plan than the
# controller's log, so the cells barred after each failure are read from there
test s5_marker_retry-4 {a failed route bars the edited cells beside it before the round is planned again} -body {
  set log [outputs]/log/controller.log
  if {![file exists $log]} {
    error "the run wrote no controller log"
  }
  set failures 0
  set faults {}
  foreach line [split [read_text $log] \n] {
    if {[regexp -nocase {route check failed|route failed} $line]} {
      incr failures
    }
    if {[regexp -nocase {barred (\d+)} $line -> count]} {
      say "after route failure $failures: [string trim $line]"
      if {$count == 0} {
        lappend faults "route failure $failures barred no cell, so the round is planned again unchanged"
      }
    }
  }
  if {$failures == 0} {
    error "the controller log records no failed route, so the case does not exercise the rule"
  }
  set faults
} -result {}

finish
