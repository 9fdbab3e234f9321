# Unit test helpers

package require tcltest 2
package require json
namespace import ::tcltest::*
configure -verbose {pass skip error}

set unit_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $unit_dir]]
set test_name [file rootname [file tail [info script]]]
if {[info exists ::argv0]} {
  set test_name [file rootname [file tail $::argv0]]
}
set scratch_root $root/build/unit
if {[info exists ::env(ECOFIX_TEST_SCRATCH)]} {
  set scratch_root $::env(ECOFIX_TEST_SCRATCH)
}
set scratch_dir $scratch_root/$test_name
set cases_dir $root/build/cases
if {[info exists ::env(ECOFIX_TEST_CASES)]} {
  set cases_dir $::env(ECOFIX_TEST_CASES)
}
set helpers_dir $unit_dir/helpers

# The tool under test, which a check of the tests themselves may replace
set tool_bin $root/bin/ecofix
if {[info exists ::env(ECOFIX_TEST_BIN)]} {
  set tool_bin $::env(ECOFIX_TEST_BIN)
}
set tool_lib $root/lib/ecofix
if {[info exists ::env(ECOFIX_TEST_LIB)]} {
  set tool_lib $::env(ECOFIX_TEST_LIB)
}

# Figures and causes of the specification
set figure_keys {setup_wns setup_tns setup_count hold_wns hold_tns hold_count
  slew_count cap_count fanout_count}
set causes {dont_touch clock_net port no_room setup_margin at_max_drive area_limit hold_margin
  pass_limit unimproved}
set miss_causes {area_limit hold_margin pass_limit unimproved}
set scene_names {func/slow func/fast half/slow half/fast}

proc say {text} {
  puts "$::test_name: $text"
  flush stdout
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Start a fresh scratch folder
proc scratch {name} {
  set path $::scratch_dir/$name
  file delete -force $path
  file mkdir $path
  return $path
}

proc require_case {name} {
  set dir $::cases_dir/$name
  if {![file exists $dir/inputs.sha1]} {
    error "case $name is not built under $dir; run make cases"
  }
  return $dir
}

proc require_tool {name} {
  if {[auto_execok $name] eq ""} {
    error "$name is not on the path"
  }
}

# Run file: read with our own recorder, so the tests do not depend on the tool's reader
proc read_runfile {path} {
  set base [file dirname [file normalize $path]]
  set interp [interp create -safe]
  set ::runfile_config [dict create design {} corners {} modes {} cells {} route {} options {} output ""]
  foreach command {design corner mode cells route option output} {
    interp alias $interp $command {} record_runfile $command $base
  }
  try {
    $interp eval [read_text $path]
  } finally {
    interp delete $interp
  }
  return $::runfile_config
}

proc absolute {base path} {
  return [file normalize [file join $base $path]]
}

proc record_runfile {command base args} {
  upvar #0 runfile_config config
  switch -- $command {
    design {
      dict set config design [dict create db [absolute $base [dict get $args -db]] \
        verilog [absolute $base [dict get $args -verilog]] top [dict get $args -top]]
    }
    corner {
      set name [lindex $args 0]
      set options [lrange $args 1 end]
      set liberty {}
      foreach lib [dict get $options -liberty] {
        lappend liberty [absolute $base $lib]
      }
      dict set config corners $name [dict create role [dict get $options -role] \
        liberty $liberty spef [absolute $base [dict get $options -spef]]]
    }
    mode {
      set name [lindex $args 0]
      set sdc {}
      foreach file [dict get [lrange $args 1 end] -sdc] {
        lappend sdc [absolute $base $file]
      }
      dict set config modes $name [dict create sdc $sdc]
    }
    cells {
      dict set config cells $args
    }
    route {
      set route $args
      foreach key {-rcx_rules -layer_rc} {
        dict set route $key [absolute $base [dict get $route $key]]
      }
      dict set config route $route
    }
    option {
      dict set config options [lindex $args 0] [lindex $args 1]
    }
    output {
      dict set config output [absolute $base [lindex $args 0]]
    }
  }
}

# Write a run file with absolute paths
proc write_runfile {path config} {
  set design [dict get $config design]
  set text "design -db [list [dict get $design db]] -verilog [list [dict get $design verilog]]"
  append text " -top [dict get $design top]\n"
  dict for {name corner} [dict get $config corners] {
    append text "corner $name -role [dict get $corner role] -spef [list [dict get $corner spef]]"
    append text " -liberty [list [dict get $corner liberty]]\n"
  }
  dict for {name mode} [dict get $config modes] {
    append text "mode $name -sdc [list [dict get $mode sdc]]\n"
  }
  if {[dict size [dict get $config cells]] > 0} {
    append text "cells [dict get $config cells]\n"
  }
  if {[dict size [dict get $config route]] > 0} {
    append text "route [dict get $config route]\n"
  }
  dict for {name value} [dict get $config options] {
    append text "option $name [list $value]\n"
  }
  if {[dict get $config output] ne ""} {
    append text "output [list [dict get $config output]]\n"
  }
  write_text $path $text
  return $path
}

proc case_config {name} {
  return [read_runfile [require_case $name]/run.tcl]
}

# Copy a case's own inputs, so that a faulty tool can harm only the copies
proc copy_inputs {config dir} {
  file mkdir $dir/inputs
  foreach key {db verilog} {
    set path [dict get $config design $key]
    file copy -force $path $dir/inputs/[file tail $path]
    dict set config design $key $dir/inputs/[file tail $path]
  }
  dict for {name corner} [dict get $config corners] {
    set path [dict get $corner spef]
    file copy -force $path $dir/inputs/$name.spef
    dict set config corners $name spef $dir/inputs/$name.spef
  }
  dict for {name mode} [dict get $config modes] {
    set copies {}
    foreach path [dict get $mode sdc] {
      file copy -force $path $dir/inputs/[file tail $path]
      lappend copies $dir/inputs/[file tail $path]
    }
    dict set config modes $name sdc $copies
  }
  return $config
}

# A run file in a fresh folder, with copied inputs and its own output folder
proc make_run {name case {options {}}} {
  set dir [scratch $name]
  set config [copy_inputs [case_config $case] $dir]
  dict for {key value} $options {
    dict set config options $key $value
  }
  dict set config output $dir/eco
  return [write_runfile $dir/run.tcl $config]
}

# Run bin/ecofix with a time limit and keep its output
proc ecofix {args} {
  set timeout 1200
  if {[lindex $args 0] eq "-timeout"} {
    set timeout [lindex $args 1]
    set args [lrange $args 2 end]
  }
  set tool $::tool_bin
  if {![file executable $tool]} {
    error "$tool is missing or not executable"
  }
  say "ecofix $args"
  set start [clock seconds]
  set status 0
  if {[catch {exec timeout -k 10 $timeout $tool {*}$args < /dev/null 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      error "ecofix did not run: $output"
    }
  }
  regsub {\n?child process exited abnormally$} $output {} output
  set seconds [expr {[clock seconds] - $start}]
  if {$status == 124 || $status == 137} {
    say "ecofix timed out after $seconds s"
  } else {
    say "ecofix exited with status $status after $seconds s"
  }
  return [dict create status $status output $output seconds $seconds]
}

proc has_error_line {output} {
  foreach line [split $output \n] {
    if {[string match "ecofix: error:*" $line]} {
      return 1
    }
  }
  return 0
}

# Run openroad helpers, each writing its result as a Tcl dict, in parallel
proc helper_start {script arguments {timeout 600}} {
  require_tool openroad
  set channel [file tempfile result_file]
  close $channel
  dict set arguments out $result_file
  set command [list env HELPER_ARGS=$arguments ECOFIX_LIB=$::tool_lib timeout -k 10 $timeout \
    openroad -no_init -no_splash -exit $::helpers_dir/$script]
  set pipe [open |[concat $command [list < /dev/null 2>@1]] r]
  return [list $pipe $result_file $script]
}

proc helper_finish {job} {
  lassign $job pipe result_file script
  set output [read $pipe]
  set status [catch {close $pipe}]
  if {$status || ![file exists $result_file] || [file size $result_file] == 0} {
    set lines {}
    foreach line [split [string trim $output] \n] {
      if {![string match {*STA-1212*} $line] && ![string match {*ODB-0227*} $line]} {
        lappend lines $line
      }
    }
    set tail [join [lrange $lines end-15 end] \n]
    file delete $result_file
    error "helper $script failed:\n$tail"
  }
  set result [read_text $result_file]
  file delete $result_file
  return $result
}

proc helper {script arguments {timeout 600}} {
  return [helper_finish [helper_start $script $arguments $timeout]]
}

proc corner_liberty {config corner} {
  return [dict get $config corners $corner liberty]
}

# Time one scene of a database with a given SPEF
proc scene_arguments {config db spef scene} {
  lassign [split $scene /] mode corner
  return [dict create db $db spef $spef liberty [corner_liberty $config $corner] \
    sdc [dict get $config modes $mode sdc]]
}

proc scene_timing {config db spef scene} {
  return [helper scene_timing.tcl [scene_arguments $config $db $spef $scene]]
}

# Time all four scenes with the given SPEF folder, or with the case's own SPEF
proc time_scenes {config db {spef_dir ""}} {
  set jobs {}
  foreach scene $::scene_names {
    set corner [lindex [split $scene /] 1]
    if {$spef_dir eq ""} {
      set spef [dict get $config corners $corner spef]
    } else {
      set spef $spef_dir/$corner.spef
    }
    dict set jobs $scene [helper_start scene_timing.tcl [scene_arguments $config $db $spef $scene]]
  }
  set result {}
  dict for {scene job} $jobs {
    dict set result $scene [helper_finish $job]
  }
  return $result
}

# Extract a database in a fresh process and time all four scenes
proc judge {config db dir} {
  file mkdir $dir
  say "judging [file tail $db] in a fresh extraction"
  set command [list env PLATFORM_DIR=$::env(FLOW_HOME)/platforms/asap7 EXTRACT_DB=$db EXTRACT_OUT=$dir \
    timeout 600 openroad -no_init -no_splash -exit $::root/tests/cases/extract.tcl]
  if {[catch {exec {*}$command >& $dir/extract.log < /dev/null}]} {
    error "extraction of $db failed, see $dir/extract.log"
  }
  return [time_scenes $config $db $dir]
}

# Facts about a database: instances, nets, wires, digest lines, free sites
proc db_facts {db {config {}}} {
  set arguments [dict create db $db]
  if {$config ne ""} {
    dict set arguments liberty [corner_liberty $config slow]
  }
  return [helper db_facts.tcl $arguments]
}

proc endpoint_slack {timing scene pin check} {
  return [dict get $timing $scene endpoints $pin $check]
}

# Hash files with the system tool, which is much faster than Tcl
proc file_hashes {paths} {
  set result {}
  foreach path $paths {
    dict set result $path [lindex [exec sha1sum $path] 0]
  }
  return $result
}

proc input_files {config runfile} {
  set files [list $runfile [dict get $config design db] [dict get $config design verilog]]
  dict for {name corner} [dict get $config corners] {
    lappend files [dict get $corner spef]
  }
  dict for {name mode} [dict get $config modes] {
    lappend files {*}[dict get $mode sdc]
  }
  return [lsort -unique $files]
}

# Change list: evaluate it with recorders that check the specified syntax
set edit_options {
  eco::swap_vt {-inst -from -to -reason}
  eco::resize {-inst -from -to -loc -orient -reason}
  eco::insert_buffer {-net -master -inst -new_net -loads -loc -orient -reason}
  eco::insert_delay {-net -master -inst -new_net -loads -loc -orient -reason}
  eco::clone {-inst -master -new_inst -new_net -loads -loc -orient -reason}
  eco::swap_pins {-inst -pins -reason}
  eco::move {-inst -from -to -reason}
  eco::widen {-net -rule -layers -reason}
}
set reason_violations {slew cap fanout setup hold room}
set orients {R0 R90 R180 R270 MX MY MXR90 MYR90}

proc parse_changes {path} {
  set ::changes {}
  set interp [interp create -safe]
  $interp eval {namespace eval eco {}}
  foreach command [concat {eco::begin eco::round eco::route eco::end} [dict keys $::edit_options]] {
    interp alias $interp $command {} record_change $command
  }
  try {
    $interp eval [read_text $path]
  } finally {
    interp delete $interp
  }
  return $::changes
}

proc record_change {command args} {
  lappend ::changes [list $command $args]
}

# Check one command against the specification, returning a list of faults
proc change_faults {command arguments scenes} {
  set faults {}
  if {[llength $arguments] % 2 != 0} {
    return [list "$command has an odd argument list"]
  }
  set expected [dict get $::edit_options $command]
  foreach key [dict keys $arguments] {
    if {$key ni $expected} {
      lappend faults "$command has the unknown option $key"
    }
  }
  foreach key $expected {
    if {![dict exists $arguments $key]} {
      lappend faults "$command lacks $key"
    }
  }
  if {[llength $faults] > 0} {
    return $faults
  }
  foreach key {-loc -from -to} {
    if {[dict exists $arguments $key] && ($key eq "-loc" || $command eq "eco::move")} {
      set point [dict get $arguments $key]
      if {[llength $point] != 2 || ![string is integer -strict [lindex $point 0]]
          || ![string is integer -strict [lindex $point 1]]} {
        lappend faults "$command $key is not a point in DBU: $point"
      }
    }
  }
  if {[dict exists $arguments -orient] && [dict get $arguments -orient] ni $::orients} {
    lappend faults "$command has the orientation [dict get $arguments -orient]"
  }
  if {[dict exists $arguments -loads]} {
    set loads [dict get $arguments -loads]
    if {[llength $loads] == 0} {
      lappend faults "$command has no loads"
    }
    foreach load $loads {
      if {![string match */* $load]} {
        lappend faults "$command load $load is not INSTANCE/PIN"
      }
    }
  }
  if {$command eq "eco::swap_pins" && [llength [dict get $arguments -pins]] != 2} {
    lappend faults "$command does not name two pins"
  }
  foreach fault [reason_faults [dict get $arguments -reason] $scenes] {
    lappend faults "$command: $fault"
  }
  return $faults
}

proc reason_faults {reason scenes} {
  set faults {}
  if {[catch {dict size $reason}]} {
    return [list "the reason is not a dict: $reason"]
  }
  foreach key [dict keys $reason] {
    if {$key ni {violation scene object before limit gain}} {
      lappend faults "the reason has the unknown key $key"
    }
  }
  foreach key {violation scene object before gain} {
    if {![dict exists $reason $key]} {
      lappend faults "the reason lacks $key"
    }
  }
  if {[llength $faults] > 0} {
    return $faults
  }
  if {[dict get $reason violation] ni $::reason_violations} {
    lappend faults "the reason's violation [dict get $reason violation] is not in the list"
  }
  if {[dict get $reason scene] ni $scenes} {
    lappend faults "the reason's scene [dict get $reason scene] is not a scene of the run"
  }
  foreach key {before gain limit} {
    if {[dict exists $reason $key] && ![string is double -strict [dict get $reason $key]]} {
      lappend faults "the reason's $key is not a number: [dict get $reason $key]"
    }
  }
  return $faults
}

# Structure of the whole list: begin, rounds with their routes, end
proc changelist_faults {changes scenes} {
  set faults {}
  if {[llength $changes] < 2} {
    return [list "the change list has fewer than two commands"]
  }
  lassign [lindex $changes 0] first arguments
  if {$first ne "eco::begin"} {
    lappend faults "the first command is $first, not eco::begin"
  } else {
    foreach key {-design -digest -cells -nets} {
      if {![dict exists $arguments $key]} {
        lappend faults "eco::begin lacks $key"
      }
    }
    # The specification adds -route, the run's route settings for a replay
    foreach key [dict keys $arguments] {
      if {$key ni {-design -digest -cells -nets -route}} {
        lappend faults "eco::begin has the unknown option $key"
      }
    }
    if {[dict exists $arguments -digest] && ![regexp {^[0-9a-f]{40}$} [dict get $arguments -digest]]} {
      lappend faults "eco::begin's digest is not a SHA-1: [dict get $arguments -digest]"
    }
  }
  lassign [lindex $changes end] last arguments
  if {$last ne "eco::end"} {
    lappend faults "the last command is $last, not eco::end"
  } elseif {![dict exists $arguments -digest] || ![regexp {^[0-9a-f]{40}$} [dict get $arguments -digest]]} {
    lappend faults "eco::end has no SHA-1 digest"
  }
  set round 0
  set routed 1
  foreach change [lrange $changes 1 end-1] {
    lassign $change command arguments
    switch -- $command {
      eco::round {
        if {!$routed} {
          lappend faults "round $round has no eco::route"
        }
        if {$arguments ne [expr {$round + 1}]} {
          lappend faults "eco::round $arguments follows round $round"
        }
        set round [lindex $arguments 0]
        set routed 0
      }
      eco::route {
        if {[dict get $arguments -round] != $round || $routed} {
          lappend faults "eco::route $arguments is not the one route of round $round"
        }
        if {![dict exists $arguments -nets]} {
          lappend faults "eco::route of round $round lacks -nets"
        }
        set routed 1
      }
      eco::begin - eco::end {
        lappend faults "$command appears inside the list"
      }
      default {
        if {$round == 0 || $routed} {
          lappend faults "$command is outside a round"
        }
        lappend faults {*}[change_faults $command $arguments $scenes]
      }
    }
  }
  if {!$routed} {
    lappend faults "round $round has no eco::route"
  }
  return $faults
}

proc edits_of {changes} {
  set edits {}
  foreach change $changes {
    if {[dict exists $::edit_options [lindex $change 0]]} {
      lappend edits $change
    }
  }
  return $edits
}

# Report: find the figures and the violations left wherever the JSON keeps them
proc read_report {dir} {
  if {![file exists $dir/report.json]} {
    error "no report.json in $dir"
  }
  return [json::json2dict [read_text $dir/report.json]]
}

proc is_dict {value} {
  return [expr {![catch {dict size $value}] && [llength $value] % 2 == 0 && [llength $value] > 0}]
}

# Walk the report and call back with every dict and the keys and names above it.
# JSON arrays and objects look alike once converted, so both readings are tried.
proc walk_report {value trail callback {depth 0}} {
  if {$depth > 16} {
    return
  }
  if {[is_dict $value]} {
    {*}$callback $value $trail
    dict for {key child} $value {
      walk_report $child [concat $trail [list $key] [item_names $value]] $callback [expr {$depth + 1}]
    }
  }
  if {![catch {llength $value} count] && $count >= 1} {
    foreach item $value {
      if {$item ne $value && [is_dict $item]} {
        walk_report $item [concat $trail [item_names $item]] $callback [expr {$depth + 1}]
      }
    }
  }
}

proc item_names {value} {
  set names {}
  foreach key {scene name} {
    if {[dict exists $value $key]} {
      lappend names [dict get $value $key]
    }
  }
  return $names
}

proc collect_figures {value trail} {
  foreach key $::figure_keys {
    if {![dict exists $value $key]} {
      return
    }
  }
  lappend ::found_figures [list $trail $value]
}

proc report_figures {report scene when} {
  set words [dict get {before {before start} after {after end final}} $when]
  set ::found_figures {}
  walk_report $report {} collect_figures
  foreach found $::found_figures {
    lassign $found trail figures
    if {$scene ni $trail} {
      continue
    }
    foreach word $words {
      if {$word in $trail} {
        return $figures
      }
    }
  }
  return ""
}

proc collect_left {value trail} {
  if {[dict exists $value cause] && $value ni $::found_left} {
    lappend ::found_left $value
  }
}

proc report_left {report} {
  set ::found_left {}
  walk_report $report {} collect_left
  return $::found_left
}

proc left_mentions {left name} {
  foreach item $left {
    if {[string first $name $item] >= 0} {
      return $item
    }
  }
  return ""
}

# Checks shared by the end-to-end runs

proc missing_outputs {dir} {
  set missing {}
  foreach name {changes.tcl report.txt report.json final.odb log round_1} {
    if {![file exists $dir/$name]} {
      lappend missing $name
    }
  }
  return $missing
}

proc report_field_faults {report scenes} {
  set faults {}
  foreach scene $scenes {
    foreach when {before after} {
      set figures [report_figures $report $scene $when]
      if {$figures eq ""} {
        lappend faults "no $when figures for $scene"
        continue
      }
      foreach key $::figure_keys {
        set value [dict get $figures $key]
        if {![string is double -strict $value]} {
          lappend faults "$scene $when $key is not a number: $value"
        }
      }
    }
  }
  return $faults
}

proc left_faults {left} {
  set faults {}
  foreach item $left {
    set cause [dict get $item cause]
    if {$cause ni $::causes} {
      lappend faults "cause $cause is not in the list: $item"
      continue
    }
    set numbers 0
    dict for {key value} $item {
      if {[string is double -strict $value]} {
        incr numbers
      } elseif {[is_dict $value]} {
        dict for {inner number} $value {
          if {[string is double -strict $number]} {
            incr numbers
          }
        }
      }
    }
    if {$numbers == 0} {
      lappend faults "no figure shows the cause: $item"
    }
  }
  return $faults
}

proc net_of_pin {facts pin} {
  dict for {name net} [dict get $facts nets] {
    if {$pin in [dict get $net pins]} {
      return $name
    }
  }
  return ""
}

# Every violation that the judge still sees must be in the report with a cause
proc unlisted_violations {timing facts left tolerance} {
  set unlisted {}
  dict for {scene result} $timing {
    dict for {pin slacks} [dict get $result endpoints] {
      foreach check {setup hold} {
        set slack [dict get $slacks $check]
        if {$slack ne "none" && $slack < -$tolerance && [left_mentions $left $pin] eq ""} {
          lappend unlisted "$scene $check $pin $slack"
        }
      }
    }
    dict for {kind items} [dict get $result electrical] {
      foreach item $items {
        lassign $item pin value limit
        set net [net_of_pin $facts $pin]
        if {[left_mentions $left $pin] eq "" && ($net eq "" || [left_mentions $left $net] eq "")} {
          lappend unlisted "$scene $kind $pin ($net) $value over $limit"
        }
      }
    }
  }
  return [lsort -unique $unlisted]
}

proc misses_in {left} {
  set misses {}
  foreach item $left {
    if {[dict get $item cause] in $::miss_causes} {
      lappend misses $item
    }
  }
  return $misses
}

# Digest of a database under the readings of the specification's definition
proc digest_matches {facts digest} {
  dict for {reading value} [dict get $facts digests] {
    if {$value eq $digest} {
      return $reading
    }
  }
  return ""
}

# Netlist and placement without fill, for comparing two databases
proc layout_of {facts} {
  set layout {}
  dict for {name inst} [dict get $facts instances] {
    if {[dict get $inst type] ne "CORE_SPACER"} {
      dict set layout inst:$name [list [dict get $inst master] [dict get $inst x] [dict get $inst y] \
        [dict get $inst orient]]
    }
  }
  dict for {name net} [dict get $facts nets] {
    if {![dict get $net special]} {
      dict set layout net:$name [dict get $net pins]
    }
  }
  return $layout
}

proc layout_differences {first second {limit 10}} {
  set differences {}
  foreach key [lsort -unique [concat [dict keys $first] [dict keys $second]]] {
    set a [expr {[dict exists $first $key] ? [dict get $first $key] : "absent"}]
    set b [expr {[dict exists $second $key] ? [dict get $second $key] : "absent"}]
    if {$a ne $b} {
      lappend differences "$key: $a / $b"
      if {[llength $differences] >= $limit} {
        break
      }
    }
  }
  return $differences
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Finish: report and exit with the tcltest result
proc finish {} {
  cleanupTests
}
