# End-to-end run on the basic case

source [file join [file dirname [info script]] common.tcl]

# Run once, two rounds, and judge the start and the result in fresh processes
proc run_basic {} {
  if {[info exists ::run]} {
    return $::run
  }
  set runfile [make_run run basic {rounds 2}]
  set config [read_runfile $runfile]
  set dir [file dirname $runfile]
  set inputs [input_files $config $runfile]
  set hashes [file_hashes $inputs]
  set result [ecofix run $runfile]
  set ::run [dict create config $config dir $dir/eco result $result inputs $inputs hashes $hashes]
  if {[dict get $result status] ni {0 1}} {
    error "ecofix run exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  return $::run
}

proc outputs {} {
  set run [run_basic]
  set dir [dict get $run dir]
  if {[llength [missing_outputs $dir]] > 0} {
    error "the run left no [missing_outputs $dir]"
  }
  return $dir
}

proc start_facts {} {
  if {![info exists ::start_facts]} {
    set ::start_facts [db_facts [dict get [run_basic] config design db]]
  }
  return $::start_facts
}

proc final_facts {} {
  if {![info exists ::final_facts]} {
    set ::final_facts [db_facts [outputs]/final.odb]
  }
  return $::final_facts
}

proc start_timing {} {
  if {![info exists ::start_timing]} {
    set config [dict get [run_basic] config]
    set ::start_timing [time_scenes $config [dict get $config design db]]
  }
  return $::start_timing
}

proc final_timing {} {
  if {![info exists ::final_timing]} {
    set ::final_timing [judge [dict get [run_basic] config] [outputs]/final.odb $::scratch_dir/judge_final]
  }
  return $::final_timing
}

proc changes {} {
  return [parse_changes [outputs]/changes.tcl]
}

proc report {} {
  return [read_report [outputs]]
}

test basic-run-1 {a whole run ends with status 0 or 1 and writes every output} -body {
  set run [run_basic]
  missing_outputs [dict get $run dir]
} -result {}

test basic-run-2 {the run leaves its input files byte for byte unchanged} -body {
  set run [run_basic]
  set changed {}
  dict for {path hash} [file_hashes [dict get $run inputs]] {
    if {[dict get $run hashes $path] ne $hash} {
      lappend changed $path
    }
  }
  set changed
} -result {}

test basic-changes-1 {the change list has the specified structure and commands} -body {
  changelist_faults [changes] $scene_names
} -result {}

test basic-changes-2 {every edit carries a reason with the specified keys} -body {
  set edits [edits_of [changes]]
  if {[llength $edits] == 0} {
    error "the change list holds no edit"
  }
  set faults {}
  foreach edit $edits {
    lassign $edit command arguments
    if {![dict exists $arguments -reason]} {
      lappend faults "$command has no reason"
    } else {
      lappend faults {*}[reason_faults [dict get $arguments -reason] $scene_names]
    }
  }
  set faults
} -result {}

test basic-changes-3 {eco::begin names the start database by its digest and counts} -body {
  lassign [lindex [changes] 0] command arguments
  set facts [start_facts]
  set faults {}
  if {[dict get $arguments -design] ne "basic"} {
    lappend faults "design [dict get $arguments -design]"
  }
  if {[digest_matches $facts [dict get $arguments -digest]] eq ""} {
    lappend faults "digest [dict get $arguments -digest] is not the start's under any reading: [dict get $facts digests]"
  }
  if {[dict get $arguments -cells] != [dict get $facts instance_count]} {
    lappend faults "cells [dict get $arguments -cells], not [dict get $facts instance_count]"
  }
  if {[dict get $arguments -nets] ni [list [dict get $facts net_count] [dict get $facts signal_net_count]]} {
    lappend faults "nets [dict get $arguments -nets], not [dict get $facts net_count] or\
      [dict get $facts signal_net_count] without the supply nets"
  }
  set faults
} -result {}

test basic-changes-4 {eco::end gives the digest of the final database} -body {
  lassign [lindex [changes] end] command arguments
  set reading [digest_matches [final_facts] [dict get $arguments -digest]]
  expr {$reading ne "" ? "matched" : "no reading of [dict get [final_facts] digests] matches [dict get $arguments -digest]"}
} -result matched

test basic-changes-5 {each round routes the nets that its buffers and delay cells split} -body {
  set faults {}
  set needed {}
  foreach change [changes] {
    lassign $change command arguments
    switch -- $command {
      eco::round {
        set needed {}
      }
      eco::insert_buffer - eco::insert_delay - eco::clone {
        if {[dict exists $arguments -new_net]} {
          lappend needed [dict get $arguments -new_net]
        }
        if {[dict exists $arguments -net]} {
          lappend needed [dict get $arguments -net]
        }
      }
      eco::route {
        foreach net $needed {
          if {$net ni [dict get $arguments -nets]} {
            lappend faults "round [dict get $arguments -round] does not route $net"
          }
        }
      }
    }
  }
  set faults
} -result {}

test basic-report-1 {the report gives every scene's figures before and after} -body {
  if {![file exists [outputs]/report.txt] || [file size [outputs]/report.txt] == 0} {
    error "report.txt is missing or empty"
  }
  report_field_faults [report] $scene_names
} -result {}

test basic-report-2 {every violation left has a listed cause and its figures} -body {
  left_faults [report_left [report]]
} -result {}

test basic-report-3 {a run that leaves area_limit or unimproved ends with status 1} -body {
  set misses [misses_in [report_left [report]]]
  set status [dict get [run_basic] result status]
  expr {[llength $misses] == 0 || $status == 1 ? "consistent" : "status $status with [llength $misses] misses"}
} -result consistent

test basic-report-4 {the report lists every violation that a fresh judge still sees} -body {
  unlisted_violations [final_timing] [final_facts] [report_left [report]] 1.0
} -result {}

test basic-placement-1 {the final placement is legal in a fresh process} -body {
  set check [helper check_placement.tcl [dict create db [outputs]/final.odb]]
  dict get $check legal
} -result 1

test basic-r1-1 {a hold fix on the filled block places its delay cell where fill stood} -body {
  set start [start_facts]
  if {[dict get $start free_with_fill] > 0} {
    error "the start is not filled: [dict get $start free_with_fill] um2 free"
  }
  set final [final_facts]
  set placed {}
  foreach change [changes] {
    lassign $change command arguments
    if {$command ne "eco::insert_delay"} {
      continue
    }
    set name [dict get $arguments -inst]
    if {![dict exists $final instances $name]} {
      continue
    }
    set box [dict get $final instances $name box]
    dict for {other inst} [dict get $start instances] {
      if {[dict get $inst type] eq "CORE_SPACER" && [boxes_overlap $box [dict get $inst box]]} {
        lappend placed $name
        break
      }
    }
  }
  expr {[llength $placed] > 0 ? "placed" : "no delay cell stands where fill stood"}
} -result placed

test basic-r1-2 {the hold misses at the fast corner are repaired} -body {
  set misses {}
  foreach scene {func/fast half/fast} {
    dict for {pin slacks} [dict get [start_timing] $scene endpoints] {
      set before [dict get $slacks hold]
      if {$before eq "none" || $before >= 0} {
        continue
      }
      set after [endpoint_slack [final_timing] $scene $pin hold]
      if {$after < 0} {
        lappend misses "$scene $pin $before -> $after"
      }
    }
  }
  if {[llength $misses] == 0} {
    set start_count [dict get [start_timing] func/fast figures hold_count]
    if {$start_count == 0} {
      error "the start has no hold miss at the fast corner"
    }
  }
  set misses
} -result {}

test basic-r4-1 {the long net's slew and capacitance violations are repaired} -body {
  set facts [start_facts]
  set pins [dict get $facts nets far_net pins]
  set before {}
  set after {}
  foreach scene $scene_names {
    foreach {timing list} [list [start_timing] before [final_timing] after] {
      dict for {kind items} [dict get $timing $scene electrical] {
        foreach item $items {
          if {[lindex $item 0] in $pins} {
            lappend $list "$scene $kind $item"
          }
        }
      }
    }
  }
  if {[llength $before] == 0} {
    error "the start shows no violation on far_net"
  }
  set after
} -result {}

test basic-r9-1 {every clock net keeps its wires} -body {
  set start [start_facts]
  set final [final_facts]
  set changed {}
  foreach net [dict get $start clock_nets] {
    if {![dict exists $final nets $net]} {
      lappend changed "$net is gone"
    } elseif {[dict get $start nets $net wire] ne [dict get $final nets $net wire]} {
      lappend changed $net
    }
  }
  if {[llength [dict get $start clock_nets]] < 3} {
    error "the start has too few clock nets: [dict get $start clock_nets]"
  }
  set changed
} -result {}

test basic-r9-2 {registers beside the upsized driver stay where they were} -body {
  set start [start_facts]
  set final [final_facts]
  set moved {}
  dict for {name inst} [dict get $start instances] {
    if {![string match DFF* [dict get $inst master]] && $name ni {u_far_src u_keep_src}} {
      continue
    }
    if {![dict exists $final instances $name]} {
      lappend moved "$name is gone"
      continue
    }
    foreach key {x y orient} {
      if {[dict get $inst $key] ne [dict get $final instances $name $key]} {
        lappend moved "$name $key [dict get $inst $key] -> [dict get $final instances $name $key]"
      }
    }
  }
  set moved
} -result {}

test basic-r9-3 {the driver between the registers was edited} -body {
  set edited 0
  foreach edit [edits_of [changes]] {
    lassign $edit command arguments
    if {([dict exists $arguments -inst] && [dict get $arguments -inst] eq "u_far_drv")
        || ([dict exists $arguments -net] && [dict get $arguments -net] eq "far_net")} {
      set edited 1
    }
  }
  set edited
} -result 1

test basic-dont-touch-1 {the dont-touch chain is untouched} -body {
  set start [start_facts]
  set final [final_facts]
  set faults {}
  dict for {name inst} [dict get $start instances] {
    if {[dict get $inst dont_touch]} {
      set now [dict get $final instances $name]
      foreach key {master x y orient} {
        if {[dict get $inst $key] ne [dict get $now $key]} {
          lappend faults "$name $key changed"
        }
      }
    }
  }
  dict for {name net} [dict get $start nets] {
    if {[dict get $net dont_touch]} {
      foreach key {pins wire} {
        if {[dict get $net $key] ne [dict get $final nets $name $key]} {
          lappend faults "net $name $key changed"
        }
      }
    }
  }
  foreach edit [edits_of [changes]] {
    lassign $edit command arguments
    set touched {}
    foreach key {-inst -net} {
      if {[dict exists $arguments $key]} {
        lappend touched [dict get $arguments $key]
      }
    }
    if {[dict exists $arguments -loads]} {
      lappend touched {*}[dict get $arguments -loads]
    }
    foreach name $touched {
      if {[string match u_keep_* $name] || [string match keep_* $name]} {
        lappend faults "$command touches $name"
      }
    }
  }
  set faults
} -result {}

test basic-dont-touch-2 {the chain's setup violation is left with cause dont_touch} -body {
  set slack [endpoint_slack [final_timing] func/slow u_keep_cap/D setup]
  if {$slack >= 0} {
    error "u_keep_cap/D meets setup after the run ($slack ps), which only an edit on the chain could do"
  }
  set item [left_mentions [report_left [report]] u_keep_cap/D]
  expr {$item eq "" ? "not listed" : [dict get $item cause]}
} -result dont_touch

test basic-r2-1 {router markers of the kept round's database equal the final database's} -body {
  set final [final_facts]
  set kept ""
  foreach db [lsort [glob -nocomplain [outputs]/round_*/*.odb]] {
    set facts [db_facts $db]
    if {[layout_of $facts] eq [layout_of $final]} {
      set kept $db
    }
  }
  if {$kept eq ""} {
    error "no round database matches final.odb's netlist and placement"
  }
  set round_markers [dict get [helper markers.tcl [dict create db $kept]] markers]
  set final_markers [dict get [helper markers.tcl [dict create db [outputs]/final.odb]] markers]
  list $round_markers $final_markers [expr {$round_markers == $final_markers}]
} -match glob -result {* * 1}

test basic-r5-1 {an endpoint that the first round made worse is repaired by the end} -body {
  set round_db [lindex [lsort [glob -nocomplain [outputs]/round_1/*.odb]] 0]
  if {$round_db eq ""} {
    error "no database in round_1"
  }
  set config [dict get [run_basic] config]
  set round [judge $config $round_db $::scratch_dir/judge_round_1]
  set regressed {}
  set unrepaired {}
  foreach scene $scene_names {
    set corner [lindex [split $scene /] 1]
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    dict for {pin slacks} [dict get [start_timing] $scene endpoints] {
      set start [dict get $slacks $check]
      set middle [endpoint_slack $round $scene $pin $check]
      if {$start eq "none" || $middle eq "none" || $start < 0 || $middle >= 0} {
        continue
      }
      lappend regressed "$scene $pin"
      set end [endpoint_slack [final_timing] $scene $pin $check]
      if {$end < 0} {
        lappend unrepaired "$scene $check $pin $start -> $middle -> $end"
      }
    }
  }
  if {[llength $regressed] == 0} {
    error "round 1 made no endpoint fail, so this case does not exercise the rule"
  }
  set unrepaired
} -result {}

finish
