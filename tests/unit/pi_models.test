# Review finding R3: pi models of edited nets

source [file join [file dirname [info script]] common.tcl]

set model_scenes {func/slow func/fast}

# The specification measured 0.4 ps on the far net, and the test allows 0.5 ps
set slack_bound_ps 0.5
set model_share 1e-3

# One worker session for each scene, run side by side
proc models {} {
  if {[info exists ::models_error]} {
    error $::models_error
  }
  if {![info exists ::models]} {
    set runfile [make_run models basic]
    set jobs {}
    foreach scene $::model_scenes {
      say "reducing and timing edited nets in $scene"
      dict set jobs $scene [helper_start pi_models.tcl \
        [dict create runfile $runfile scene $scene share $::model_share] 300]
    }
    set results {}
    set failures {}
    dict for {scene job} $jobs {
      if {[catch {helper_finish $job} result]} {
        lappend failures "$scene: $result"
      } else {
        dict set results $scene $result
      }
    }
    if {[llength $failures] > 0} {
      set ::models_error [join $failures \n]
      error $::models_error
    }
    set ::models $results
  }
  return $::models
}

# Slack from the worker's models against a SPEF fragment of the same nets
proc agreement_faults {key nets} {
  set faults {}
  dict for {scene result} [models] {
    set fragment [dict get $result {*}$key]
    if {[dict get $fragment models] == 0 || [dict get $fragment fragments] > 0} {
      error "$scene: the worker set [dict get $fragment models] models and read\
        [dict get $fragment fragments] fragments for [dict get $fragment command]"
    }
    foreach net $nets {
      if {$net ni [dict get $fragment nets]} {
        error "$scene: $net is not among the edited nets [dict get $fragment nets]"
      }
    }
    if {[dict get $fragment moved] == 0 || [dict get $fragment compared] == 0} {
      error "$scene: the edit moved [dict get $fragment moved] slacks, and\
        [dict get $fragment compared] were compared"
    }
    if {[dict get $fragment replaced] == 0} {
      error "$scene: a fragment with doubled capacitance moved no slack, so fragments do not replace the worker's models"
    }
    say "$scene: [join [dict get $fragment nets] {, }] give up to\
      [format %.3f [dict get $fragment largest]] ps of difference at [dict get $fragment where]\
      over [dict get $fragment compared] slacks"
    if {[dict get $fragment largest] > $::slack_bound_ps} {
      lappend faults [list $scene [dict get $fragment where] [format %.3f [dict get $fragment largest]]]
    }
  }
  return $faults
}

proc undo_faults {key} {
  set faults {}
  dict for {scene result} [models] {
    set trial [dict get $result {*}$key]
    if {[dict get $trial moved] == 0} {
      error "$scene: the trial moved no slack: [dict get $trial command]"
    }
    set command [dict get $trial command]
    say "$scene: [lindex $command 0] [dict get [lrange $command 1 end] -inst]\
      moved [dict get $trial moved] slacks and left [llength [dict get $trial left]] changed after its undo"
    foreach change [lrange [dict get $trial left] 0 4] {
      lappend faults $change
    }
  }
  return $faults
}

test pi_models-1 {after a buffer on far_net, the slacks from the worker's pi models lie within 0.5 ps of the timer's slacks from a SPEF fragment} -body {
  agreement_faults fragment {far_net test_far_net}
} -result {}

test pi_models-2 {the rise and max model reduced from every start net matches the timer's own within 0.1%} -body {
  set faults {}
  dict for {scene result} [models] {
    set reduction [dict get $result reduction]
    if {[dict get $reduction compared] == 0} {
      error "$scene: no net was compared, skipped [dict get $reduction skipped]"
    }
    set nets {}
    foreach mismatch [dict get $reduction mismatches] {
      dict set nets [lindex $mismatch 0] 1
    }
    say "$scene: [dict get $reduction compared] nets compared, [dict size $nets] differ by more than\
      [expr {$::model_share * 100}]%, largest [format %.3f [expr {[dict get $reduction largest] * 100}]]%\
      at [dict get $reduction where], skipped [dict get $reduction skipped]"
    foreach mismatch [lrange [dict get $reduction mismatches] 0 4] {
      lappend faults [list $scene {*}$mismatch]
    }
  }
  set faults
} -result {}

test pi_models-3 {undoing the buffer on far_net and then a second buffer on it leaves every endpoint's slack unchanged} -body {
  concat [undo_faults {undo far}] [undo_faults {undo near}]
} -result {}

test pi_models-4 {after a resize of an output port's driver, the slacks from the worker's pi models lie within 0.5 ps of the timer's slacks from a SPEF fragment} -body {
  agreement_faults {port fragment} {}
} -result {}

test pi_models-5 {undoing a resize of an output port's driver leaves every endpoint's slack unchanged} -body {
  undo_faults {port undo}
} -result {}

finish
