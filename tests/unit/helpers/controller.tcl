# Controller session for tests of the tool's procedures

# Source the tool through its entry file, which runs nothing without arguments
if {[info exists ::env(ECOFIX_ARGS)]} {
  unset ::env(ECOFIX_ARGS)
}
source $::env(ECOFIX_LIB)/main.tcl

# Load the layout without fill, as every process of a run holds it
proc load_layout {config} {
  read_db [dict get $config design db]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
    }
  }
  file mkdir [dict get $config output]/log
}

# Load one scene as a worker does, with its clock and dont-touch objects
# protected, and return those objects
proc load_worker_scene {config scene label} {
  set ecofix::edits::role worker
  set problems [ecofix::load::scene $config $scene]
  if {[llength $problems] > 0} {
    error "$label: scene $scene has input problems: $problems"
  }
  set protected [ecofix::worker::protected]
  ecofix::worker::protect [dict get $protected clock_nets] [dict get $protected dont_touch_insts] \
    [dict get $protected dont_touch_nets]
  puts "$label: scene $scene loaded"
  return $protected
}

# Nearest gap in the rows that takes MASTER, found without the tool's placer
proc free_origin {master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
        lappend taken [list [$ibox xMin] [$ibox xMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin]} {
        lappend taken [list [$bbox xMin] [$bbox xMax]]
      }
    }
    set site [[$row getSite] getWidth]
    set reach [$box xMin]
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval start end
      if {$start - $reach >= $width} {
        set left [expr {$reach + (($x - $reach) / $site) * $site}]
        set left [expr {max($reach, min($left, $start - $width))}]
        set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
        if {$left + $width <= $start} {
          set distance [expr {abs($left - $x) + abs([$box yMin] - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left [$box yMin] [$row getOrient]]
          }
        }
      }
      set reach [expr {max($reach, $end)}]
    }
  }
  if {$best eq ""} {
    error "controller: no free site for $master_name"
  }
  return [lrange $best 1 end]
}

# Slack of every endpoint, as a worker evaluates it
set slack_script {
  set ecofix_test_slacks {}
  foreach ecofix_test_pin [sta::endpoints] {
    lappend ecofix_test_slacks [get_full_name $ecofix_test_pin] \
      [get_property $ecofix_test_pin slack_max] [get_property $ecofix_test_pin slack_min]
  }
  set ecofix_test_slacks
}

# An endpoint without a finite slack is not timed, so it may come and go
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Endpoints whose slack differs, compared by pin because the order may change
proc slack_changes {before after} {
  set changes {}
  dict for {scene slacks} $before {
    set now {}
    foreach {pin setup hold} [dict get $after $scene] {
      dict set now $pin [list $setup $hold]
    }
    foreach {pin setup hold} $slacks {
      if {![dict exists $now $pin]} {
        if {[finite $setup] || [finite $hold]} {
          lappend changes [list $scene $pin gone]
        }
        continue
      }
      lassign [dict get $now $pin] setup_now hold_now
      dict unset now $pin
      foreach value [list $setup $hold] value_now [list $setup_now $hold_now] check {setup hold} {
        if {$value eq $value_now} {
          continue
        }
        if {[string is double -strict $value] && [string is double -strict $value_now]
            && abs($value) < 1e20 && abs($value_now) < 1e20 && abs($value - $value_now) <= 1e-3} {
          continue
        }
        lappend changes [list $scene $pin $check $value $value_now]
      }
    }
    dict for {pin slacks} $now {
      if {[finite [lindex $slacks 0]] || [finite [lindex $slacks 1]]} {
        lappend changes [list $scene $pin new]
      }
    }
  }
  return $changes
}
