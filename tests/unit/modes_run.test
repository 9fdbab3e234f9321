# End-to-end run on the mode conflict case, with its replays

source [file join [file dirname [info script]] common.tcl]

proc run_modes {} {
  if {[info exists ::run]} {
    return $::run
  }
  set runfile [make_run run modes {rounds 1}]
  set config [read_runfile $runfile]
  set inputs [input_files $config $runfile]
  set hashes [file_hashes $inputs]
  set result [ecofix run $runfile]
  set ::run [dict create config $config dir [file dirname $runfile]/eco result $result \
    inputs $inputs hashes $hashes]
  if {[dict get $result status] ni {0 1}} {
    error "ecofix run exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  return $::run
}

proc outputs {} {
  set dir [dict get [run_modes] dir]
  if {[llength [missing_outputs $dir]] > 0} {
    error "the run left no [missing_outputs $dir]"
  }
  return $dir
}

proc start_timing {} {
  if {![info exists ::start_timing]} {
    set config [dict get [run_modes] config]
    set ::start_timing [time_scenes $config [dict get $config design db]]
  }
  return $::start_timing
}

proc final_timing {} {
  if {![info exists ::final_timing]} {
    set ::final_timing [judge [dict get [run_modes] config] [outputs]/final.odb $::scratch_dir/judge_final]
  }
  return $::final_timing
}

proc final_facts {} {
  if {![info exists ::final_facts]} {
    set ::final_facts [db_facts [outputs]/final.odb]
  }
  return $::final_facts
}

proc report {} {
  return [read_report [outputs]]
}

test modes-run-1 {a whole run ends with status 0 or 1 and writes every output} -body {
  missing_outputs [dict get [run_modes] dir]
} -result {}

test modes-run-2 {the run leaves its input files byte for byte unchanged} -body {
  set run [run_modes]
  set changed {}
  dict for {path hash} [file_hashes [dict get $run inputs]] {
    if {[dict get $run hashes $path] ne $hash} {
      lappend changed $path
    }
  }
  set changed
} -result {}

test modes-changes-1 {the change list has the specified structure and every edit a reason} -body {
  changelist_faults [parse_changes [outputs]/changes.tcl] $scene_names
} -result {}

test modes-report-1 {the report's figures and causes follow the specification} -body {
  concat [report_field_faults [report] $scene_names] [left_faults [report_left [report]]]
} -result {}

test modes-report-2 {the report lists every violation that a fresh judge still sees} -body {
  unlisted_violations [final_timing] [final_facts] [report_left [report]] 1.0
} -result {}

test modes-placement-1 {the final placement is legal in a fresh process} -body {
  dict get [helper check_placement.tcl [dict create db [outputs]/final.odb]] legal
} -result 1

test modes-two-mode-1 {the case holds a hold miss in mode half at a tight func setup path} -body {
  set timing [start_timing]
  set hold [endpoint_slack $timing half/fast u_mode_cap/D hold]
  set setup [endpoint_slack $timing func/slow u_mode_cap/D setup]
  set func_hold [endpoint_slack $timing func/fast u_mode_cap/D hold]
  list [expr {$hold < -20}] [expr {$setup > 0 && $setup < 30}] [expr {$func_hold >= 0}]
} -result {1 1 1}

test modes-two-mode-2 {a hold fix for mode half does not cost mode func its setup margin} -body {
  set margin 10
  set noise 7
  set start [endpoint_slack [start_timing] func/slow u_mode_cap/D setup]
  set final [endpoint_slack [final_timing] func/slow u_mode_cap/D setup]
  set floor [expr {min($start, $margin) - $noise}]
  expr {$final >= $floor ? "kept" : "func/slow setup fell from $start to $final ps"}
} -result kept

test modes-two-mode-3 {the hold miss in mode half is repaired or left with a cause} -body {
  set final [endpoint_slack [final_timing] half/fast u_mode_cap/D hold]
  if {$final >= 0} {
    return repaired
  }
  set item [left_mentions [report_left [report]] u_mode_cap/D]
  expr {$item eq "" ? "not listed at $final ps" : "left [dict get $item cause]"}
} -match regexp -result {^(repaired|left (setup_margin|dont_touch))$}

test modes-slow-fast-1 {the case holds setup misses beside near hold misses at the fast corner} -body {
  set timing [start_timing]
  set faults {}
  foreach group {0 1 2 3} {
    set pin u_fan_${group}_0/D
    if {[endpoint_slack $timing func/slow $pin setup] >= 0} {
      lappend faults "$pin meets setup at the start"
    }
  }
  set near [endpoint_slack $timing func/fast u_fan_0_0/D hold]
  if {$near < 0 || $near > 10} {
    lappend faults "u_fan_0_0/D hold slack at the start is $near ps"
  }
  set faults
} -result {}

test modes-slow-fast-2 {no setup fix at slow breaks hold at the fast corner} -body {
  set broken {}
  foreach scene {func/fast half/fast} {
    dict for {pin slacks} [dict get [start_timing] $scene endpoints] {
      if {![string match u_fan_* $pin]} {
        continue
      }
      set before [dict get $slacks hold]
      set after [endpoint_slack [final_timing] $scene $pin hold]
      if {$before >= 0 && $after < 0} {
        lappend broken "$scene $pin $before -> $after"
      }
    }
  }
  set broken
} -result {}

test modes-replay-1 {a replay on a fresh copy matches the run's netlist and placement} -body {
  set dir [scratch replay_same]
  set config [dict get [run_modes] config]
  file copy [dict get $config design db] $dir/start.odb
  set result [ecofix replay -db $dir/start.odb -changes [outputs]/changes.tcl -out $dir/replayed.odb]
  if {[dict get $result status] ni {0 1} || ![file exists $dir/replayed.odb]} {
    error "replay exited with status [dict get $result status]:\n[string range [dict get $result output] end-1200 end]"
  }
  set replayed [db_facts $dir/replayed.odb]
  set differences [layout_differences [layout_of [final_facts]] [layout_of $replayed]]
  lassign [lindex [parse_changes [outputs]/changes.tcl] end] command arguments
  if {[digest_matches $replayed [dict get $arguments -digest]] eq ""} {
    lappend differences "the replay's digest is not eco::end's"
  }
  set differences
} -result {}

test modes-replay-2 {a replay on a different database stops at the first command and writes nothing} -body {
  set dir [scratch replay_other]
  set config [dict get [run_modes] config]
  set changes [parse_changes [outputs]/changes.tcl]
  set target u_long_1
  foreach edit [edits_of $changes] {
    lassign $edit command arguments
    if {$command in {eco::swap_vt eco::resize eco::move} && [dict exists $arguments -inst]} {
      set target [dict get $arguments -inst]
      break
    }
  }
  helper break_db.tcl [dict create db [dict get $config design db] operation [list move $target 2] \
    to $dir/other.odb]
  set before [file_hashes [list $dir/other.odb [outputs]/changes.tcl]]
  set result [ecofix replay -db $dir/other.odb -changes [outputs]/changes.tcl -out $dir/replayed.odb]
  set faults {}
  if {[dict get $result status] != 2} {
    lappend faults "exit status [dict get $result status], not 2"
  }
  if {![has_error_line [dict get $result output]]} {
    lappend faults "no 'ecofix: error:' line"
  } else {
    set message [string range [dict get $result output] [string first "ecofix: error:" [dict get $result output]] end]
    if {![regexp -nocase {digest|eco::begin} $message]} {
      lappend faults "the error does not name the start digest: [string range $message 0 300]"
    }
  }
  if {[file exists $dir/replayed.odb]} {
    lappend faults "the replay wrote its database"
  }
  if {[file_hashes [list $dir/other.odb [outputs]/changes.tcl]] ne $before} {
    lappend faults "the replay changed its inputs"
  }
  set faults
} -result {}

finish
