# Release attempt of the held route

source [file join [file dirname [info script]] common.tcl]
source [file join $helpers_dir held_runs.tcl]

# Stripes of a held signal net over two new cells' pins, which a release frees
proc release_run {} {
  return [blocked_run release signal 0 {}]
}

# The same stripes on a clock net, which is never released. The failed route
# is not retried, so that its report stays in the log.
proc clock_run {} {
  return [blocked_run clock clock 0 {route_retries 0}]
}

proc release_report {} {
  return [route_report [dict get [release_run] dir] 1]
}

proc clock_report {} {
  return [route_report [dict get [clock_run] dir] 1]
}

proc report_line {report name} {
  set attempt [report_attempt $report $name]
  if {$attempt eq ""} {
    error "[dict get $report path] has no $name line, only [report_names $report]"
  }
  return $attempt
}

# Check the release rule: a release line exactly when the held attempt was
# routed, failed and released a net
proc release_rule_faults {report} {
  set held [report_line $report held]
  set release [report_attempt $report release]
  set faults {}
  if {$release ne "" && (![attempt_failed $held] || [dict get $held status] ne "routed")} {
    lappend faults "a release attempt followed a held attempt that [dict get $held status] with\
      [dict get $held checked] markers and [dict get $held unrouted] unrouted nets"
  }
  if {$release ne "" && [dict get $release released] == 0} {
    lappend faults "a release attempt ran with no released net"
  }
  if {$release eq "" && [dict get $report released] ni {absent {}}} {
    lappend faults "no release attempt ran, but the report lists the released nets [dict get $report released]"
  }
  return $faults
}

test held-release-1 {a held attempt that leaves no marker is kept alone, with one report line and no released net} -body {
  set report [route_report [dict get [held_run] dir] 1]
  set faults [report_faults $report]
  set held [report_line $report held]
  if {[report_names $report] ne "held" || [dict get $report kept] ne "held"} {
    lappend faults "the report lists [report_names $report] and keeps [dict get $report kept]"
  }
  if {[attempt_failed $held] || [dict get $held ended] ne "clean"} {
    lappend faults "the held attempt is $held"
  }
  if {[dict get $report released] ni {absent {}}} {
    lappend faults "released nets [dict get $report released]"
  }
  set faults
} -result {}

test held-release-2 {a clean held attempt ends at the first iteration where the router counts no marker} -body {
  set dir [dict get [held_run] dir]
  set held [report_line [route_report $dir 1] held]
  set faults [stop_faults $held $dir/log/route_1.log]
  if {[dict get $held ended] ne "clean"} {
    lappend faults "the held attempt ended [dict get $held ended]"
  }
  set faults
} -result {}

test held-release-3 {held wires over new pins make the held attempt fail, and the release attempt follows it} -body {
  set report [release_report]
  set faults [concat [report_faults $report] [release_rule_faults $report]]
  set held [report_line $report held]
  set release [report_line $report release]
  if {[dict get $held status] ne "routed" || ![attempt_failed $held]} {
    lappend faults "the held attempt did not fail: $held"
  }
  if {[dict get $release released] != [llength [dict get $report released]]} {
    lappend faults "the release line counts [dict get $release released] released nets and the\
      report lists [llength [dict get $report released]]"
  }
  set faults
} -result {}

test held-release-4 {a release attempt that leaves no marker and no unrouted net is kept at once} -body {
  set report [release_report]
  set release [report_line $report release]
  if {[attempt_failed $release]} {
    error "the release attempt failed too, so this input no longer shows a kept release: $release"
  }
  set faults {}
  if {[dict get $report kept] ne "release"} {
    lappend faults "the report keeps the [dict get $report kept] attempt"
  }
  if {[report_attempt $report guarded] ne ""} {
    lappend faults "a guarded route followed a clean release attempt"
  }
  set faults
} -result {}

test held-release-5 {a failed held attempt ends by the stop rule on the router's own counts, skipped iterations included} -body {
  set dir [dict get [release_run] dir]
  stop_faults [report_line [release_report] held] $dir/log/route_1.log
} -result {}

test held-release-6 {the released nets are the held signal nets that cross the pin access of the edited cells at the failure} -body {
  set run [release_run]
  set faults [released_faults $run [release_report] [dict get $run dir]/final.odb]
  if {[dict get $run held_net] ni [dict get [release_report] released]} {
    lappend faults "the striped net [dict get $run held_net] is not released"
  }
  set faults
} -result {}

test held-release-7 {a kept release attempt is recorded as the held route, with the released nets in -released and not in -nets} -body {
  set run [release_run]
  set faults {}
  set entry [round_entry [dict get $run dir] 1]
  if {[entry_value $entry hold] ne "all"} {
    lappend faults "report.json round 1 has hold [entry_value $entry hold]"
  }
  if {![dict exists $entry held_attempt] || ![is_null [dict get $entry held_attempt]]} {
    lappend faults "report.json round 1 has held_attempt [entry_value $entry held_attempt]"
  }
  set route [route_of_round [dict get $run dir]/changes.tcl 1]
  if {[hold_of $route] ne "all"} {
    lappend faults "eco::route has -hold [hold_of $route]"
  }
  set released [dict get [release_report] released]
  foreach name $released {
    if {$name in [dict get $route -nets]} {
      lappend faults "the released net $name is in -nets"
    }
  }
  set keys [dict keys $route]
  if {![dict exists $route -released]} {
    lappend faults "eco::route has no -released"
  } elseif {[dict get $route -released] ne [lsort $released]} {
    lappend faults "eco::route has -released [dict get $route -released], the report releases [lsort $released]"
  } elseif {[lsearch $keys -released] < [lsearch $keys -hold]} {
    lappend faults "-released comes before -hold in eco::route"
  }
  set lines [round_text [dict get $run dir] 1]
  if {[llength [lsearch -all -regexp $lines {(?i)\mheld route\M}]] == 0} {
    lappend faults "report.txt round 1 lines: $lines"
  }
  set faults
} -result {}

test held-release-8 {after a kept release only the round's and the released nets change wires, and changed released nets are disturbed nets} -body {
  set run [release_run]
  set released [dict get [release_report] released]
  set rerouted [rerouted_nets [dict get $run dir]/changes.tcl]
  set start [wires [dict get $run start]]
  set final [wires [dict get $run dir]/final.odb]
  lassign [moved_wires $start $final [concat $rerouted $released] {signal clock}] compared faults
  set listed [dict get [round_entry [dict get $run dir] 1] disturbed_nets]
  foreach name $released {
    set changed [expr {![dict exists $final $name]
      || [dict get $final $name digest] ne [dict get $start $name digest]}]
    say "released $name: wire changed $changed, listed as disturbed [expr {$name in $listed}]"
    if {$changed && $name ni $listed} {
      lappend faults "the released net $name changed its wire and is not in disturbed_nets"
    }
  }
  foreach name $listed {
    if {$name ni $released} {
      lappend faults "$name is in disturbed_nets but was not released"
    }
  }
  first_faults $faults
} -result {}

test held-release-9 {a replay of a kept release round routes one attempt and reroutes no net outside its eco::route} -body {
  set run [release_run]
  set change_list [dict get $run dir]/changes.tcl
  set route [route_of_round $change_list 1]
  set listed [expr {[dict exists $route -released] ? [dict get $route -released] : {}}]
  set dir [scratch replay]
  file copy [dict get $run start] $dir/start.odb
  set result [ecofix replay -db $dir/start.odb -changes $change_list -out $dir/replayed.odb]
  if {[dict get $result status] ni {0 1} || ![file exists $dir/replayed.odb]} {
    error "replay exited with status [dict get $result status]:\n[string range [dict get $result output] end-1200 end]"
  }
  set faults {}
  if {[dict get $result status] != 0} {
    lappend faults "the replay exited with status [dict get $result status], not 0"
  }
  set reports [glob -nocomplain -directory $dir -join * *_report.txt]
  lappend reports {*}[glob -nocomplain -directory $dir -join * * *_report.txt]
  if {[llength $reports] == 0} {
    lappend faults "the replay wrote no route report under $dir"
  }
  foreach path $reports {
    set names [report_names [route_report_file $path]]
    if {[llength $names] != 1 || $names eq "guarded"} {
      lappend faults "[file tail $path] lists the attempts $names"
    }
  }
  lassign [moved_wires [wires $dir/start.odb] [wires $dir/replayed.odb] \
    [concat [dict get $route -nets] $listed] {signal clock}] compared moved
  concat $faults [first_faults $moved]
} -result {}

test held-release-10 {a clock net over new pins is never released, and its marker means no guarded route} -body {
  set run [clock_run]
  set report [clock_report]
  set faults [concat [report_faults $report] [release_rule_faults $report]]
  set held [report_line $report held]
  if {[dict get $held status] ne "routed" || ![attempt_failed $held]} {
    error "the held attempt did not fail on the clock stripes, so the input shows nothing: $held"
  }
  if {[report_attempt $report guarded] ne ""} {
    lappend faults "a guarded route was tried, although the markers are against the clock net\
      [dict get $run held_net]"
  }
  if {[dict get $report kept] ni {held release}} {
    lappend faults "the report keeps the [dict get $report kept] attempt"
  }
  if {[dict get $run held_net] in [dict get $report released]} {
    lappend faults "the clock net [dict get $run held_net] is released"
  }
  set facts [access_facts [dict get [held_run] dir]/final.odb [dict get $run start] [dict get $report cells]]
  if {[llength [dict get $facts nets [dict get $run held_net] crossing]] == 0} {
    error "the clock stripes of [dict get $run held_net] cross no pin access, so the input shows nothing"
  }
  concat $faults [released_faults $run $report [dict get [held_run] dir]/final.odb]
} -result {}

test held-release-11 {a route kept with a marker against a clock wire fails its check, the edits are undone and every clock wire stays} -body {
  set run [clock_run]
  set faults {}
  set start [wires [dict get $run start]]
  lassign [moved_wires $start [wires [dict get $run dir]/final.odb] {} {clock}] compared moved
  if {![dict exists $compared clock]} {
    error "no clock net was compared"
  }
  lappend faults {*}[first_faults $moved]
  set kept {}
  foreach change [parse_changes [dict get $run dir]/changes.tcl] {
    lassign $change command arguments
    foreach pin [dict get $run closed] {
      set inst [file dirname $pin]
      if {[lsearch -exact $arguments $inst] >= 0} {
        lappend kept $inst
      }
    }
  }
  if {[llength $kept] > 0} {
    lappend faults "the final change list keeps [lsort -unique $kept], whose pins the clock stripes close"
  }
  foreach entry [report_rounds [dict get $run dir]] {
    if {[is_dict $entry] && [dict exists $entry round] && [dict get $entry round] == 1} {
      lappend faults "report.json keeps round 1 with hold [entry_value $entry hold]"
    }
  }
  set faults
} -result {}

finish
