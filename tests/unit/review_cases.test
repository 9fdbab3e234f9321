# Second review cases S1 to S4

source [file join [file dirname [info script]] common.tcl]

# Option defaults and the setup target
set noise_ps 7.0
set hold_margin_ps 0.0
set setup_margin_ps 10.0
set target_share 0.4
set slow_scenes {func/slow half/slow}
set fast_scenes {func/fast half/fast}

# Flow settings of the fft block

# A check of this test may point it at a broken copy of the flow sources
set flow_root $root
if {[info exists ::env(ECOFIX_TEST_FLOW_ROOT)]} {
  set flow_root [file normalize $::env(ECOFIX_TEST_FLOW_ROOT)]
}
set vt_groups {AO INVBUF OA SEQ SIMPLE}

proc relative_path {base path} {
  set base [file split [file normalize $base]]
  set path [file split [file normalize $path]]
  set common 0
  while {$common < [llength $base] && [lindex $base $common] eq [lindex $path $common]} {
    incr common
  }
  set parts [lrepeat [expr {[llength $base] - $common}] ..]
  return [file join {*}$parts {*}[lrange $path $common end]]
}

# Run a block's make target with a recorder in place of make, so that each
# call into the flow is kept with its arguments and nothing is built
proc flow_calls {target} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  require_tool make
  if {[info exists ::flow_calls($target)]} {
    return $::flow_calls($target)
  }
  set dir [scratch s1_$target]
  set recorder $dir/record.sh
  write_text $recorder "#!/bin/sh\nn=\$(ls $dir/calls | wc -l)\nprintf '%s\\n' \"\$@\" > $dir/calls/\$(printf %04d \$n)\n"
  file attributes $recorder -permissions 0755
  file mkdir $dir/calls
  set work [relative_path $::flow_root $dir/work]
  say "recording the flow calls of make $target"
  if {[catch {exec make -C $::flow_root --no-print-directory -f Makefile $target MAKE=$recorder \
                FFT_FULL_DIR=$work FFT_CI_DIR=$work 2>@1} output]} {
    error "make $target failed:\n$output"
  }
  set calls {}
  foreach path [lsort [glob -nocomplain $dir/calls/*]] {
    lappend calls [split [string trim [read_text $path]] \n]
  }
  if {[llength $calls] == 0} {
    error "make $target made no call into the flow:\n$output"
  }
  set ::flow_calls($target) $calls
  return $calls
}

# Targets and the rest of a recorded call
proc call_targets {call} {
  set targets {}
  set skip 0
  foreach word $call {
    if {$skip} {
      set skip 0
    } elseif {$word in {-C -f --file --directory}} {
      set skip 1
    } elseif {[string match -* $word] || [string first = $word] >= 0} {
      continue
    } else {
      lappend targets $word
    }
  }
  return $targets
}

# A call that builds nothing past the synthesized netlist
proc synthesis_only {call} {
  foreach target [call_targets $call] {
    if {![regexp {(^|/)(1_[^/]*|synth|do-yosys.*)$} $target]} {
      return 0
    }
  }
  return 1
}

# Evaluate flow variables as the recorded call would see them
proc flow_variables {call names} {
  set arguments {}
  set skip ""
  foreach word $call {
    if {$skip eq "-C" && [file pathtype $word] eq "relative"} {
      set word $::flow_root/$word
    }
    set skip $word
    if {$word ni [call_targets $call]} {
      lappend arguments $word
    }
  }
  set prints {}
  foreach name $names {
    lappend prints print-$name
  }
  if {[catch {exec make {*}$arguments {*}$prints 2>@1} output]} {
    error "the flow could not evaluate [join $names]:\n$output"
  }
  set values {}
  foreach line [split $output \n] {
    if {[regexp {^([A-Z0-9_]+): ?(.*)$} $line -> name value] && $name in $names} {
      dict set values $name [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $values $name]} {
      error "the flow printed no value of $name:\n$output"
    }
  }
  return $values
}

# Standard-cell Liberty files of each threshold voltage
proc vt_groups_in {files} {
  set found {}
  foreach path $files {
    if {[regexp {asap7sc7p5t_([A-Z]+)_(RVT|LVT|SLVT)_} [file tail $path] -> group vt]} {
      dict lappend found $vt $group
    }
  }
  return $found
}

# Planned runs

proc planned_run {case} {
  if {[info exists ::planned($case)]} {
    return $::planned($case)
  }
  set runfile [make_run plan_$case $case {rounds 1}]
  set config [read_runfile $runfile]
  set result [ecofix -timeout 600 run $runfile -no_route]
  set dir [file dirname $runfile]/eco
  if {[dict get $result status] ni {0 1}} {
    error "ecofix run -no_route on $case exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  foreach name {changes.tcl report.json} {
    if {![file exists $dir/$name]} {
      error "ecofix run -no_route on $case wrote no $name"
    }
  }
  set ::planned($case) [dict create config $config dir $dir result $result]
  return $::planned($case)
}

proc start_timing {case} {
  if {![info exists ::start_timing($case)]} {
    set config [case_config $case]
    set ::start_timing($case) [time_scenes $config [dict get $config design db]]
  }
  return $::start_timing($case)
}

proc planned_edits {case} {
  return [edits_of [parse_changes [dict get [planned_run $case] dir]/changes.tcl]]
}

proc planned_report {case} {
  return [read_report [dict get [planned_run $case] dir]]
}

# Edits whose reason is a given violation, as {command arguments reason}
proc edits_for {edits violation} {
  set found {}
  foreach edit $edits {
    lassign $edit command arguments
    if {![dict exists $arguments -reason]} {
      error "$command has no reason"
    }
    set reason [dict get $arguments -reason]
    if {[catch {dict get $reason violation} kind]} {
      error "$command has a reason without a violation: $reason"
    }
    if {$kind eq $violation} {
      lappend found [list $command $arguments $reason]
    }
  }
  return $found
}

proc reason_number {reason key} {
  if {![dict exists $reason $key] || ![string is double -strict [dict get $reason $key]]} {
    error "the reason's $key is missing or not a number: $reason"
  }
  return [dict get $reason $key]
}

# Hold endpoints at the fast corner inside the guard band, and the nearest one well outside it
proc guard_band_endpoints {timing} {
  set band [expr {$::hold_margin_ps + $::noise_ps}]
  set near {}
  set far ""
  foreach scene $::fast_scenes {
    dict for {pin slacks} [dict get $timing $scene endpoints] {
      set hold [dict get $slacks hold]
      if {$hold eq "none"} {
        continue
      }
      set setup_room 1
      foreach slow $::slow_scenes {
        set setup [endpoint_slack $timing $slow $pin setup]
        if {$setup eq "none" || $setup < $::setup_margin_ps + 30} {
          set setup_room 0
        }
      }
      if {$hold > $::hold_margin_ps && $hold < $band && $setup_room} {
        dict set near $pin $hold
      }
      if {$hold >= $::hold_margin_ps + 3 * $::noise_ps && ($far eq "" || $hold < [lindex $far 1])} {
        set far [list $pin $hold]
      }
    }
  }
  return [list $near $far]
}

# Report bars, wherever the JSON keeps them
proc collect_bars {value trail} {
  if {[dict exists $value met] && $value ni $::found_bars} {
    lappend ::found_bars $value
  }
}

proc scene_bar {report scene pattern} {
  set ::found_bars {}
  walk_report $report {} collect_bars
  foreach bar $::found_bars {
    set values [dict values $bar]
    if {$scene in $values && [lsearch -glob $values $pattern] >= 0} {
      return $bar
    }
  }
  return ""
}

proc is_met {value} {
  if {[string is boolean -strict $value]} {
    return [string is true $value]
  }
  return [expr {[string tolower $value] eq "met"}]
}

# S1: the fft block's stock flow

test s1_flow_vt_open-1 {synthesis of the fft block maps to RVT cells alone} -body {
  set faults {}
  foreach target {fft-start fft-ci-start} {
    set call [lindex [flow_calls $target] 0]
    say "$target: synthesis call makes [call_targets $call]"
    if {![synthesis_only $call]} {
      lappend faults "$target: the first flow call goes past synthesis ([call_targets $call]), so it maps with the repair stages' cells"
    }
    set found [vt_groups_in [dict get [flow_variables $call LIB_FILES] LIB_FILES]]
    if {![dict exists $found RVT]} {
      lappend faults "$target: synthesis reads no RVT Liberty file"
    }
    foreach vt {LVT SLVT} {
      if {[dict exists $found $vt]} {
        lappend faults "$target: synthesis reads $vt Liberty files ([dict get $found $vt])"
      }
    }
  }
  set faults
} -result {}

test s1_flow_vt_open-2 {every repair stage of the fft flow has LVT and SLVT at every corner} -body {
  set faults {}
  set variants {BUFx2 INVx1 NAND2x1 AO22x1 DFFHQNx1}
  foreach target {fft-start fft-ci-start} {
    set repair_calls 0
    foreach call [flow_calls $target] {
      if {[synthesis_only $call]} {
        continue
      }
      incr repair_calls
      set corners [dict get [flow_variables $call CORNERS] CORNERS]
      if {[llength $corners] < 2} {
        lappend faults "$target: the flow times [llength $corners] corners, not the slow and fast ones"
      }
      set names {LIB_FILES ADDITIONAL_LEFS DONT_USE_CELLS}
      foreach corner $corners {
        lappend names [string toupper $corner]_LIB_FILES
      }
      set values [flow_variables $call $names]
      foreach name [lsearch -all -inline -glob $names *LIB_FILES] {
        set found [vt_groups_in [dict get $values $name]]
        foreach vt {LVT SLVT} {
          set groups [expr {[dict exists $found $vt] ? [dict get $found $vt] : {}}]
          foreach group $::vt_groups {
            if {$group ni $groups} {
              lappend faults "$target [call_targets $call]: $name lacks the $group $vt library"
            }
          }
        }
      }
      foreach vt {L SL} {
        if {[lsearch -glob [dict get $values ADDITIONAL_LEFS] *asap7sc7p5t_28_${vt}_1x_*.lef] < 0} {
          lappend faults "$target [call_targets $call]: no $vt cell LEF is read"
        }
      }
      # A pattern that bars a Vt flavour but not its RVT twin closes that flavour
      foreach cell $variants {
        foreach vt {L SL} {
          foreach pattern [dict get $values DONT_USE_CELLS] {
            if {[string match $pattern ${cell}_ASAP7_75t_$vt] && ![string match $pattern ${cell}_ASAP7_75t_R]} {
              lappend faults "$target: dont-use pattern $pattern bars ${cell}_ASAP7_75t_$vt"
            }
          }
        }
      }
    }
    if {$repair_calls == 0} {
      lappend faults "$target: no flow call goes past synthesis"
    }
  }
  lsort -unique $faults
} -result {}

test s1_flow_vt_open-3 {the fft flow keeps its own repair steps on} -body {
  set faults {}
  foreach target {fft-start fft-ci-start} {
    set call [lindex [flow_calls $target] end]
    set values [flow_variables $call {SKIP_INCREMENTAL_REPAIR SKIP_CTS_REPAIR_TIMING POST_CTS_TCL}]
    if {[dict get $values SKIP_INCREMENTAL_REPAIR] eq "1"} {
      lappend faults "$target: the repair after global routing is skipped"
    }
    if {[dict get $values SKIP_CTS_REPAIR_TIMING] eq "1"} {
      # The stock step may be replaced by the post-tree hook, which must then repair
      set hook [dict get $values POST_CTS_TCL]
      set repairs 0
      if {$hook ne "" && [file exists $hook]} {
        foreach line [split [read_text $hook] \n] {
          if {[regexp {^\s*repair_timing} $line]} {
            set repairs 1
          }
        }
      }
      if {!$repairs} {
        lappend faults "$target: the repair after clock tree synthesis is skipped and [file tail $hook] does not repair"
      }
    }
  }
  set faults
} -result {}

# S2: hold guard band, on the basic case's planned round

test s2_hold_guard_band-1 {the basic case holds a fast-corner near hold miss with setup room and a far one} -body {
  lassign [guard_band_endpoints [start_timing basic]] near far
  say "near hold misses inside the guard band: $near; nearest endpoint well outside it: $far"
  list [expr {[dict size $near] > 0}] [expr {$far ne ""}]
} -result {1 1}

test s2_hold_guard_band-2 {a near hold miss with setup room is repaired past the guard band} -body {
  lassign [guard_band_endpoints [start_timing basic]] near far
  if {[dict size $near] == 0} {
    error "the case has no near hold miss"
  }
  set band [expr {$hold_margin_ps + $noise_ps}]
  set reached {}
  foreach item [edits_for [planned_edits basic] hold] {
    lassign $item command arguments reason
    set pin [dict get $reason object]
    if {[dict exists $near $pin] && [dict get $reason scene] in $fast_scenes} {
      set after [expr {[reason_number $reason before] + [reason_number $reason gain]}]
      if {![dict exists $reached $pin] || $after > [dict get $reached $pin]} {
        dict set reached $pin $after
      }
    }
  }
  set faults {}
  dict for {pin slack} $near {
    if {![dict exists $reached $pin]} {
      lappend faults "$pin at $slack ps has no hold edit"
    } elseif {[dict get $reached $pin] < $band - 0.05} {
      lappend faults "$pin is planned from $slack to only [dict get $reached $pin] ps"
    } else {
      say "$pin planned from $slack to [format %.2f [dict get $reached $pin]] ps"
    }
  }
  set faults
} -result {}

test s2_hold_guard_band-3 {no hold edit is made for an endpoint already past the guard band} -body {
  lassign [guard_band_endpoints [start_timing basic]] near far
  if {$far eq ""} {
    error "the case has no hold endpoint well outside the guard band"
  }
  set band [expr {$hold_margin_ps + $noise_ps}]
  set faults {}
  foreach item [edits_for [planned_edits basic] hold] {
    lassign $item command arguments reason
    set before [reason_number $reason before]
    set scene [dict get $reason scene]
    if {[dict get $reason object] eq [lindex $far 0]} {
      lappend faults "$command for [lindex $far 0], which starts at [lindex $far 1] ps"
    }
    if {$scene in $fast_scenes && $before >= $band + 0.05} {
      lappend faults "$command for [dict get $reason object] in $scene from $before ps"
    } elseif {$scene in $slow_scenes && $before >= $hold_margin_ps + 0.05} {
      lappend faults "$command for [dict get $reason object] in $scene, which meets hold at $before ps"
    }
  }
  set faults
} -result {}

# S3: the SRAM clock leaf net, on the sram case's planned round

proc sram_clock_violation {} {
  set config [case_config sram]
  set clocks [dict get [helper clock_cells.tcl [dict create db [dict get $config design db]]] nets]
  set facts [db_facts [dict get $config design db]]
  set found {}
  foreach scene $::scene_names {
    dict for {kind items} [dict get [start_timing sram] $scene electrical] {
      foreach item $items {
        set net [net_of_pin $facts [lindex $item 0]]
        if {[dict exists $clocks $net]} {
          dict set found $net [dict create kind $kind scene $scene pin [lindex $item 0] \
            value [lindex $item 1] limit [lindex $item 2] drivers [dict get $clocks $net drivers]]
        }
      }
    }
  }
  return [list $found $clocks]
}

# The innermost parts of a report entry that name TEXT, each still holding its figures
proc smallest_with {value text} {
  if {[catch {llength $value} count] || $count <= 1} {
    return [list $value]
  }
  set deeper {}
  foreach element $value {
    if {[string first $text $element] >= 0 && [regexp {\s} $element]} {
      lappend deeper $element
    }
  }
  if {[llength $deeper] == 0} {
    return [list $value]
  }
  set found {}
  foreach element $deeper {
    lappend found {*}[smallest_with $element $text]
  }
  return $found
}

test s3_clock_net_evidence-1 {the sram case breaks a limit on a clock net driven by a clock buffer} -body {
  lassign [sram_clock_violation] found clocks
  dict for {net item} $found {
    say "$net: [dict get $item kind] [dict get $item value] over [dict get $item limit] in [dict get $item scene]"
  }
  expr {[dict size $found] > 0}
} -result 1

test s3_clock_net_evidence-2 {a clock net violation is left as clock_net with figures for every legal Vt swap} -body {
  lassign [sram_clock_violation] found clocks
  if {[dict size $found] == 0} {
    error "the case breaks no limit on a clock net"
  }
  set left [report_left [planned_report sram]]
  set edits [planned_edits sram]
  set faults {}
  dict for {net item} $found {
    set entry [left_mentions $left $net]
    if {$entry eq ""} {
      set entry [left_mentions $left [dict get $item pin]]
    }

    # A swap of the driver that is predicted to clear the limit repairs it
    set repaired 0
    foreach edit $edits {
      lassign $edit command arguments
      if {$command eq "eco::swap_vt" && [dict get $arguments -inst] in [lmap driver [dict get $item drivers] {dict get $driver inst}]} {
        set reason [dict get $arguments -reason]
        if {[reason_number $reason gain] >= [dict get $item value] - [dict get $item limit]} {
          set repaired 1
        }
      }
    }
    if {$repaired && $entry eq ""} {
      say "$net is repaired by a Vt swap of its driver"
      continue
    }
    if {$entry eq ""} {
      lappend faults "$net is neither repaired nor listed"
      continue
    }
    if {[dict get $entry cause] ne "clock_net"} {
      lappend faults "$net is left as [dict get $entry cause]"
      continue
    }
    if {[llength [left_faults [list $entry]]] > 0} {
      lappend faults "$net is left without figures: $entry"
    }

    # Each same-footprint swap of a driver that is no dont-touch cell must be shown with its figure
    foreach driver [dict get $item drivers] {
      if {[dict get $driver dont_touch]} {
        continue
      }
      foreach master [dict get $driver variants] {
        set shown 0
        foreach element [smallest_with $entry $master] {
          if {[regexp {(^|[\s{])-?[0-9]+(\.[0-9]+)?([\s}]|$)} [string map [list $master ""] $element]]
              && ![regexp -nocase {refused|not allowed|clock net} $element]} {
            set shown 1
          }
        }
        if {!$shown} {
          lappend faults "$net: no figure shows what [dict get $driver inst] as $master would leave"
        }
      }
    }
  }
  set faults
} -result {}

test s3_clock_net_evidence-3 {an edit on a clock net is only a same-footprint Vt swap of a clock buffer or inverter} -body {
  lassign [sram_clock_violation] found clocks
  set drivers {}
  dict for {net item} $clocks {
    foreach driver [dict get $item drivers] {
      dict set drivers [dict get $driver inst] $driver
    }
  }
  set faults {}
  foreach edit [planned_edits sram] {
    lassign $edit command arguments
    set on_clock {}
    foreach key {-net -new_net} {
      if {[dict exists $arguments $key] && [dict exists $clocks [dict get $arguments $key]]} {
        lappend on_clock "net [dict get $arguments $key]"
      }
    }
    if {[dict exists $arguments -inst] && [dict exists $drivers [dict get $arguments -inst]]} {
      lappend on_clock "driver [dict get $arguments -inst]"
    }
    if {[llength $on_clock] == 0} {
      continue
    }
    if {$command ne "eco::swap_vt"} {
      lappend faults "$command on the clock [join $on_clock]"
      continue
    }
    set driver [dict get $drivers [dict get $arguments -inst]]
    if {[dict get $driver dont_touch]} {
      lappend faults "$command on dont-touch [dict get $arguments -inst]"
    }
    if {![regexp {^(BUF|INV|CKINV|CLKBUF)} [dict get $driver master]]} {
      lappend faults "$command on [dict get $arguments -inst], a [dict get $driver master]"
    }
    if {[dict get $arguments -to] ni [dict get $driver variants]} {
      lappend faults "$command to [dict get $arguments -to], which is no same-footprint Vt variant"
    }
  }
  set faults
} -result {}

# S4: each mode's setup target, on the basic case's planned round

test s4_mode_targets-1 {the basic case misses setup in both slow scenes by different amounts} -body {
  set timing [start_timing basic]
  set tns {}
  foreach scene $slow_scenes {
    lappend tns [dict get $timing $scene figures setup_tns]
  }
  say "start setup TNS of $slow_scenes: $tns ps"
  list [expr {[lindex $tns 0] < 0 && [lindex $tns 1] < 0}] [expr {abs([lindex $tns 0] - [lindex $tns 1]) > 10}]
} -result {1 1}

test s4_mode_targets-2 {each slow scene's setup TNS bar is judged against 40% of its own start} -body {
  set report [planned_report basic]
  set faults {}
  foreach scene $slow_scenes {
    set before [report_figures $report $scene before]
    set after [report_figures $report $scene after]
    if {$before eq "" || $after eq ""} {
      error "the report has no figures for $scene"
    }
    set start [dict get [start_timing basic] $scene figures setup_tns]
    if {abs([dict get $before setup_tns] - $start) > 1.0} {
      lappend faults "$scene start TNS is [dict get $before setup_tns] in the report and $start ps in a fresh timer"
    }
    set target [expr {$target_share * [dict get $before setup_tns]}]
    set expected [expr {[dict get $after setup_tns] >= $target - 0.05}]
    set bar [scene_bar $report $scene *tns*]
    if {$bar eq ""} {
      error "the report gives no setup TNS bar for $scene"
    }
    say "$scene TNS [dict get $before setup_tns] -> [dict get $after setup_tns] ps, target [format %.1f $target] ps, bar $bar"
    if {[is_met [dict get $bar met]] != $expected} {
      lappend faults "$scene bar says [dict get $bar met] at [dict get $after setup_tns] ps against a target of $target ps"
    }
  }
  set faults
} -result {}

test s4_mode_targets-3 {a slow scene still above its target ends with no more TNS than it started with} -body {
  set report [planned_report basic]
  set faults {}
  foreach scene $slow_scenes {
    set before [dict get [report_figures $report $scene before] setup_tns]
    set after [dict get [report_figures $report $scene after] setup_tns]
    set target [expr {$target_share * $before}]
    if {$after < $target - 0.05 && $after < $before - 0.01} {
      lappend faults "$scene is above its target of [format %.1f $target] ps and its TNS rose from $before to $after ps"
    }
  }
  set faults
} -result {}

test s4_mode_targets-4 {every setup edit is made for a slow scene that starts above its target} -body {
  set timing [start_timing basic]
  set faults {}
  set count 0
  foreach item [edits_for [planned_edits basic] setup] {
    lassign $item command arguments reason
    incr count
    set scene [dict get $reason scene]
    if {$scene ni $slow_scenes} {
      lappend faults "$command for $scene, which is no slow scene"
      continue
    }
    set start [dict get $timing $scene figures setup_tns]
    if {$start >= 0} {
      lappend faults "$command for $scene, which starts at its target"
    }
    if {[reason_number $reason before] >= 0} {
      lappend faults "$command for [dict get $reason object], which meets setup in $scene"
    }
    if {[reason_number $reason gain] <= 0} {
      lappend faults "$command predicts no gain: $reason"
    }
  }
  say "$count setup edits planned"
  if {$count == 0} {
    error "the planned round holds no setup edit"
  }
  set faults
} -result {}

finish
