# End-to-end run on the SRAM pin edge case

source [file join [file dirname [info script]] common.tcl]

proc run_sram {} {
  if {[info exists ::run]} {
    return $::run
  }
  set runfile [make_run run sram {rounds 1}]
  set config [read_runfile $runfile]
  set result [ecofix run $runfile]
  set ::run [dict create config $config dir [file dirname $runfile]/eco result $result]
  if {[dict get $result status] ni {0 1}} {
    error "ecofix run exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  return $::run
}

proc outputs {} {
  set dir [dict get [run_sram] dir]
  if {[llength [missing_outputs $dir]] > 0} {
    error "the run left no [missing_outputs $dir]"
  }
  return $dir
}

proc start_facts {} {
  if {![info exists ::start_facts]} {
    set ::start_facts [db_facts [dict get [run_sram] config design db]]
  }
  return $::start_facts
}

proc start_timing {} {
  if {![info exists ::start_timing]} {
    set config [dict get [run_sram] config]
    set ::start_timing [time_scenes $config [dict get $config design db]]
  }
  return $::start_timing
}

proc final_timing {} {
  if {![info exists ::final_timing]} {
    set ::final_timing [judge [dict get [run_sram] config] [outputs]/final.odb $::scratch_dir/judge_final]
  }
  return $::final_timing
}

proc final_facts {} {
  if {![info exists ::final_facts]} {
    set ::final_facts [db_facts [outputs]/final.odb]
  }
  return $::final_facts
}

proc left {} {
  return [report_left [read_report [outputs]]]
}

# SRAM input pins that miss hold at the fast corner at the start
proc pin_edge_misses {} {
  set misses {}
  foreach scene {func/fast half/fast} {
    dict for {pin slacks} [dict get [start_timing] $scene endpoints] {
      if {[string match u_ram/* $pin] && [dict get $slacks hold] ne "none" && [dict get $slacks hold] < 0} {
        lappend misses [list $scene $pin]
      }
    }
  }
  return $misses
}

test sram-case-1 {the case is filled and holds hold misses at the SRAM pins beside a blocked channel} -body {
  set facts [start_facts]
  list [expr {[dict get $facts free_with_fill] == 0}] [llength [dict get $facts blockages]] \
    [expr {[llength [pin_edge_misses]] >= 10}]
} -result {1 1 1}

test sram-run-1 {a whole run ends with status 0 or 1 and writes every output} -body {
  missing_outputs [dict get [run_sram] dir]
} -result {}

test sram-pin-edge-1 {each hold miss at an SRAM pin is repaired or left as no_room with its evidence} -body {
  set faults {}
  foreach miss [pin_edge_misses] {
    lassign $miss scene pin
    set after [endpoint_slack [final_timing] $scene $pin hold]
    if {$after >= 0} {
      continue
    }
    set item [left_mentions [left] $pin]
    if {$item eq ""} {
      lappend faults "$scene $pin at $after ps is not listed"
    } elseif {[dict get $item cause] ne "no_room"} {
      lappend faults "$scene $pin is left as [dict get $item cause]"
    } elseif {[llength [left_faults [list $item]]] > 0 || [dict size $item] < 3} {
      lappend faults "$scene $pin is left as no_room without evidence: $item"
    }
  }
  set faults
} -result {}

test sram-pin-edge-2 {no new cell stands in the blocked channel beside the SRAM pins} -body {
  set start [start_facts]
  set final [final_facts]
  set faults {}
  dict for {name inst} [dict get $final instances] {
    if {[dict exists $start instances $name] || [dict get $inst type] eq "CORE_SPACER"} {
      continue
    }
    foreach blockage [dict get $start blockages] {
      if {[boxes_overlap [dict get $inst box] $blockage]} {
        lappend faults "$name stands in the channel at [dict get $inst box]"
      }
    }
  }
  set faults
} -result {}

test sram-placement-1 {the final placement is legal in a fresh process} -body {
  dict get [helper check_placement.tcl [dict create db [outputs]/final.odb]] legal
} -result 1

test sram-clock-1 {the SRAM clock pin's capacitance violation is left as clock_net with its wires intact} -body {
  set pins {}
  dict for {kind items} [dict get [start_timing] func/slow electrical] {
    foreach item $items {
      lappend pins [lindex $item 0]
    }
  }
  set clock_pin [lsearch -inline -glob $pins clkbuf*]
  if {$clock_pin eq ""} {
    error "the start shows no clock buffer over its limit: $pins"
  }
  set net [net_of_pin [start_facts] $clock_pin]
  set item [left_mentions [left] $clock_pin]
  if {$item eq ""} {
    set item [left_mentions [left] $net]
  }
  set wires [expr {[dict get [start_facts] nets $net wire] eq [dict get [final_facts] nets $net wire]}]
  list [expr {$item eq "" ? "not listed" : [dict get $item cause]}] $wires
} -result {clock_net 1}

finish
