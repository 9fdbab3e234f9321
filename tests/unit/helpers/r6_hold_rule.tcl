# Hold rule of setup trials in one worker

source [file join [file dirname [info script]] controller.tcl]
set args $::env(HELPER_ARGS)
set config [ecofix::runfile::read [dict get $args runfile]]
set scene [dict get $args scene]

# Load the scene as a worker does
set protected [load_worker_scene $config $scene r6_hold_rule]

# Slack moves in ps that count as none, as a clear move and as a clear loss,
# and the least distance between a margin and any endpoint's hold slack
set still_ps 0.001
set moved_ps 1.0
set lost_ps 0.5
set gap_ps 0.1

# Slack of every endpoint in ps as a dict of {SETUP HOLD}, finite hold only
proc endpoint_slacks {} {
  set result {}
  foreach {pin setup hold} [uplevel #0 $::slack_script] {
    if {[finite $hold]} {
      dict set result $pin [list $setup $hold]
    }
  }
  return $result
}

proc reason {object} {
  return [list violation setup scene $::scene object $object before 0 gain 1]
}

# Try a faster threshold voltage on every cell that a setup pass may swap
set block [ord::get_db_block]
set clock_nets [dict get $protected clock_nets]
set swaps {}
set names {}
foreach inst [$block getInsts] {
  lappend names [$inst getName]
}
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    continue
  }
  if {[[ord::get_db] findMaster ${stem}SL] eq "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  set locked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getName] in $clock_nets || [$net isDoNotTouch])} {
      set locked 1
    }
  }
  if {!$locked} {
    lappend swaps [list eco::swap_vt -inst $name -from $master -to ${stem}SL]
  }
}

set start [endpoint_slacks]
set scan {}
set scan_faults {}
foreach swap $swaps {
  ecofix::worker::trial_begin
  if {[catch {uplevel #0 [concat $swap [list -reason [reason [lindex $swap 2]]]]} message]} {
    ecofix::worker::trial_undo
    puts "r6_hold_rule: skipped $swap: $message"
    continue
  }
  set during [endpoint_slacks]
  ecofix::worker::trial_undo
  set after [endpoint_slacks]
  dict for {pin slacks} $start {
    if {![dict exists $after $pin]} {
      lappend scan_faults [list $swap $pin $slacks gone]
      continue
    }
    lassign $slacks setup hold
    lassign [dict get $after $pin] setup_after hold_after
    if {abs($hold_after - $hold) > $still_ps || abs($setup_after - $setup) > $still_ps} {
      lappend scan_faults [list $swap $pin $slacks [dict get $after $pin]]
    }
  }
  if {[llength $scan_faults] > 0} {
    puts "r6_hold_rule: undo of $swap left slacks changed, scan stopped"
    break
  }
  lappend scan [list $swap $during]
}
puts "r6_hold_rule: [llength $scan] swaps tried"

# Pick an edit, an endpoint and a margin for each situation

# Hold slack of PIN at the start, or empty for an endpoint that was not timed
proc start_hold {pin} {
  if {![dict exists $::start $pin]} {
    return {}
  }
  return [lindex [dict get $::start $pin] 1]
}

# An endpoint below the margin whose hold slack stays put while its setup
# slack moves. The margin lies between it and the next hold slack above it,
# before or during the trial, and below every slack that the swap lowers,
# so no endpoint at all may be reported.
proc pick_unchanged {} {
  set best {}
  foreach entry $::scan {
    lassign $entry swap during
    set values {}
    set ceiling 1e30
    dict for {pin slacks} $during {
      set hold [start_hold $pin]
      if {$hold eq {}} {
        continue
      }
      lappend values $hold [lindex $slacks 1]
      if {[lindex $slacks 1] < $hold - $::still_ps} {
        set ceiling [expr {min($ceiling, [lindex $slacks 1])}]
      }
    }
    set values [lsort -real $values]
    dict for {pin slacks} $during {
      set hold [start_hold $pin]
      if {$hold eq {}} {
        continue
      }
      set move [expr {abs([lindex $slacks 0] - [lindex [dict get $::start $pin] 0])}]
      if {abs([lindex $slacks 1] - $hold) > $::still_ps || $move < $::moved_ps} {
        continue
      }
      set upper $ceiling
      foreach value $values {
        if {$value > $hold + $::still_ps} {
          set upper [expr {min($upper, $value)}]
          break
        }
      }
      if {$upper > 1e29 || $upper - $hold < 2 * $::gap_ps} {
        continue
      }
      if {$best eq {} || $move > [dict get $best move]} {
        set best [dict create swap $swap endpoint $pin move $move \
          margin [format %.2f [expr {($hold + $upper) / 2.0}]]]
      }
    }
  }
  return $best
}

# An endpoint already below the margin that the swap costs slack. The worst
# real hold miss against a margin of 0 is taken when one exists.
proc pick_costly {} {
  set best {}
  foreach entry $::scan {
    lassign $entry swap during
    dict for {pin slacks} $during {
      set hold [start_hold $pin]
      if {$hold eq {}} {
        continue
      }
      set loss [expr {$hold - [lindex $slacks 1]}]
      if {$loss < $::lost_ps} {
        continue
      }
      set rank [expr {$hold < 0 ? 1 : 0}]
      if {$best eq {} || $rank > [dict get $best rank]
          || ($rank == [dict get $best rank] && $hold < [dict get $best hold])
          || ($rank == [dict get $best rank] && $hold == [dict get $best hold]
              && $loss > [dict get $best loss])} {
        set margin [expr {$rank ? 0.0 : [format %.2f [expr {$hold + 1.0}]]}]
        set best [dict create swap $swap endpoint $pin hold $hold loss $loss rank $rank \
          margin $margin]
      }
    }
  }
  return $best
}

# An endpoint above the margin that the swap takes below it, with the
# margin halfway between its slacks before and during the trial
proc pick_crossing {} {
  set best {}
  foreach entry $::scan {
    lassign $entry swap during
    dict for {pin slacks} $during {
      set hold [start_hold $pin]
      if {$hold eq {}} {
        continue
      }
      set loss [expr {$hold - [lindex $slacks 1]}]
      if {$loss < 2 * $::gap_ps + $::lost_ps} {
        continue
      }
      if {$best eq {} || $loss > [dict get $best loss]} {
        set best [dict create swap $swap endpoint $pin loss $loss \
          margin [format %.2f [expr {$hold - $loss / 2.0}]]]
      }
    }
  }
  return $best
}

# Run one trial as the setup pass judges it, then undo it
proc judged_trial {pick} {
  set swap [dict get $pick swap]
  set endpoint [dict get $pick endpoint]
  set margin [dict get $pick margin]
  set before [uplevel #0 $::slack_script]
  set held [endpoint_slacks]
  set baseline [ecofix::query::baseline $margin]
  ecofix::worker::trial_begin
  uplevel #0 [concat $swap [list -reason [reason $endpoint]]]
  set judgement [ecofix::query::judge {} [list $endpoint]]
  set during [endpoint_slacks]
  ecofix::worker::trial_undo
  set after [uplevel #0 $::slack_script]
  lassign [dict get $held $endpoint] setup hold
  lassign [dict get $during $endpoint] setup_during hold_during
  puts "r6_hold_rule: $swap at $endpoint, margin $margin: hold $hold to $hold_during,\
    reported [dict get $judgement hold_worse]"
  return [dict create edit $swap endpoint $endpoint margin $margin baseline $baseline \
    setup $setup setup_during $setup_during hold $hold hold_during $hold_during \
    hold_worse [dict get $judgement hold_worse] judged [dict get $judgement slacks] \
    left [slack_changes [dict create $::scene $before] [dict create $::scene $after]]]
}

set result [dict create scene $scene swaps [llength $swaps] tried [llength $scan] scan_faults $scan_faults]
foreach {situation picker} {unchanged pick_unchanged costly pick_costly crossing pick_crossing} {
  if {[llength $scan_faults] > 0} {
    break
  }
  set pick [$picker]
  if {$pick eq {}} {
    puts "r6_hold_rule: no swap gives the situation $situation"
    continue
  }
  dict set result $situation [judged_trial $pick]
}

set channel [open [dict get $args out] w]
puts $channel $result
close $channel
