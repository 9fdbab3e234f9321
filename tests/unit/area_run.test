# Exhausted area budget

source [file join [file dirname [info script]] common.tcl]

# Allow only RVT cells, so setup must spend area, and give a budget that the
# hold misses alone could use up
proc run_area {} {
  if {[info exists ::run]} {
    return $::run
  }
  set dir [scratch run]
  set config [copy_inputs [case_config basic] $dir]
  dict set config options area_pct 1.5
  dict set config options rounds 1
  set cells [dict get $config cells]
  dict set cells -allow {*_ASAP7_75t_R}
  dict set config cells $cells
  dict set config output $dir/eco
  set result [ecofix run [write_runfile $dir/run.tcl $config]]
  set ::run [dict create config $config dir $dir/eco result $result]
  if {[dict get $result status] ni {0 1} || ![file exists $dir/eco/final.odb]} {
    error "ecofix run exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  return $::run
}

proc outputs {} {
  return [dict get [run_area] dir]
}

proc facts {which} {
  if {![info exists ::facts($which)]} {
    set db [expr {$which eq "start" ? [dict get [run_area] config design db] : "[outputs]/final.odb"}]
    set ::facts($which) [db_facts $db]
  }
  return $::facts($which)
}

test area-1 {the cells added stay within the area limit} -body {
  set start [dict get [facts start] cell_area]
  set added [expr {[dict get [facts final] cell_area] - $start}]
  set limit [expr {$start * 1.5 / 100.0}]
  expr {$added <= $limit + 1e-6 ? "within" : "added $added um2 over a limit of $limit um2"}
} -result within

test area-2 {setup repair spent area on its own edits} -body {
  set spent 0
  foreach edit [edits_of [parse_changes [outputs]/changes.tcl]] {
    lassign $edit command arguments
    if {$command in {eco::resize eco::insert_buffer eco::clone}
        && [dict get $arguments -reason violation] eq "setup"} {
      incr spent
    }
  }
  expr {$spent > 0 ? "spent" : "no setup edit added area, so the budget was never contested"}
} -result spent

test area-3 {the hold misses are repaired and none is left as area_limit} -body {
  set config [dict get [run_area] config]
  set start [time_scenes $config [dict get $config design db]]
  set final [judge $config [outputs]/final.odb $::scratch_dir/judge_final]
  set faults {}
  foreach scene {func/fast half/fast} {
    dict for {pin slacks} [dict get $start $scene endpoints] {
      set before [dict get $slacks hold]
      if {$before ne "none" && $before < 0 && [endpoint_slack $final $scene $pin hold] < 0} {
        lappend faults "$scene $pin still misses hold"
      }
    }
  }
  foreach item [report_left [read_report [outputs]]] {
    if {[dict get $item cause] eq "area_limit"} {
      lappend faults "left as area_limit: $item"
    }
  }
  set faults
} -result {}

finish
