# Held-wire ECO route

source [file join [file dirname [info script]] common.tcl]
source [file join $helpers_dir held_runs.tcl]

proc guarded_run {} {
  return [run_basic guarded {hold_all_wires 0}]
}

# Find the hold that a replay or noise run printed for a round, in a table
# with a hold column or on a line that names the round
proc printed_hold {output round} {
  set columns {}
  foreach line [split $output \n] {
    regsub {^(ecofix:\s*[a-z_ ]*:\s*)+} $line {} line
    set words [regexp -all -inline {\S+} $line]
    set lower [string tolower $words]
    if {"round" in $lower && "hold" in $lower && ![regexp {\d} $line]} {
      set columns [list [lsearch $lower round] [lsearch $lower hold]]
      continue
    }
    if {[llength $columns] == 2 && [lindex $words [lindex $columns 0]] eq $round} {
      return [lindex $words [lindex $columns 1]]
    }
    if {[regexp -nocase "\\mround\\s+$round\\M" $line]} {
      if {[regexp -nocase {\mhold\s*[:=]?\s*(all|guarded)\M} $line -> hold]} {
        return [string tolower $hold]
      }
      if {[regexp -nocase {\m(held|guarded)\s+route\M} $line -> kind]} {
        return [expr {[string tolower $kind] eq "held" ? "all" : "guarded"}]
      }
    }
  }
  return ""
}

# Write a copy of a change list with the -hold of every eco::route replaced
proc with_hold {source path hold} {
  set lines {}
  set found 0
  foreach line [split [read_text $source] \n] {
    if {[string match "eco::route *" $line]} {
      incr found
      regsub {\s+-hold\s+\S+} $line {} line
      if {$hold ne ""} {
        append line " -hold $hold"
      }
    }
    lappend lines $line
  }
  if {$found == 0} {
    error "$source has no eco::route line on one line"
  }
  write_text $path [join $lines \n]
  return $path
}

# Run a command that must refuse its input, and list how the refusal falls short
proc expect_refused {arguments out inputs} {
  set dir [file dirname $out]
  set listing [lsort [glob -nocomplain -directory $dir *]]
  set before [file_hashes $inputs]
  set result [ecofix -timeout 300 {*}$arguments]
  set faults {}
  if {[dict get $result status] != 2} {
    lappend faults "exit status [dict get $result status], not 2"
  }
  set errors [lsearch -all -inline -glob [split [dict get $result output] \n] "ecofix: error:*"]
  foreach line $errors {
    say "refused: $line"
  }
  if {[llength $errors] == 0} {
    lappend faults "no line begins with 'ecofix: error:' in: [string range [dict get $result output] end-600 end]"
  }
  set added {}
  foreach path [lsort [glob -nocomplain -directory $dir *]] {
    if {$path ni $listing} {
      lappend added [file tail $path]
    }
  }
  if {[llength $added] > 0} {
    lappend faults "written beside the output: $added"
  }
  dict for {path hash} [file_hashes $inputs] {
    if {[dict get $before $path] ne $hash} {
      lappend faults "[file tail $path] changed"
    }
  }
  return $faults
}

# Run the tool on a run file with one option set to a bad value
proc refused_option {name value} {
  set runfile [make_run $name basic [list rounds 1 hold_all_wires $value]]
  set config [read_runfile $runfile]
  set output [dict get $config output]
  set faults [expect_refused [list run $runfile] $output [input_files $config $runfile]]
  return [lmap fault $faults {string cat "hold_all_wires $value: " $fault}]
}

# Replay a change list on a fresh copy of the held run's start
proc replay {name changes} {
  if {[info exists ::broken($name)]} {
    error $::broken($name)
  }
  if {[info exists ::replays($name)]} {
    return $::replays($name)
  }
  set dir [scratch $name]
  file copy [start_db [held_run]] $dir/start.odb
  set result [ecofix replay -db $dir/start.odb -changes $changes -out $dir/replayed.odb]
  if {[dict get $result status] ni {0 1} || ![file exists $dir/replayed.odb]} {
    set ::broken($name) "replay exited with status [dict get $result status]:\n[string range [dict get $result output] end-1200 end]"
    error $::broken($name)
  }
  set ::replays($name) [dict create dir $dir result $result start $dir/start.odb out $dir/replayed.odb \
    changes $changes]
  return $::replays($name)
}

proc held_changes {} {
  return [with_hold [dict get [held_run] dir]/changes.tcl $::scratch_dir/lists/hold_all.tcl all]
}

# Build a start that neither the held nor the release attempt can route:
# stripes of a held signal net fence two new cells' pins in on M2 and cap
# them on M3, and stop at the edge of every edited cell's pin access, so
# that no stripe is released. Only the guarded route may move them.
proc fallback_run {} {
  return [blocked_run fallback signal 1 {}]
}

# Read round 1 of the fall-back run, which must have fallen back
proc fallback_entry {} {
  set entry [round_entry [dict get [fallback_run] dir] 1]
  if {![dict exists $entry held_attempt] || [is_null [dict get $entry held_attempt]]} {
    error "round 1 of the fall-back run has no held attempt (see held-route-16)"
  }
  return $entry
}

test held-route-1 {with the default hold, every net that the round does not reroute keeps its start wire} -body {
  set run [held_run]
  set change_list [dict get $run dir]/changes.tcl
  set hold [hold_of [route_of_round $change_list 1]]
  if {$hold ne "all"} {
    error "round 1 was kept with hold $hold, so the run does not show the held route"
  }
  lassign [moved_wires [wires [start_db $run]] [wires [dict get $run dir]/final.odb] \
    [rerouted_nets $change_list] {signal clock}] compared faults
  foreach kind {signal clock dont_touch} {
    if {![dict exists $compared $kind]} {
      error "no $kind net was compared"
    }
  }
  first_faults $faults
} -result {}

test held-route-2 {with the default hold, every eco::route of the change list has -hold all} -body {
  set faults {}
  foreach arguments [route_lines [dict get [held_run] dir]/changes.tcl] {
    set hold [hold_of $arguments]
    if {$hold ne "all"} {
      lappend faults "round [dict get $arguments -round] has -hold $hold"
    }
  }
  set faults
} -result {}

test held-route-3 {with the default hold, report.json's round gives hold all, no held attempt and no disturbed net} -body {
  set entry [round_entry [dict get [held_run] dir] 1]
  set faults {}
  foreach key {round figures markers disturbed_nets estimate_error hold held_attempt} {
    if {![dict exists $entry $key]} {
      lappend faults "round 1 has no key $key"
    }
  }
  if {[dict exists $entry hold] && [dict get $entry hold] ne "all"} {
    lappend faults "hold is [dict get $entry hold]"
  }
  if {[dict exists $entry held_attempt] && ![is_null [dict get $entry held_attempt]]} {
    lappend faults "held_attempt is [dict get $entry held_attempt]"
  }
  if {[dict exists $entry disturbed_nets] && [llength [dict get $entry disturbed_nets]] > 0} {
    lappend faults "disturbed_nets lists [dict get $entry disturbed_nets]"
  }
  set faults
} -result {}

test held-route-4 {with the default hold, the text report says held route on the round's line} -body {
  set lines [round_text [dict get [held_run] dir] 1]
  set held [lsearch -all -inline -regexp $lines {(?i)\mheld route\M}]
  set guarded [lsearch -all -inline -regexp $lines {(?i)\mguarded route\M}]
  if {[llength $held] == 0 || [llength $guarded] > 0} {
    return "round 1 lines: $lines"
  }
  return held
} -result held

test held-route-5 {hold_all_wires 0 routes the round guarded in the change list and both reports} -body {
  set run [guarded_run]
  set faults {}
  foreach arguments [route_lines [dict get $run dir]/changes.tcl] {
    if {[hold_of $arguments] ne "guarded"} {
      lappend faults "eco::route of round [dict get $arguments -round] has -hold [hold_of $arguments]"
    }
  }
  set entry [round_entry [dict get $run dir] 1]
  if {![dict exists $entry hold] || [dict get $entry hold] ne "guarded"} {
    lappend faults "report.json round 1 has no hold guarded"
  }
  if {![dict exists $entry held_attempt] || ![is_null [dict get $entry held_attempt]]} {
    lappend faults "report.json round 1 has no null held_attempt"
  }
  set lines [round_text [dict get $run dir] 1]
  if {[llength [lsearch -all -regexp $lines {(?i)\mguarded route\M}]] == 0
      || [llength [lsearch -all -regexp $lines {(?i)\mheld route\M}]] > 0} {
    lappend faults "report.txt round 1 lines: $lines"
  }
  set faults
} -result {}

test held-route-6 {the guarded route puts back every clock and dont-touch wire exactly} -body {
  set run [guarded_run]
  set change_list [dict get $run dir]/changes.tcl
  set start [wires [start_db $run]]
  set kept {}
  dict for {name net} $start {
    if {[dict get $net kind] eq "clock" || [dict get $net dont_touch]} {
      dict set kept $name $net
    }
  }
  lassign [moved_wires $kept [wires [dict get $run dir]/final.odb] [rerouted_nets $change_list] \
    {signal clock}] compared faults
  foreach kind {clock dont_touch} {
    if {![dict exists $compared $kind]} {
      error "no $kind net was compared"
    }
  }
  first_faults $faults
} -result {}

test held-route-7 {the guarded route lists in report.json every net whose wire it changed without rerouting it} -body {
  set run [guarded_run]
  set change_list [dict get $run dir]/changes.tcl
  lassign [moved_wires [wires [start_db $run]] [wires [dict get $run dir]/final.odb] \
    [rerouted_nets $change_list] {signal clock}] compared moved changed
  set listed [dict get [round_entry [dict get $run dir] 1] disturbed_nets]
  say "[llength $changed] nets changed, report.json lists [llength $listed]"
  set faults {}
  foreach name $changed {
    if {$name ni $listed} {
      lappend faults "$name changed and is not listed"
    }
  }
  foreach name $listed {
    if {$name in [rerouted_nets $change_list]} {
      lappend faults "$name is listed although the round rerouted it"
    }
  }
  set faults
} -result {}

test held-route-8 {hold_all_wires 2 or -1 is bad input and nothing is written} -body {
  concat [refused_option option_two 2] [refused_option option_negative -1]
} -result {}

test held-route-9 {a hold_all_wires that is not an integer is bad input and nothing is written} -body {
  concat [refused_option option_fraction 0.5] [refused_option option_word yes]
} -result {}

test held-route-10 {a replay of a list with -hold all routes held} -body {
  set run [held_run]
  set replay [replay replay_all [held_changes]]
  set faults {}
  set hold [printed_hold [dict get $replay result output] 1]
  if {$hold ne "all"} {
    lappend faults "the replay printed hold '$hold' for round 1"
  }
  lassign [moved_wires [wires [dict get $replay start]] [wires [dict get $replay out]] \
    [rerouted_nets [dict get $replay changes]] {signal clock}] compared moved
  concat $faults [first_faults $moved]
} -result {}

test held-route-11 {a replay of a list with -hold all matches the run's end digest} -body {
  set replay [replay replay_all [held_changes]]
  set faults {}
  if {[dict get $replay result status] != 0} {
    lappend faults "exit status [dict get $replay result status], not 0"
  }
  lassign [lindex [parse_changes [dict get $replay changes]] end] command arguments
  if {[digest_matches [db_facts [dict get $replay out]] [dict get $arguments -digest]] eq ""} {
    lappend faults "the replayed database's digest is not eco::end's"
  }
  set faults
} -result {}

test held-route-12 {a replay of a list whose eco::route has no -hold routes guarded} -body {
  set change_list [with_hold [dict get [held_run] dir]/changes.tcl $::scratch_dir/lists/no_hold.tcl ""]
  set replay [replay replay_none $change_list]
  set faults {}
  if {[dict get $replay result status] != 0} {
    lappend faults "exit status [dict get $replay result status], not 0"
  }
  set hold [printed_hold [dict get $replay result output] 1]
  if {$hold ne "guarded"} {
    lappend faults "the replay printed hold '$hold' for round 1"
  }
  set start [wires [dict get $replay start]]
  set kept [dict filter $start script {name net} {
    expr {[dict get $net kind] eq "clock" || [dict get $net dont_touch]}
  }]
  lassign [moved_wires $kept [wires [dict get $replay out]] [rerouted_nets $change_list] {signal clock}] \
    compared moved
  concat $faults [first_faults $moved]
} -result {}

test held-route-13 {a replay of a list with -hold sideways stops with status 2 before writing} -body {
  set change_list [with_hold [dict get [held_run] dir]/changes.tcl $::scratch_dir/lists/sideways.tcl sideways]
  set dir [scratch replay_sideways]
  file copy [start_db [held_run]] $dir/start.odb
  expect_refused [list replay -db $dir/start.odb -changes $change_list -out $dir/replayed.odb] \
    $dir/replayed.odb [list $dir/start.odb $change_list]
} -result {}

test held-route-14 {ecofix noise with a list whose eco::route has -hold all changes no other net's wire} -body {
  set run [held_run]
  set change_list [held_changes]
  set dir [scratch noise_all]
  file copy [start_db $run] $dir/start.odb
  set result [ecofix -timeout 900 noise -db $dir/start.odb -changes $change_list -out $dir/noise.odb \
    -run [dict get $run runfile]]
  if {[dict get $result status] != 0 || ![file exists $dir/noise.odb]} {
    error "noise exited with status [dict get $result status]:\n[string range [dict get $result output] end-1200 end]"
  }
  lassign [moved_wires [wires $dir/start.odb] [wires $dir/noise.odb] [rerouted_nets $change_list] \
    {signal clock}] compared moved
  first_faults $moved
} -result {}

test held-route-15 {ecofix noise with a list whose eco::route has -hold sideways stops with status 2 before writing} -body {
  set run [held_run]
  set change_list [with_hold [dict get $run dir]/changes.tcl $::scratch_dir/lists/sideways_noise.tcl sideways]
  set dir [scratch noise_sideways]
  file copy [start_db $run] $dir/start.odb
  expect_refused [list noise -db $dir/start.odb -changes $change_list -out $dir/noise.odb \
    -run [dict get $run runfile]] $dir/noise.odb [list $dir/start.odb $change_list [dict get $run runfile]]
} -result {}

test held-route-16 {a round that neither the held nor the release attempt can route falls back to the guarded route and records its held attempt} -body {
  set run [fallback_run]
  set entry [round_entry [dict get $run dir] 1]
  if {![dict exists $entry held_attempt]} {
    error "report.json round 1 has no held_attempt"
  }
  set attempt [dict get $entry held_attempt]
  if {[is_null $attempt]} {
    set final [parse_changes [dict get $run dir]/changes.tcl]
    set placed {}
    foreach pin [dict get $run closed] {
      set inst [file dirname $pin]
      foreach change $final {
        lassign $change command arguments
        if {[lsearch -exact $arguments $inst] >= 0 && [dict exists $arguments -loc]
            && [dict get $arguments -loc] eq [lrange [dict get $run cells $inst] 2 3]} {
          lappend placed $inst
        }
      }
    }
    set where [expr {[llength $placed] > 0 ? "kept [lsort -unique $placed] in place"
      : "planned the round again without those cells"}]
    return "no held attempt in round 1, although held wires of [dict get $run held_net] fence in\
      [dict get $run closed]. The final change list $where, and round 1 reports hold\
      [entry_value $entry hold] and [entry_value $entry markers] markers"
  }
  set faults {}
  foreach key {status unrouted markers seconds} {
    if {![dict exists $attempt $key]} {
      lappend faults "held_attempt has no $key"
    }
  }
  if {[llength $faults] > 0} {
    return $faults
  }
  if {[dict get $attempt status] ni {routed failed error}} {
    lappend faults "status is [dict get $attempt status]"
  }
  foreach key {unrouted markers} {
    if {![string is integer -strict [dict get $attempt $key]] || [dict get $attempt $key] < 0} {
      lappend faults "$key is not a count: [dict get $attempt $key]"
    }
  }
  if {![string is double -strict [dict get $attempt seconds]] || [dict get $attempt seconds] < 0} {
    lappend faults "seconds is [dict get $attempt seconds]"
  }
  if {[llength $faults] == 0 && [dict get $attempt status] eq "routed"
      && [dict get $attempt unrouted] == 0 && [dict get $attempt markers] == 0} {
    lappend faults "the held attempt left no marker and no unrouted net, so there was no reason to fall back"
  }
  set faults
} -result {}

test held-route-17 {after a fall-back the kept route has fewer unrouted nets, then fewer markers, else it is the held one} -body {
  set run [fallback_run]
  set entry [fallback_entry]
  set attempt [dict get $entry held_attempt]
  set hold [dict get $entry hold]
  set listed [hold_of [route_of_round [dict get $run dir]/changes.tcl 1]]
  set unrouted [count_unrouted [wires [dict get $run dir]/final.odb]]
  say "held attempt $attempt, kept hold $hold, $unrouted unrouted nets in final.odb"
  set faults {}
  if {$listed ne $hold} {
    lappend faults "eco::route has -hold $listed but report.json hold $hold"
  }
  switch -- $hold {
    all {
      if {[dict get $attempt status] ne "routed" || [dict get $attempt unrouted] != $unrouted} {
        lappend faults "the held route was kept although it [dict get $attempt status] with\
          [dict get $attempt unrouted] unrouted nets, and final.odb has $unrouted"
      }
    }
    guarded {
      set held_unrouted [dict get $attempt unrouted]
      if {[dict get $attempt status] ne "error" && $held_unrouted < $unrouted} {
        lappend faults "the guarded route was kept with $unrouted unrouted nets against the held route's $held_unrouted"
      }
      if {[dict get $attempt status] eq "routed" && $held_unrouted == $unrouted
          && [dict get $attempt markers] == 0} {
        lappend faults "the guarded route was kept at equal unrouted counts although the held route left no marker"
      }
    }
    default {
      lappend faults "hold is $hold"
    }
  }
  set faults
} -result {}

test held-route-18 {after a fall-back the text report gives the kept route and the held route's status, unrouted nets and markers} -body {
  set entry [fallback_entry]
  set attempt [dict get $entry held_attempt]
  set phrase [expr {[dict get $entry hold] eq "all" ? "held route" : "guarded route"}]
  foreach line [round_text [dict get [fallback_run] dir] 1] {
    if {[dict get $entry hold] eq "all" && [regexp -nocase {\mguarded route\M} $line]} {
      continue
    }
    if {[regexp -nocase "\\m$phrase\\M" $line] && [regexp "\\m[dict get $attempt status]\\M" $line]
        && [regexp "\\m[dict get $attempt unrouted]\\M" $line] && [regexp "\\m[dict get $attempt markers]\\M" $line]} {
      return found
    }
  }
  return "no round 1 line of report.txt names the $phrase with $attempt:\
    [round_text [dict get [fallback_run] dir] 1]"
} -result found

proc fallback_report {} {
  return [route_report [dict get [fallback_run] dir] 1]
}

# The better of the held and release attempts, as the two are compared
proc better_held {report} {
  set best [report_attempt $report held]
  set release [report_attempt $report release]
  if {$release ne "" && [dict get $release status] eq "routed"} {
    if {[dict get $best status] ne "routed"} {
      return $release
    }
    lassign [list [dict get $best unrouted] [dict get $best checked]] unrouted markers
    if {[dict get $release unrouted] < $unrouted
        || ([dict get $release unrouted] == $unrouted && [dict get $release checked] < $markers)} {
      return $release
    }
  }
  return $best
}

test held-route-19 {the fall-back round's route report lists every attempt, and the guarded route is kept only when it is better} -body {
  set report [fallback_report]
  set faults [report_faults $report]
  set names [report_names $report]
  say "route report: [join [lmap attempt [dict get $report attempts] {join [dict values $attempt] { }}] {; }], kept [dict get $report kept]"
  if {[lindex $names end] ne "guarded"} {
    return [concat $faults [list "the report lists $names, with no guarded route last"]]
  }
  foreach name [lrange $names 0 end-1] {
    if {![attempt_failed [report_attempt $report $name]]} {
      lappend faults "the $name attempt did not fail, yet a guarded route followed"
    }
  }
  set best [better_held $report]
  set guarded [report_attempt $report guarded]
  set expected [dict get $best attempt]
  if {[dict get $best status] eq "error" || [dict get $guarded unrouted] < [dict get $best unrouted]
      || ([dict get $guarded unrouted] == [dict get $best unrouted]
          && [dict get $guarded checked] < [dict get $best checked])} {
    set expected guarded
  }
  if {[dict get $report kept] ne $expected} {
    lappend faults "the report keeps the [dict get $report kept] attempt, the order gives $expected"
  }
  set hold [entry_value [round_entry [dict get [fallback_run] dir] 1] hold]
  if {$hold ne [expr {$expected eq "guarded" ? "guarded" : "all"}]} {
    lappend faults "report.json round 1 has hold $hold with the $expected attempt kept"
  }
  set faults
} -result {}

test held-route-20 {after a fall-back, held_attempt gives the better held attempt's figures and the seconds of both held attempts} -body {
  set report [fallback_report]
  set attempt [dict get [fallback_entry] held_attempt]
  set best [better_held $report]
  set faults {}
  foreach {key column} {status status unrouted unrouted markers checked} {
    if {[dict get $attempt $key] ne [dict get $best $column]} {
      lappend faults "held_attempt has $key [dict get $attempt $key], the $column of the        [dict get $best attempt] attempt is [dict get $best $column]"
    }
  }
  set seconds 0.0
  foreach name {held release} {
    set line [report_attempt $report $name]
    if {$line ne ""} {
      set seconds [expr {$seconds + [dict get $line seconds]}]
    }
  }
  if {abs([dict get $attempt seconds] - $seconds) > 1.0 + 0.01 * $seconds} {
    lappend faults "held_attempt has [dict get $attempt seconds] s, the held attempts took $seconds s"
  }
  set faults
} -result {}

test held-route-21 {the fall-back round's report lists the nets that the release attempt rerouted, and the fence is not among them} -body {
  set run [fallback_run]
  set report [fallback_report]
  set release [report_attempt $report release]
  set count [expr {$release eq "" ? 0 : [dict get $release released]}]
  set faults {}
  if {$count != [llength [dict get $report released]]} {
    lappend faults "the release line gives $count released nets, the report lists\
      [llength [dict get $report released]]: [dict get $report released]"
  }
  if {[dict get $run held_net] in [dict get $report released]} {
    lappend faults "the fence net [dict get $run held_net] is released, although its stripes stop at the pin access"
  }
  concat $faults [released_faults $run $report [dict get $run dir]/final.odb]
} -result {}

finish
