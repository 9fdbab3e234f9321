# Widening rule and its setup lever

source [file join [file dirname [info script]] common.tcl]

set wide_rule ecofix_wide
set edit_scene func/slow

# Minimum width and spacing in um of the kit's technology LEF, where every layer has a width table
set kit_minimums {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}

# Coupling ratios stated for ASAP7, to three places
set kit_ratios {M2 0.594 M3 0.598 M4 0.589 M5 0.591 M6 0.545 M7 0.549}

# A coupling capacitance is written with six significant digits
set text_share 1e-5

# With LVT and SLVT open, Vt swaps are kept ahead of every widening on the small
# cases, and at the default threshold of 3 ps no net of theirs qualifies. These runs allow
# RVT cells only, take wires from 0.2 ps and try 12 candidates an endpoint, so
# that the setup pass on the modes case keeps widenings of the fan_* nets. The
# end-to-end test therefore runs the lever itself rather than a hand-written
# change list.
set lever_options {widen_wire_ps 0.2 candidates 12 rounds 1}
set lever_runs {
  full {}
  lever_off {widen_nets 0}
  capped {widen_nets 2}
  threshold {widen_wire_ps 1000}
}

# Runs in the background, two at a time

proc lever_runfile {name options} {
  set dir [scratch $name]
  set config [copy_inputs [case_config modes] $dir]
  dict set config cells -allow {*_ASAP7_75t_R}
  dict for {key value} [dict merge $::lever_options $options] {
    dict set config options $key $value
  }
  dict set config output $dir/eco
  return [write_runfile $dir/run.tcl $config]
}

proc start_run {name} {
  set runfile [lever_runfile $name [dict get $::lever_runs $name]]
  set arguments [list run $runfile]
  if {$name ne "full"} {
    lappend arguments -no_route
  }
  set log [file dirname $runfile]/ecofix.log
  say "ecofix $arguments (background)"
  set command "timeout -k 10 1200 [list $::tool_bin] $arguments > [list $log] 2>&1; echo \$?"
  set pipe [open |[list sh -c $command < /dev/null 2>@1] r]
  dict set ::started $name [dict create pipe $pipe runfile $runfile log $log start [clock seconds]]
}

proc launch_runs {} {
  while {[dict size $::started] < 2 && [llength $::run_queue] > 0} {
    set name [lindex $::run_queue 0]
    set ::run_queue [lrange $::run_queue 1 end]
    start_run $name
  }
}

proc lever_run {name} {
  if {[dict exists $::finished $name]} {
    return [dict get $::finished $name]
  }
  if {![file executable $::tool_bin]} {
    error "$::tool_bin is missing or not executable"
  }
  require_case modes
  if {![dict exists $::started $name]} {
    set ::run_queue [lsearch -all -inline -not -exact $::run_queue $name]
    start_run $name
  }
  set job [dict get $::started $name]
  dict unset ::started $name
  set status [string trim [read [dict get $job pipe]]]
  catch {close [dict get $job pipe]}
  set seconds [expr {[clock seconds] - [dict get $job start]}]
  set output [expr {[file exists [dict get $job log]] ? [read_text [dict get $job log]] : ""}]
  say "ecofix run $name exited with status $status after $seconds s"
  set dir [file dirname [dict get $job runfile]]/eco
  set run [dict create status $status output $output dir $dir runfile [dict get $job runfile] \
    config [read_runfile [dict get $job runfile]]]
  dict set ::finished $name $run
  launch_runs
  return $run
}

set run_queue [dict keys $lever_runs]
set started {}
set finished {}
if {[file executable $tool_bin] && [file exists $cases_dir/modes/inputs.sha1]} {
  launch_runs
}

# A run that must have ended normally, with its change list
proc lever_changes {name} {
  set run [lever_run $name]
  if {[dict get $run status] ni {0 1}} {
    error "run $name exited with status [dict get $run status]:\n[string range [dict get $run output] end-1500 end]"
  }
  set path [dict get $run dir]/changes.tcl
  if {![file exists $path]} {
    error "run $name wrote no change list"
  }
  return [parse_changes $path]
}

proc widenings {changes} {
  set nets {}
  foreach edit [edits_of $changes] {
    lassign $edit command arguments
    if {$command eq "eco::widen"} {
      lappend nets [dict get $arguments -net]
    }
  }
  return $nets
}

# The controller's line on the lever, from the run's output or its log
proc lever_line {name} {
  set run [lever_run $name]
  set text [dict get $run output]
  if {[file exists [dict get $run dir]/log/controller.log]} {
    append text \n [read_text [dict get $run dir]/log/controller.log]
  }
  if {![regexp {setup: (\d+) of (\d+) nets widened so far, wires from (\S+) ps} $text -> count cap wire]} {
    error "run $name logged no line on widened nets"
  }
  return [list $count $cap $wire]
}

# Tool sessions on the basic case

proc session {name arguments {timeout 600}} {
  set key session_$name
  if {[info exists ::$key]} {
    return [set ::$key]
  }
  set error_key session_error_$name
  if {[info exists ::$error_key]} {
    error [set ::$error_key]
  }
  set runfile [make_run session_$name basic]
  say "starting the $name session"
  if {[catch {helper widen.tcl [dict merge [dict create runfile $runfile] $arguments] $timeout} result]} {
    set ::$error_key $result
    error $result
  }
  set ::$key $result
  return $result
}

proc edits {} {
  return [session edits [dict create task edits scene $::edit_scene]]
}

proc refusal {label} {
  set refusal [dict get [edits] refusals $label]
  set faults {}
  if {![dict get $refusal refused]} {
    lappend faults "accepted: [dict get $refusal command]"
  }
  foreach change [dict get $refusal changed] {
    lappend faults "changed $change"
  }
  say "$label: [dict get $refusal message]"
  return $faults
}

# Width and spacing expected under the rule over BOTTOM to TOP
proc expected_rule {facts bottom top} {
  set low [dict get $facts $bottom level]
  set high [dict get $facts $top level]
  set expected {}
  dict for {layer fact} $facts {
    set level [dict get $fact level]
    set width [dict get $fact width]
    set spacing [dict get $fact spacing]
    if {$level >= $low && $level <= $high} {
      set spacing [expr {2 * $spacing}]
      if {![dict get $fact width_table]} {
        set width [expr {2 * $width}]
      }
    }
    dict set expected $layer [list $width $spacing]
  }
  return $expected
}

# A layer with no layer rule keeps its minimums, which is the same reading
proc rule_faults {rule expected facts} {
  set faults {}
  dict for {layer values} $expected {
    set found [dict get $rule $layer]
    if {$found eq "none"} {
      set found [list [dict get $facts $layer width] [dict get $facts $layer spacing]]
    }
    if {$found ne $values} {
      lappend faults "$layer has width and spacing $found, not $values"
    }
  }
  return $faults
}

# Coupling ratios from the extraction rules

proc coupling_table {text level} {
  set start [string first "\nMetal $level OVER 0\n" $text]
  if {$start < 0} {
    error "the extraction rules have no table of Metal $level over the substrate"
  }
  set table {}
  set inside 0
  foreach line [lrange [split [string range $text $start end] \n] 2 end] {
    if {[string match "DIST count*" $line]} {
      set inside 1
      continue
    }
    if {[string match "END DIST*" $line]} {
      break
    }
    if {$inside && [llength $line] == 4 && [lindex $line 1] > 0} {
      lappend table [lrange $line 0 1]
    }
  }
  return [lsort -real -index 0 $table]
}

proc interpolate {table distance} {
  foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
    lassign $low x0 y0
    lassign $high x1 y1
    if {$distance >= $x0 - 1e-9 && $distance <= $x1 + 1e-9} {
      return [expr {$y0 + ($y1 - $y0) * ($distance - $x0) / ($x1 - $x0)}]
    }
  }
  error "the table does not cover $distance um"
}

proc layer_ratios {} {
  set config [case_config basic]
  set text [read_text [dict get $config route -rcx_rules]]
  set facts [dict get [edits] layer_facts]
  set dbu [dict get [edits] dbu]
  lassign [dict get [edits] layers] bottom top
  set ratios {}
  dict for {layer fact} $facts {
    set level [dict get $fact level]
    if {$level < [dict get $facts $bottom level] || $level > [dict get $facts $top level]} {
      continue
    }
    set spacing [expr {double([dict get $fact spacing]) / $dbu}]
    set table [coupling_table $text $level]
    dict set ratios $layer [expr {[interpolate $table [expr {2 * $spacing}]] / [interpolate $table $spacing]}]
  }
  return $ratios
}

# A D_NET as ground capacitance by node, coupling by node pair and resistance by node pair
proc spef_parts {text} {
  set parts [dict create conn {} ground {} coupling {} resistance {}]
  set section ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    switch -glob -- [lindex $words 0] {
      {\*D_NET} {}
      {\*CONN} - {\*CAP} - {\*RES} {
        set section [lindex $words 0]
      }
      {\*END} {
        break
      }
      {\*[IP]} {
        dict set parts conn [lindex $words 1] [lrange $words 2 end]
      }
      default {
        if {$section eq "*CAP" && [llength $words] == 3} {
          dict set parts ground [lindex $words 1] [lindex $words 2]
        } elseif {$section eq "*CAP" && [llength $words] == 4} {
          dict set parts coupling [lrange $words 1 2] [lindex $words 3]
        } elseif {$section eq "*RES" && [llength $words] == 4} {
          dict set parts resistance [lrange $words 1 2] [lindex $words 3]
        } else {
          error "unparsed SPEF line: $line"
        }
      }
    }
  }
  return $parts
}

# Names of the nets that a SPEF file holds, through its name map
proc spef_nets {text} {
  set map {}
  foreach {line index name} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} $text] {
    dict set map *$index $name
  }
  set names {}
  foreach {line reference} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
    if {[dict exists $map $reference]} {
      set reference [dict get $map $reference]
    }
    lappend names [string map {\\ {}} $reference]
  }
  return $names
}

proc close_to {value expected share} {
  return [expr {abs($value - $expected) <= $share * abs($expected) + 1e-15}]
}

# Facts of a routed database: rules and wire paths of some nets, digests and markers
proc routed_facts {db nets markers} {
  set key routed_[file tail [file dirname $db]]_[file tail $db]
  if {![info exists ::$key]} {
    say "reading [file tail $db] for its wires, digest and markers"
    set ::$key [helper widen.tcl [dict create task routed db $db nets $nets markers $markers] 900]
  }
  return [set ::$key]
}

proc full_run {} {
  set run [lever_run full]
  set changes [lever_changes full]
  set missing [missing_outputs [dict get $run dir]]
  if {[llength $missing] > 0} {
    error "the run left no $missing"
  }
  if {[llength [widenings $changes]] == 0} {
    error "the setup pass kept no widening on the modes case"
  }
  return $run
}

proc final_facts {} {
  set run [full_run]
  return [routed_facts [dict get $run dir]/final.odb [widenings [lever_changes full]] 1]
}

proc replay {} {
  if {![info exists ::replay]} {
    set run [full_run]
    set dir [scratch replay]
    file copy [dict get $run config design db] $dir/start.odb
    set result [ecofix replay -db $dir/start.odb -changes [dict get $run dir]/changes.tcl \
      -out $dir/replayed.odb]
    if {[dict get $result status] ni {0 1} || ![file exists $dir/replayed.odb]} {
      error "replay exited with status [dict get $result status]:\n[string range [dict get $result output] end-1200 end]"
    }
    set ::replay [dict merge $result [dict create db $dir/replayed.odb]]
  }
  return $::replay
}

# Run file options

proc expect_option_error {name line option} {
  set dir [scratch $name]
  set config [copy_inputs [case_config modes] $dir]
  dict set config output $dir/eco
  set path [write_runfile $dir/run.tcl $config]
  write_text $path "[read_text $path]$line\n"
  set inputs [input_files $config $path]
  set hashes [file_hashes $inputs]
  set result [ecofix -timeout 300 report $path]
  set faults {}
  if {[dict get $result status] != 2} {
    lappend faults "exit status [dict get $result status], not 2"
  }
  set message ""
  foreach text [split [dict get $result output] \n] {
    if {[string match "ecofix: error:*" $text]} {
      set message $text
      say "rejected: $text"
    }
  }
  if {$message eq ""} {
    lappend faults "no 'ecofix: error:' line in: [string range [dict get $result output] 0 400]"
  } elseif {[string first $option $message] < 0} {
    lappend faults "the error does not name $option: $message"
  }
  if {[file_hashes $inputs] ne $hashes} {
    lappend faults "the inputs changed"
  }
  return $faults
}

test widen-options-1 {widen_nets and widen_wire_ps take their defaults of 50 and 3} -body {
  if {[info commands ::ecofix::runfile::read] eq ""} {
    if {[info exists ::env(ECOFIX_ARGS)]} {
      unset ::env(ECOFIX_ARGS)
    }
    source $tool_lib/main.tcl
  }
  set config [ecofix::runfile::read [require_case basic]/run.tcl]
  list [dict get $config options widen_nets] [dict get $config options widen_wire_ps]
} -result {50 3}

test widen-options-2 {a negative widen_nets is an error of the run file} -body {
  expect_option_error widen_nets_negative "option widen_nets -1" widen_nets
} -result {}

test widen-options-3 {a widen_nets that is not a number is an error of the run file} -body {
  expect_option_error widen_nets_word "option widen_nets many" widen_nets
} -result {}

test widen-options-4 {a negative widen_wire_ps is an error of the run file} -body {
  expect_option_error widen_wire_negative "option widen_wire_ps -0.5" widen_wire_ps
} -result {}

test widen-options-5 {a widen_wire_ps that is not a number is an error of the run file} -body {
  expect_option_error widen_wire_word "option widen_wire_ps fast" widen_wire_ps
} -result {}

# Refusals

test widen-refuse-1 {an absent net is refused and nothing changes} -body {
  refusal absent
} -result {}

test widen-refuse-2 {a supply net is refused and nothing changes} -body {
  refusal supply
} -result {}

test widen-refuse-3 {a clock net is refused and nothing changes} -body {
  concat [refusal clock] [refusal clock_rule]
} -result {}

test widen-refuse-4 {a clock net whose database type is SIGNAL is still refused} -body {
  refusal clock_signal_type
} -result {}

test widen-refuse-5 {nets with no pin and with one pin are refused and nothing changes} -body {
  concat [refusal no_pins] [refusal one_pin]
} -result {}

test widen-refuse-6 {a dont-touch net is refused and nothing changes} -body {
  refusal dont_touch
} -result {}

test widen-refuse-7 {a net with another non-default rule is refused and nothing changes} -body {
  refusal other_rule
} -result {}

test widen-refuse-8 {a widened net is refused a second time and nothing changes} -body {
  refusal again
} -result {}

test widen-refuse-9 {a -rule other than ecofix_wide is refused and nothing changes} -body {
  concat [refusal rule_name] [refusal rule_cts]
} -result {}

test widen-refuse-10 {-layers that are not a bottom and a top routing layer are refused and nothing changes} -body {
  set faults {}
  foreach label {layers_one layers_three layers_empty layers_unknown layers_cut layers_reversed} {
    lappend faults {*}[refusal $label]
  }
  set faults
} -result {}

test widen-refuse-11 {a second widening over other layers, which the existing rule does not fit, is refused} -body {
  refusal other_values
} -result {}

test widen-refuse-12 {no refused command created the rule} -body {
  dict get [edits] rule_after_refusals
} -result 0

# The rule

test widen-rule-1 {the case's layers M2 to M7 have the kit's minimums and width tables} -body {
  set facts [dict get [edits] layer_facts]
  set dbu [dict get [edits] dbu]
  set faults {}
  dict for {layer minimum} $kit_minimums {
    set fact [dict get $facts $layer]
    set expected [expr {round($minimum * $dbu)}]
    if {[dict get $fact width] != $expected || [dict get $fact spacing] != $expected
        || ![dict get $fact width_table]} {
      lappend faults "$layer: $fact"
    }
  }
  set faults
} -result {}

test widen-rule-2 {the rule doubles the spacing from M2 to M7, keeps the minimum width there and every minimum elsewhere} -body {
  set result [edits]
  if {[dict get $result far_rule] ne $wide_rule} {
    error "far_net has the rule [dict get $result far_rule]"
  }
  set facts [dict get $result layer_facts]
  rule_faults [dict get $result rule_first] [expected_rule $facts {*}[dict get $result layers]] $facts
} -result {}

test widen-rule-3 {a layer without a width table gets twice its minimum width} -body {
  set result [session span [dict create task span scene $edit_scene layers {M3 M8}] 300]
  if {[dict get $result far_rule] ne $wide_rule} {
    error "far_net has the rule [dict get $result far_rule]"
  }
  set facts [dict get $result layer_facts]
  if {[dict get $facts M8 width_table]} {
    error "M8 has a width table, so the case cannot show the rule"
  }
  rule_faults [dict get $result rule] [expected_rule $facts M3 M8] $facts
} -result {}

test widen-rule-4 {a second widening reuses the one rule} -body {
  set result [edits]
  list [dict get $result second_rule] [dict get $result rule_count] \
    [expr {[dict get $result rule_second] eq [dict get $result rule_first]}]
} -result {ecofix_wide 1 1}

# Trial and undo in the workers

proc trial {} {
  return [session trial [dict create task trial] 900]
}

test widen-trial-1 {a widening trial on far_net moves slack while it is open} -body {
  set result [trial]
  say "the trial moved [dict get $result moved] slacks"
  expr {[dict get $result moved] > 0}
} -result 1

test widen-trial-2 {undoing the widening leaves every endpoint's slack unchanged in every scene} -body {
  lrange [dict get [trial] left] 0 9
} -result {}

test widen-trial-3 {the undo puts back the default rule and the start text in every process} -body {
  set result [trial]
  set faults {}
  dict for {scene state} [dict get $result rules_during] {
    if {[lindex $state 0] ne $wide_rule} {
      lappend faults "$scene had the rule [lindex $state 0] during the trial"
    }
  }
  dict for {scene state} [dict get $result rules_after] {
    lassign $state rule start_text
    if {$rule ne ""} {
      lappend faults "$scene keeps the rule $rule"
    }
    if {!$start_text} {
      lappend faults "$scene does not hold far_net's start text"
    }
  }
  if {[dict size [dict get $result rules_after]] != [llength $scene_names]} {
    lappend faults "[dict size [dict get $result rules_after]] workers answered"
  }
  if {[dict get $result controller_during] ne $wide_rule || [dict get $result controller_after] ne ""} {
    lappend faults "the controller had [dict get $result controller_during] and then\
      [dict get $result controller_after]"
  }
  set faults
} -result {}

# The estimate

test widen-estimate-1 {the extraction rules give the coupling ratios that the specification states} -body {
  set faults {}
  dict for {layer ratio} [layer_ratios] {
    say "$layer: coupling at twice the minimum spacing is [format %.4f $ratio] of that at the minimum"
    if {[format %.3f $ratio] != [dict get $kit_ratios $layer]} {
      lappend faults "$layer [format %.4f $ratio]"
    }
  }
  set faults
} -result {}

test widen-estimate-2 {the widened text scales every coupling by the largest ratio and keeps resistance and ground capacitance} -body {
  set result [edits]
  set ratio 0.0
  dict for {layer value} [layer_ratios] {
    set ratio [expr {max($ratio, $value)}]
  }
  set start [spef_parts [dict get $result far_text_start]]
  set now [spef_parts [dict get $result far_text]]
  if {[dict size [dict get $start coupling]] == 0} {
    error "far_net's start text has no coupling capacitance"
  }
  set faults {}
  foreach part {conn ground resistance} {
    if {[lsort [dict keys [dict get $start $part]]] ne [lsort [dict keys [dict get $now $part]]]} {
      lappend faults "the $part entries differ"
      continue
    }
    dict for {key value} [dict get $start $part] {
      set other [dict get $now $part $key]
      if {$part eq "conn" ? $value ne $other : ![close_to $other $value 1e-9]} {
        lappend faults "$part $key: $value became $other"
      }
    }
  }
  set scaled 0
  dict for {pair value} [dict get $start coupling] {
    if {![dict exists $now coupling $pair]} {
      lappend faults "coupling $pair is gone"
      continue
    }
    set other [dict get $now coupling $pair]
    if {![close_to $other [expr {$value * $ratio}] $text_share]} {
      lappend faults "coupling $pair: $value became $other, not [expr {$value * $ratio}]"
    } elseif {$value != 0} {
      incr scaled
    }
  }
  if {[dict size [dict get $now coupling]] != [dict size [dict get $start coupling]]} {
    lappend faults "the widened text has [dict size [dict get $now coupling]] couplings, the start text\
      [dict size [dict get $start coupling]]"
  }
  say "[format %.4f $ratio] applied to $scaled couplings of far_net"
  lrange $faults 0 9
} -result {}

# The digest

test widen-digest-1 {the digest of the unwidened block is the start digest, with or without another rule} -body {
  set result [edits]
  set facts [db_facts [dict get [case_config basic] design db]]
  set faults {}
  if {[digest_matches $facts [dict get $result start_digest]] eq ""} {
    lappend faults "the start digest [dict get $result start_digest] is not the block's"
  }
  if {[dict get $result other_digest] ne [dict get $result start_digest]} {
    lappend faults "another rule on [dict get $result nets other] changed the digest"
  }
  set faults
} -result {}

test widen-digest-2 {the digest line of a widened net ends with rule ecofix_wide} -body {
  set result [edits]
  expr {[dict get $result far_line] eq [join [concat far_net [dict get $result far_pins] rule $wide_rule] " "]
    ? "ok" : [dict get $result far_line]}
} -result ok

test widen-digest-3 {the digest lines of nets with other rules carry no rule} -body {
  set ruled [dict get [edits] ruled_lines]
  set faults {}
  set clock_rules 0
  dict for {net entry} $ruled {
    lassign $entry rule line
    if {[string match CTS_* $rule]} {
      incr clock_rules
    }
    if {[regexp { rule \S+$} $line]} {
      lappend faults $line
    }
  }
  if {$clock_rules == 0} {
    lappend faults "no clock tree net has a rule, so the case cannot show this"
  }
  set faults
} -result {}

# End to end

test widen-run-1 {a run that keeps widenings has the specified change list structure} -body {
  set run [full_run]
  set changes [lever_changes full]
  say "widened: [widenings $changes]"
  changelist_faults $changes $scene_names
} -result {}

test widen-run-2 {every widened net is among its round's destroyed nets} -body {
  set missing {}
  set widened {}
  foreach change [lever_changes full] {
    lassign $change command arguments
    if {$command eq "eco::widen"} {
      lappend widened [dict get $arguments -net]
    } elseif {$command eq "eco::route"} {
      foreach net $widened {
        if {$net ni [dict get $arguments -nets]} {
          lappend missing $net
        }
      }
      set widened {}
    }
  }
  concat $missing $widened
} -result {}

test widen-route-1 {every widened net of the final database has the rule and wires laid under it} -body {
  set faults {}
  dict for {net facts} [dict get [final_facts] nets] {
    if {$facts eq "absent"} {
      lappend faults "$net is absent"
      continue
    }
    if {[dict get $facts rule] ne $wide_rule} {
      lappend faults "$net has the rule [dict get $facts rule]"
    }
    if {![dict get $facts routed]} {
      lappend faults "$net has no wire"
      continue
    }
    set ruled 0
    foreach path [dict get $facts paths] {
      set rule [dict get $path rule]
      if {$rule eq ""} {
        continue
      }
      incr ruled
      if {$rule ne [list $wide_rule [dict get $path layer]]} {
        lappend faults "$net has a path on [dict get $path layer] under $rule"
      }
    }
    say "$net: $ruled of [llength [dict get $facts paths]] wire paths record the layer rule"
    if {$ruled == 0} {
      lappend faults "no path of $net records the rule"
    }
  }
  set faults
} -result {}

test widen-route-2 {every path of a widened net's wire records the rule's layer rule} -body {
  set faults {}
  dict for {net facts} [dict get [final_facts] nets] {
    if {$facts eq "absent" || ![dict get $facts routed]} {
      error "$net is not routed in the final database"
    }
    set bare {}
    foreach path [dict get $facts paths] {
      if {[dict get $path rule] eq ""} {
        dict incr bare "[dict get $path layer] [expr {[dict get $path vias] > 0 ? "via" : "segment"}]"
      }
    }
    if {[dict size $bare] > 0} {
      lappend faults "$net: paths without a rule: $bare"
    }
  }
  set faults
} -result {}

test widen-route-3 {the route leaves no router marker beyond the start's, and none on a widened net} -body {
  set run [full_run]
  set final [dict get [final_facts] markers]
  set start [dict get [routed_facts [dict get $run config design db] {} 1] markers]
  say "router markers: [llength $start] at the start, [llength $final] after the run"
  set faults {}
  if {[llength $final] > [llength $start]} {
    lappend faults "[llength $final] markers against [llength $start] at the start"
  }
  foreach marker $final {
    foreach net [widenings [lever_changes full]] {
      if {[lsearch -regexp [lrange $marker 1 end] "net:$net\\M"] >= 0} {
        lappend faults "$net: $marker"
      }
    }
  }
  set faults
} -result {}

test widen-route-4 {a fresh extraction of the final database gives every widened net its parasitics} -body {
  set run [full_run]
  set dir [scratch extract]
  set command [list env PLATFORM_DIR=$::env(FLOW_HOME)/platforms/asap7 EXTRACT_DB=[dict get $run dir]/final.odb \
    EXTRACT_OUT=$dir timeout 600 openroad -no_init -no_splash -exit $root/tests/cases/extract.tcl]
  if {[catch {exec {*}$command >& $dir/extract.log < /dev/null}]} {
    error "extraction failed, see $dir/extract.log"
  }
  set faults {}
  foreach corner {slow fast} {
    if {![file exists $dir/$corner.spef]} {
      lappend faults "no $corner SPEF"
      continue
    }
    set names [spef_nets [read_text $dir/$corner.spef]]
    foreach net [widenings [lever_changes full]] {
      if {$net ni $names} {
        lappend faults "$corner: no D_NET for $net"
      }
    }
  }
  set faults
} -result {}

test widen-replay-1 {a replay on a fresh copy routes the widenings and ends with the change list's digest} -body {
  set result [replay]
  lassign [lindex [lever_changes full] end] command arguments
  set digest [dict get $arguments -digest]
  set faults {}
  if {[dict get $result status] != 0} {
    lappend faults "exit status [dict get $result status]"
  }
  if {![regexp {end digest: run (\S+)\s+replay (\S+)} [dict get $result output] -> run_digest replay_digest]} {
    error "the replay printed no end digests"
  }
  if {$run_digest ne $digest || $replay_digest ne $digest} {
    lappend faults "end digests run $run_digest, replay $replay_digest, change list $digest"
  }
  set facts [routed_facts [dict get $result db] [widenings [lever_changes full]] 0]
  if {$digest ni [dict get $facts digests]} {
    lappend faults "the replayed database's own digest with rules is not the change list's"
  }
  dict for {net net_facts} [dict get $facts nets] {
    if {$net_facts eq "absent" || [dict get $net_facts rule] ne $wide_rule || ![dict get $net_facts routed]} {
      lappend faults "$net in the replay: $net_facts"
    }
  }
  set faults
} -result {}

test widen-replay-2 {the change list's end digest differs from the same netlist without its widenings} -body {
  set facts [db_facts [dict get [replay] db]]
  lassign [lindex [lever_changes full] end] command arguments
  set digest [dict get $arguments -digest]
  set matched [digest_matches $facts $digest]
  if {$matched eq ""} {
    error "the replayed database's own digest does not match the change list's"
  }
  set without [dict create digests [dict get $facts rule_free_digests]]
  digest_matches $without $digest
} -result {}

# The lever's options in a run

test widen-options-6 {widen_nets 0 turns the lever off in a run that otherwise keeps widenings} -body {
  set kept [llength [widenings [lever_changes full]]]
  set off [widenings [lever_changes lever_off]]
  lassign [lever_line lever_off] count cap
  say "$kept widenings with the default cap, [llength $off] with widen_nets 0"
  list [expr {$kept > 0}] $off $count $cap
} -result {1 {} 0 0}

test widen-options-7 {widen_nets caps the widenings of a run} -body {
  set kept [llength [widenings [lever_changes full]]]
  set capped [llength [widenings [lever_changes capped]]]
  lassign [lever_line capped] count cap
  say "$kept widenings with the default cap, $capped with widen_nets 2"
  if {$kept <= 2} {
    error "the uncapped run kept only $kept widenings, so the case cannot show the cap"
  }
  list [expr {$capped > 0 && $capped <= 2}] $cap
} -result {1 2}

test widen-options-8 {no wire reaches a widen_wire_ps of 1000, so nothing is widened} -body {
  lassign [lever_line threshold] count cap wire
  list [widenings [lever_changes threshold]] $wire
} -result {{} 1000}

finish
