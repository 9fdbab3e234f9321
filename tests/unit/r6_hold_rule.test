# Review finding R6: hold misses and setup trials

source [file join [file dirname [info script]] common.tcl]

set hold_scene func/fast

# The judge rounds slack to 0.01 ps, so a smaller move counts as none
set still_ps 0.01

proc hold_rule {} {
  if {[info exists ::hold_rule_error]} {
    error $::hold_rule_error
  }
  if {![info exists ::hold_rule]} {
    set runfile [make_run hold_rule basic]
    say "judging Vt swap trials in $::hold_scene"
    if {[catch {helper r6_hold_rule.tcl [dict create runfile $runfile scene $::hold_scene] 300} result]} {
      set ::hold_rule_error $result
      error $result
    }
    set ::hold_rule $result
    say "[dict get $result tried] of [dict get $result swaps] swaps tried"
  }
  return $::hold_rule
}

# The judged trial of one situation, which must exist on the case
proc situation {name description} {
  set result [hold_rule]
  set faults [dict get $result scan_faults]
  if {[llength $faults] > 0} {
    error "an undone swap left slacks changed, so no trial could be judged: [lrange $faults 0 2]"
  }
  if {![dict exists $result $name]} {
    error "no Vt swap on the basic case in $::hold_scene $description"
  }
  set trial [dict get $result $name]
  say "$name: [dict get $trial edit] at [dict get $trial endpoint], margin [dict get $trial margin] ps,\
    hold [format %.3f [dict get $trial hold]] to [format %.3f [dict get $trial hold_during]] ps,\
    reported [llength [dict get $trial hold_worse]]"
  return $trial
}

proc reported {trial} {
  set names {}
  foreach item [dict get $trial hold_worse] {
    lappend names [lindex $item 0]
  }
  return $names
}

test r6_hold_rule-1 {a trial that leaves a hold endpoint below its margin where it was reports no hold endpoint} -body {
  set trial [situation unchanged "moves an endpoint's setup slack and leaves its hold slack below a margin unchanged"]
  if {[dict get $trial hold] >= [dict get $trial margin]} {
    error "[dict get $trial endpoint] is not below the margin: [dict get $trial hold]"
  }
  if {abs([dict get $trial hold_during] - [dict get $trial hold]) > $::still_ps} {
    error "the judged trial moved the hold slack of [dict get $trial endpoint]:\
      [dict get $trial hold] to [dict get $trial hold_during]"
  }
  if {abs([dict get $trial setup_during] - [dict get $trial setup]) < 1.0} {
    error "the judged trial did not move the setup slack of [dict get $trial endpoint]"
  }
  dict get $trial hold_worse
} -result {}

test r6_hold_rule-2 {a trial that costs slack to a hold endpoint already below its margin is reported} -body {
  set trial [situation costly "costs hold slack to an endpoint below a margin"]
  set endpoint [dict get $trial endpoint]
  if {[dict get $trial hold] >= [dict get $trial margin]} {
    error "$endpoint is not below the margin: [dict get $trial hold]"
  }
  if {[dict get $trial hold_during] > [dict get $trial hold] - 0.1} {
    error "the judged trial did not cost $endpoint hold slack:\
      [dict get $trial hold] to [dict get $trial hold_during]"
  }
  expr {$endpoint in [reported $trial] ? "reported" : "not reported: [dict get $trial hold_worse]"}
} -result reported

test r6_hold_rule-3 {a trial that takes a hold endpoint from above its margin to below it is reported} -body {
  set trial [situation crossing "takes an endpoint's hold slack from above a margin to below it"]
  set endpoint [dict get $trial endpoint]
  set margin [dict get $trial margin]
  if {[dict get $trial hold] < $margin + 0.1 || [dict get $trial hold_during] > $margin - 0.1} {
    error "the judged trial did not take $endpoint across the margin $margin:\
      [dict get $trial hold] to [dict get $trial hold_during]"
  }
  expr {$endpoint in [reported $trial] ? "reported" : "not reported: [dict get $trial hold_worse]"}
} -result reported

test r6_hold_rule-4 {undoing each judged trial leaves every endpoint's slack unchanged} -body {
  set faults [dict get [hold_rule] scan_faults]
  if {[llength $faults] > 0} {
    error "an undone swap left slacks changed: [lrange $faults 0 2]"
  }
  set left {}
  foreach name {unchanged costly crossing} {
    if {![dict exists [hold_rule] $name]} {
      error "the trial $name was not judged"
    }
    foreach change [lrange [dict get [hold_rule] $name left] 0 4] {
      lappend left [list $name {*}$change]
    }
  }
  set left
} -result {}

finish
