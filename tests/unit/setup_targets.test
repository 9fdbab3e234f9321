# Setup targets, keep rules and causes

source [file join [file dirname [info script]] common.tcl]

set slow_scenes {func/slow half/slow}
set target_share 0.4
set default_noise_ps 7
set tolerance_ps 0.05

# The log prints targets to 0.1 ps and the report start TNS to 0.001 ps
set log_ps 0.06

# The tool rounds a trial's figures to 0.01 ps before it compares them
# with noise_ps, so a kept gain may read this much under it here
set rounding_ps 0.02

# A clean replay of the kept edits ends up to 0.7 ps from the pass's own
# slacks on basic, because an undo in the workers leaves some slacks moved.
# Endpoints this close to zero are not judged.
set replay_band_ps 1.0

set setup_causes {pass_limit area_limit hold_margin unimproved no_room at_max_drive dont_touch}

# Planned rounds on copies of the cases. A 1 ps noise_ps keeps gains that
# 30 ps refuses. On modes, a 45 ps hold margin puts the fast paths that share
# the last gate of the setup misses below the margin, and 0.005 minutes
# (0.3 s) ends the pass inside its first sweep.
set small_noise_ps 1
set large_noise_ps 30
set plan_table {
  basic_noise_7 {basic {}}
  basic_noise_1 {basic {noise_ps 1}}
  basic_noise_30 {basic {noise_ps 30}}
  basic_no_setup {basic {setup_minutes 0}}
  basic_one_sweep {basic {setup_sweeps 1}}
  modes_budget {modes {setup_minutes 0.005}}
  modes_hold {modes {hold_margin_ps 45}}
}

proc plan {name} {
  if {[info exists ::plans($name)]} {
    return $::plans($name)
  }
  lassign [dict get $::plan_table $name] case options
  set runfile [make_run plan_$name $case [dict merge {rounds 1} $options]]
  set result [ecofix -timeout 900 run $runfile -no_route]
  set dir [file dirname $runfile]/eco
  if {[dict get $result status] ni {0 1}} {
    error "ecofix run -no_route on $name exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  foreach file {changes.tcl report.json} {
    if {![file exists $dir/$file]} {
      error "ecofix run -no_route on $name wrote no $file"
    }
  }
  set ::plans($name) [dict create case $case options $options runfile $runfile dir $dir \
    config [read_runfile $runfile] output [dict get $result output]]
  return $::plans($name)
}

proc plan_option {name key default} {
  set options [dict get [plan $name] options]
  return [expr {[dict exists $options $key] ? [dict get $options $key] : $default}]
}

proc plan_report {name} {
  if {![info exists ::reports($name)]} {
    set ::reports($name) [read_report [dict get [plan $name] dir]]
  }
  return $::reports($name)
}

proc start_figure {name scene key} {
  set figures [report_figures [plan_report $name] $scene before]
  if {$figures eq ""} {
    error "$name: the report gives no start figures for $scene"
  }
  return [dict get $figures $key]
}

# The tool's output, and its log files when the output lacks a line
proc plan_lines {name pattern} {
  set lines [lsearch -all -inline -regexp [split [dict get [plan $name] output] \n] $pattern]
  if {[llength $lines] == 0} {
    foreach path [lsort [glob -nocomplain [dict get [plan $name] dir]/log/*.log]] {
      lappend lines {*}[lsearch -all -inline -regexp [split [read_text $path] \n] $pattern]
    }
  }
  return $lines
}

# The first target that the log gives for each slow scene
proc logged_targets {name} {
  set targets {}
  foreach line [plan_lines $name {setup:.*\ytarget -?[0-9.]+ ps}] {
    if {[regexp {setup: (\S+) .*\ytarget (-?[0-9.]+) ps} $line -> scene target]
        && $scene in $::slow_scenes && ![dict exists $targets $scene]} {
      dict set targets $scene $target
    }
  }
  return $targets
}

# Targets and WNS goals by the specification, before any route
proc expected_targets {name} {
  set noise [plan_option $name noise_ps $::default_noise_ps]
  set result {}
  foreach scene $::slow_scenes {
    set start_tns [start_figure $name $scene setup_tns]
    set start_wns [start_figure $name $scene setup_wns]
    set goal [expr {$start_wns < 0 ? $start_wns + $noise : ""}]
    dict set result $scene [dict create start_tns $start_tns \
      tns [expr {min(0.0, $::target_share * $start_tns + $noise)}] wns $goal]
  }
  return $result
}

# The plan's edits replayed in the workers, one kept candidate at a time
proc steps {name} {
  if {[info exists ::steps($name)]} {
    return $::steps($name)
  }
  set dir [scratch steps_$name]
  set config [dict get [plan $name] config]
  dict set config output $dir/eco
  set runfile [write_runfile $dir/run.tcl $config]
  set probes {}
  if {[plan_option $name hold_margin_ps 0] > 0} {
    set seen {}
    foreach item [setup_entries $name] {
      set pin [dict get $item object]
      if {[dict get $item cause] eq "hold_margin" && $pin ni $seen} {
        lappend probes [list [dict get $item scene] $pin]
        lappend seen $pin
      }
    }
  }
  say "replaying the edits of $name in the workers"
  set ::steps($name) [helper setup_steps.tcl [dict create runfile $runfile \
    changes [dict get [plan $name] dir]/changes.tcl \
    hold_margin_ps [plan_option $name hold_margin_ps 0] probes $probes] 900]
  return $::steps($name)
}

proc scene_figures {slacks} {
  set tns 0.0
  set wns ""
  foreach {pin setup hold} $slacks {
    if {![finite $setup]} {
      continue
    }
    if {$setup < 0} {
      set tns [expr {$tns + $setup}]
    }
    if {$wns eq "" || $setup < $wns} {
      set wns $setup
    }
  }
  return [list $tns $wns]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc counted {change} {
  return [expr {abs($change) <= $::tolerance_ps ? 0.0 : $change}]
}

# Hold endpoints that a step pushed below the margin, or cost slack below it
proc hold_faults {before after margin} {
  set faults {}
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
      if {$hold_now < $margin && ($hold >= $margin + $::tolerance_ps || $hold_now < $hold - $::tolerance_ps)} {
        lappend faults "$scene $pin hold $hold -> $hold_now"
      }
    }
  }
  return $faults
}

# Judge every kept setup candidate of a plan by the keep rules, from the
# states before and after it. Returns one record a candidate.
proc judged_steps {name} {
  if {[info exists ::judged($name)]} {
    return $::judged($name)
  }
  set noise [plan_option $name noise_ps $::default_noise_ps]
  set margin [plan_option $name hold_margin_ps 0]
  set targets [expected_targets $name]
  set result [steps $name]
  set before [dict get $result start]
  set records {}
  set index 0
  set first 1
  foreach step [dict get $result steps] {
    incr index
    if {[dict get $step pass] ne "setup"} {
      set before $step
      continue
    }

    # Check that the replay starts where the pass started
    if {$first} {
      set first 0
      foreach line [plan_lines $name {setup: \S+/slow TNS -?[0-9.]+ ps, target}] {
        regexp {setup: (\S+) TNS (-?[0-9.]+) ps} $line -> scene logged
        lassign [scene_figures [dict get $before slacks $scene]] tns
        if {abs($tns - $logged) > $::log_ps} {
          error "$name: the replay starts the setup pass at $scene TNS $tns ps, the log at $logged ps"
        }
      }
    }

    set faults {}
    set closer 0
    set summed 0.0
    set weighted 0.0
    foreach scene [dict keys [dict get $step slacks]] {
      lassign [scene_figures [dict get $before slacks $scene]] tns wns
      lassign [scene_figures [dict get $step slacks $scene]] tns_now wns_now
      if {$wns_now ne "" && $wns_now < 0 && $wns_now < $wns - $::tolerance_ps} {
        lappend faults "setup WNS of $scene from $wns to $wns_now"
      }
      foreach key {slew_count cap_count} {
        set count [dict get $before figures $scene $key]
        set count_now [dict get $step figures $scene $key]
        if {$count_now > $count} {
          lappend faults "$key of $scene from $count to $count_now"
        }
      }
      if {$scene ni $::slow_scenes} {
        continue
      }
      set target [dict get $targets $scene tns]
      set goal [dict get $targets $scene wns]
      set start_tns [dict get $targets $scene start_tns]
      set tns_gain [counted [expr {$tns_now - $tns}]]
      set wns_gain [counted [expr {$wns_now - $wns}]]
      if {$tns < $target && $tns_gain < 0} {
        lappend faults "TNS of $scene from $tns, below its target $target, to $tns_now"
      }
      if {$tns >= $target && $tns_now < $target - $::tolerance_ps} {
        lappend faults "TNS of $scene from $tns to $tns_now, below its target $target"
      }
      set tns_weight [expr {$start_tns < 0 && $tns < 0 ? $tns / $start_tns : 0.0}]
      if {$tns < $target} {
        set tns_weight [expr {$tns_weight + 1.0}]
      }
      set wns_weight [expr {$goal ne "" && $wns < $goal ? 1.0 : 0.0}]
      set weighted [expr {$weighted + $tns_weight * $tns_gain + $wns_weight * max(0.0, $wns_gain)}]
      if {($tns < $target && $tns_gain > 0) || ($wns_weight > 0 && $wns_gain > 0)} {
        set closer 1
      }
      set summed [expr {$summed + $tns_now - $tns}]
    }
    lappend faults {*}[hold_faults [dict get $before slacks] [dict get $step slacks] $margin]
    if {$weighted <= 0} {
      lappend faults "no positive weighted gain ($weighted)"
    }
    if {!$closer && $summed <= $noise - $::rounding_ps} {
      lappend faults [format "past every target, summed TNS gain %.2f ps is not above noise_ps %s" $summed $noise]
    }
    lappend records [dict create index $index commands [dict get $step commands] closer $closer \
      summed $summed faults $faults]
    set before $step
  }
  set ::judged($name) $records
  return $records
}

# Entries of the report for the setup endpoints of the slow scenes
proc setup_entries {name} {
  set entries {}
  foreach item [report_left [plan_report $name]] {
    set kind ""
    foreach key {kind violation} {
      if {[dict exists $item $key]} {
        set kind [dict get $item $key]
      }
    }
    if {$kind ne "" && $kind ne "setup"} {
      continue
    }
    if {![dict exists $item object] || ![dict exists $item scene] || [dict get $item scene] ni $::slow_scenes} {
      continue
    }
    lappend entries $item
  }
  return $entries
}

proc setup_edits {name} {
  set edits {}
  foreach edit [edits_of [parse_changes [dict get [plan $name] dir]/changes.tcl]] {
    lassign $edit command arguments
    if {[dict get $arguments -reason violation] eq "setup"} {
      lappend edits $edit
    }
  }
  return $edits
}

# Targets

test setup-targets-formula-1 {before any route each slow scene's logged target is min(0, 0.4 S + noise_ps)} -body {
  set faults {}
  set capped 0
  foreach name {basic_noise_7 basic_noise_1 basic_noise_30 modes_hold} {
    set logged [logged_targets $name]
    dict for {scene expected} [expected_targets $name] {
      set noise [plan_option $name noise_ps $default_noise_ps]
      if {$target_share * [dict get $expected start_tns] + $noise > 0} {
        incr capped
      }
      if {![dict exists $logged $scene]} {
        lappend faults "$name: the log gives no target for $scene"
        continue
      }
      say [format "%s %s: start TNS %.3f ps, noise_ps %s, target %s ps logged, %.3f ps expected" \
        $name $scene [dict get $expected start_tns] $noise [dict get $logged $scene] [dict get $expected tns]]
      if {abs([dict get $logged $scene] - [dict get $expected tns]) > $log_ps} {
        lappend faults "$name $scene: target [dict get $logged $scene] ps, expected [format %.3f [dict get $expected tns]] ps"
      }
    }
  }
  if {$capped == 0} {
    error "no plan raises a target above zero, so the cap at zero is not shown"
  }
  set faults
} -result {}

# Keep rules

test setup-targets-keep-1 {every kept setup candidate obeys the keep rules, replayed one by one in the workers} -body {
  set faults {}
  foreach name {basic_noise_1 basic_noise_7 basic_noise_30 modes_hold} {
    set records [judged_steps $name]
    if {[llength $records] == 0} {
      lappend faults "$name kept no setup candidate"
    }
    say "$name: [llength $records] setup candidates kept"
    foreach record $records {
      foreach fault [dict get $record faults] {
        lappend faults "$name step [dict get $record index] [lindex [dict get $record commands] end 0]\
          [lindex [dict get $record commands] end 2]: $fault"
      }
    }
  }
  set faults
} -result {}

test setup-targets-past-1 {with a small noise_ps the pass keeps gains past the targets on its way to zero} -body {
  set records [judged_steps basic_noise_1]
  set past {}
  foreach record $records {
    if {![dict get $record closer]} {
      lappend past [format %.2f [dict get $record summed]]
    }
  }
  say "basic_noise_1: summed TNS gains of the candidates kept past the targets: $past"
  set targets [expected_targets basic_noise_1]
  set final [scene_figures [dict get [lindex [dict get [steps basic_noise_1] steps] end] slacks func/slow]]
  set small 0
  foreach gain $past {
    if {$gain <= $large_noise_ps} {
      incr small
    }
  }
  list [expr {[llength $past] > 0}] [expr {$small > 0}] \
    [expr {[lindex $final 0] > [dict get $targets func/slow tns]}]
} -result {1 1 1}

test setup-targets-past-2 {a large noise_ps refuses past the targets the gains that a small one keeps} -body {
  set faults {}
  set small 0
  foreach record [judged_steps basic_noise_1] {
    if {![dict get $record closer] && [dict get $record summed] <= $large_noise_ps} {
      incr small
    }
  }
  if {$small == 0} {
    error "noise_ps $small_noise_ps keeps no gain of $large_noise_ps ps or less past the targets, so the case cannot show the rule"
  }
  set target [dict get [expected_targets basic_noise_30] func/slow tns]
  set reached 0
  foreach step [dict get [steps basic_noise_30] steps] {
    if {[lindex [scene_figures [dict get $step slacks func/slow]] 0] >= $target} {
      set reached 1
    }
  }
  if {!$reached} {
    lappend faults "with noise_ps $large_noise_ps the plan never reaches the func/slow target $target ps"
  }
  foreach record [judged_steps basic_noise_30] {
    if {![dict get $record closer] && [dict get $record summed] <= $large_noise_ps - $rounding_ps} {
      lappend faults [format "step %d gains %.2f ps past the targets" [dict get $record index] [dict get $record summed]]
    }
  }
  set faults
} -result {}

# Time budget

test setup-targets-budget-1 {setup_minutes 0 plans no setup edit, where the default plans some} -body {
  list [expr {[llength [setup_edits basic_noise_7]] > 0}] [llength [setup_edits basic_no_setup]]
} -result {1 0}

proc limit_faults {name word} {
  set faults {}
  set limited 0
  foreach item [setup_entries $name] {
    if {[dict get $item cause] ne "pass_limit"} {
      continue
    }
    incr limited
    set figures [expr {[dict exists $item figures] ? [dict get $item figures] : $item}]
    if {[string first $word $figures] < 0} {
      lappend faults "[dict get $item scene] [dict get $item object]: the figures do not name $word: $figures"
    }
  }
  say "$name: $limited setup endpoints left with pass_limit"
  if {$limited == 0} {
    lappend faults "no setup endpoint is left with pass_limit"
  }
  return $faults
}

test setup-targets-budget-2 {a setup time of 0.3 s ends the pass with pass_limit causes that name setup_minutes} -body {
  limit_faults modes_budget setup_minutes
} -result {}

test setup-targets-budget-3 {one sweep ends the pass with pass_limit causes that name setup_sweeps} -body {
  limit_faults basic_one_sweep setup_sweeps
} -result {}

# Causes

test setup-targets-cause-1 {every failing slow-scene endpoint of a plan has exactly one cause from the setup list} -body {
  set faults {}
  foreach name {basic_noise_7 basic_no_setup basic_one_sweep modes_budget modes_hold} {
    set entries [setup_entries $name]
    set final [dict get [lindex [concat [list [dict get [steps $name] start]] [dict get [steps $name] steps]] end] slacks]
    set failing 0
    foreach scene $slow_scenes {
      foreach {pin setup hold} [dict get $final $scene] {
        if {![finite $setup]} {
          continue
        }
        set mine {}
        foreach item $entries {
          if {[dict get $item scene] eq $scene && [dict get $item object] eq $pin} {
            lappend mine $item
          }
        }
        if {$setup >= $replay_band_ps} {
          if {[llength $mine] > 0} {
            lappend faults "$name $scene $pin: listed at a slack of $setup ps"
          }
          continue
        }
        if {$setup > -$replay_band_ps} {
          continue
        }
        incr failing
        if {[llength $mine] != 1} {
          lappend faults "$name $scene $pin at $setup ps has [llength $mine] entries"
          continue
        }
        set item [lindex $mine 0]
        set cause [dict get $item cause]
        if {$cause ni $setup_causes} {
          lappend faults "$name $scene $pin: cause $cause is not a cause of the setup pass"
        }
        if {$cause in {pass_limit hold_margin} && [dict exists $item unfixable] && [dict get $item unfixable]} {
          lappend faults "$name $scene $pin: $cause is marked unfixable"
        }
      }
    }
    say "$name: $failing failing slow-scene endpoints, [llength $entries] setup entries"
    if {$failing == 0} {
      lappend faults "$name leaves no failing slow-scene endpoint"
    }
  }
  set faults
} -result {}

test setup-targets-hold-1 {with a 45 ps hold margin on modes some setup endpoint is left with hold_margin} -body {
  set causes {}
  foreach item [setup_entries modes_hold] {
    dict incr causes [dict get $item cause]
  }
  say "modes_hold: setup causes $causes"
  dict exists $causes hold_margin
} -result 1

test setup-targets-hold-2 {each endpoint left with hold_margin has a faster Vt on its path that the hold rule refuses} -body {
  set faults {}
  set probes [dict get [steps modes_hold] probes]
  if {[llength $probes] == 0} {
    error "modes_hold leaves no hold_margin endpoint to probe"
  }
  foreach probe $probes {
    set refused {}
    set tried 0
    foreach trial [dict get $probe trials] {
      if {[dict get $trial error] ne ""} {
        continue
      }
      incr tried
      if {[llength [dict get $trial refused]] > 0} {
        lappend refused "[dict get $trial inst] to [dict get $trial to]: [lindex [dict get $trial refused] 0]"
      }
    }
    say "[dict get $probe scene] [dict get $probe endpoint]: $tried faster Vt trials, [llength $refused] refused by the hold rule"
    if {[llength $refused] == 0} {
      lappend faults "[dict get $probe scene] [dict get $probe endpoint]: no faster Vt on its path\
        ([dict get $probe insts]) costs hold below the margin"
    }
  }
  set faults
} -result {}

finish
