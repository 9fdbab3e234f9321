# Review finding R5: an endpoint that the first round makes worse

source [file join [file dirname [info script]] common.tcl]

set r5_case basic
if {[info exists ::env(ECOFIX_TEST_R5_CASE)]} {
  set r5_case $::env(ECOFIX_TEST_R5_CASE)
}

proc run_two_rounds {} {
  if {[info exists ::run]} {
    return $::run
  }
  set runfile [make_run run $::r5_case {rounds 2}]
  set config [read_runfile $runfile]
  set result [ecofix -timeout 900 run $runfile]
  set ::run [dict create config $config dir [file dirname $runfile]/eco result $result]
  if {[dict get $result status] ni {0 1}} {
    error "ecofix run exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  set missing [missing_outputs [dict get $::run dir]]
  if {[llength $missing] > 0} {
    error "the run left no $missing"
  }
  return $::run
}

# The routed database of round 1, found by its content rather than its name
proc round_one_db {} {
  set found {}
  foreach db [lsort [glob -nocomplain [dict get [run_two_rounds] dir]/round_1/*.odb]] {
    set routed 1
    dict for {name net} [dict get [db_facts $db] nets] {
      if {![dict get $net special] && [llength [dict get $net pins]] >= 2 && ![dict get $net routed]} {
        set routed 0
        break
      }
    }
    if {$routed} {
      lappend found $db
    }
  }
  if {[llength $found] != 1} {
    error "round_1 holds [llength $found] fully routed databases: $found"
  }
  return [lindex $found 0]
}

# An endpoint is made worse when round 1 leaves it failing and more than
# 0.5 ps below its start, the specification's threshold for next-round work
test r5_regressed_endpoint-1 {an endpoint that the first round made worse is repaired by the end of the run} -body {
  set run [run_two_rounds]
  set config [dict get $run config]
  set start [time_scenes $config [dict get $config design db]]
  set round [judge $config [round_one_db] $::scratch_dir/judge_round_1]
  set final [judge $config [dict get $run dir]/final.odb $::scratch_dir/judge_final]
  set regressed {}
  set unrepaired {}
  foreach scene $scene_names {
    set check [expr {[string match */slow $scene] ? "setup" : "hold"}]
    dict for {pin slacks} [dict get $start $scene endpoints] {
      set before [dict get $slacks $check]
      set middle [endpoint_slack $round $scene $pin $check]
      if {$before eq "none" || $middle eq "none" || $middle >= 0 || $middle >= $before - 0.5} {
        continue
      }
      set end [endpoint_slack $final $scene $pin $check]
      lappend regressed "$scene $check $pin $before -> $middle -> $end"
      set floor [expr {$before >= 0 ? 0 : $before - 0.5}]
      if {$end eq "none" || $end < $floor} {
        lappend unrepaired "$scene $check $pin $before -> $middle -> $end"
      }
    }
  }
  foreach line $regressed {
    say "made worse by round 1: $line"
  }
  if {[llength $regressed] == 0} {
    error "round 1 made no endpoint worse on $::r5_case, so the run does not exercise the rule"
  }
  set unrepaired
} -result {}

finish
