# Trials and undo in the workers

source [file join [file dirname [info script]] common.tcl]

proc trials {} {
  if {![info exists ::trials]} {
    set runfile [make_run trials basic]
    set ::trials [helper trial_undo.tcl [dict create runfile $runfile] 900]
  }
  return $::trials
}

test trial-1 {a buffer trial on the long net changes slack while it is open} -body {
  expr {[dict get [trials] buffer changed] > 0}
} -result 1

test trial-2 {undoing the buffer trial leaves every endpoint's slack unchanged in every scene} -body {
  lrange [dict get [trials] buffer left] 0 9
} -result {}

test trial-3 {undoing a threshold voltage swap leaves every endpoint's slack unchanged} -body {
  set result [dict get [trials] swap]
  if {[dict get $result changed] == 0} {
    error "the swap moved no slack: [dict get $result command]"
  }
  lrange [dict get $result left] 0 9
} -result {}

finish
