# Start figures record

source [file join [file dirname [info script]] common.tcl]

set summary_script $root/scripts/release_summary.tcl

# Run a release_summary command and keep its status and output
proc run_summary {arguments} {
  set status 0
  if {[catch {exec timeout -k 5 60 tclsh $::summary_script {*}$arguments < /dev/null 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "release_summary.tcl did not run: $output"
    }
    set status [lindex $code 2]
  }
  regsub {\n?child process exited abnormally$} $output {} output
  return [dict create status $status output $output]
}

# Write a sign-off folder and a judge folder of two scenes
proc write_start {name} {
  set dir [scratch $name]
  file mkdir $dir/signoff/parasitics $dir/judge
  write_text $dir/signoff/parasitics/SS.spef "*SPEF\n"
  write_text $dir/signoff/parasitics/FF.spef "*SPEF\n"
  write_text $dir/signoff/report.json [json::dict2json [dict create \
    version "\"1.6d\"" verdict "\"PARTIAL\"" \
    figures [json::dict2json [dict create cell_area_um2 3991.5 utilisation_pct 64.25 \
      wire_length_um 80120.5 router_violations 0 setup_slack_ns -0.0521 hold_slack_ns 0.0042]]]]
  set scene {setup_wns_ps -52.10 setup_tns_ps -811.40 hold_wns_ps 4.20 hold_tns_ps 0 slew_violations 0 cap_violations 0}
  set scenes [dict create]
  foreach name {func/slow func/fast} {
    dict set scenes $name [json::dict2json $scene]
  }
  write_text $dir/judge/judge.json [json::dict2json [dict create \
    scenes [json::dict2json $scenes] \
    spef [json::dict2json [dict create slow "\"$dir/signoff/parasitics/SS.spef\"" \
      fast "\"$dir/signoff/parasitics/FF.spef\""]]]]
  write_text $dir/judge/area.tcl "cell_area_um2 3991.5\n"
  return $dir
}

# Check that a command stops with an error and writes no record
proc refusal_faults {name arguments out} {
  set result [run_summary $arguments]
  set faults {}
  if {[dict get $result status] == 0} {
    lappend faults "$name: exit status 0"
  }
  if {[file exists $out]} {
    lappend faults "$name: $out was written"
  }
  say "$name: status [dict get $result status]: [lindex [split [string trim [dict get $result output]] \n] end]"
  return $faults
}

test start_figures-write-1 {the record holds every figure once, and the start check reads it back as equal} -body {
  set dir [write_start write-1]
  set result [run_summary [list figures $dir/signoff $dir/judge $dir/start.figures -title "Start figures of a test"]]
  if {[dict get $result status] != 0} {
    error "figures failed: [dict get $result output]"
  }
  set names {}
  foreach line [split [read_text $dir/start.figures] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names [lindex $line 0]
  }
  set check [run_summary [list start-check $dir/start.figures $dir/signoff $dir/judge $dir/measured.figures]]
  say "[llength $names] figures, start check: [string trim [dict get $check output]]"
  list [llength $names] [llength [lsort -unique $names]] [dict get $check status] \
    [string match "*agree*" [dict get $check output]]
} -result {19 19 0 1}

test start_figures-write-2 {the record says that it is generated and by which command} -body {
  set dir [write_start write-2]
  run_summary [list figures $dir/signoff $dir/judge $dir/start.figures -title "Start figures of a test"]
  set text [read_text $dir/start.figures]
  list [string match "# Start figures of a test*" $text] [string match "*generated*" $text] \
    [string match "*release_summary.tcl figures*" $text]
} -result {1 1 1}

test start_figures-bad-1 {a missing judge, a judge on other parasitics and a missing title each stop with no record} -body {
  set faults {}
  set dir [write_start bad-1a]
  file delete $dir/judge/judge.json
  lappend faults {*}[refusal_faults "no judge" [list figures $dir/signoff $dir/judge $dir/start.figures -title T] \
    $dir/start.figures]

  set dir [write_start bad-1b]
  file mkdir $dir/other
  write_text $dir/other/SS.spef "*SPEF\n"
  set judge [read_text $dir/judge/judge.json]
  write_text $dir/judge/judge.json [string map [list $dir/signoff/parasitics/SS.spef $dir/other/SS.spef] $judge]
  lappend faults {*}[refusal_faults "other parasitics" \
    [list figures $dir/signoff $dir/judge $dir/start.figures -title T] $dir/start.figures]

  set dir [write_start bad-1c]
  lappend faults {*}[refusal_faults "no title" [list figures $dir/signoff $dir/judge $dir/start.figures] \
    $dir/start.figures]
  set faults
} -result {}

finish
