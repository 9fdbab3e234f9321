# Split by location in the setup pass

source [file join [file dirname [info script]] common.tcl]

set case fanout
set wide_net sel_net
set slow_scenes {func/slow half/slow}

# With LVT and SLVT open, Vt swaps of the AND gates and capture registers take
# most of the gain on this case (44 of 48 kept edits, with func/slow at its TNS
# target), so the runs allow RVT cells only, as the widening runs do. With RVT
# cells and the lever off, a planned round keeps one widening of sel_net and
# removes 4% of func/slow's TNS. The widening lever stays on, because the
# specification offers both on the same net.
set run_cells {*_ASAP7_75t_R}
set base_options {rounds 1}

# The lever is off by default, so the runs that use it set 3 ps, which 28 of
# the 32 loads of sel_net reach (1 to 39 ps of wire). The run that turns it off
# uses -2 rather than the default -1.
set lever_runs {
  planned {group_wire_ps 3}
  off {group_wire_ps -2}
  threshold {group_wire_ps 1000}
  routed {group_wire_ps 3}
}

# Runs in the background, two at a time, each with two route threads to keep
# within four cores

proc lever_runfile {name options} {
  set dir [scratch $name]
  set config [copy_inputs [case_config $::case] $dir]
  dict set config cells -allow $::run_cells
  dict for {key value} [dict merge $::base_options $options] {
    dict set config options $key $value
  }
  dict set config output $dir/eco
  return [write_runfile $dir/run.tcl $config]
}

proc start_run {name} {
  set runfile [lever_runfile $name [dict get $::lever_runs $name]]
  set arguments [list run $runfile]
  if {$name ne "routed"} {
    lappend arguments -no_route
  }
  set log [file dirname $runfile]/ecofix.log
  say "ecofix $arguments (background)"
  set command "ECOFIX_THREADS=2 timeout -k 10 1200 [list $::tool_bin] $arguments > [list $log] 2>&1;\
    echo \$? \$(date +%s)"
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
  require_case $::case
  if {![dict exists $::started $name]} {
    set ::run_queue [lsearch -all -inline -not -exact $::run_queue $name]
    start_run $name
  }
  set job [dict get $::started $name]
  dict unset ::started $name
  lassign [string trim [read [dict get $job pipe]]] status end
  catch {close [dict get $job pipe]}
  if {![string is integer -strict $status] || ![string is integer -strict $end]} {
    error "run $name gave no exit status"
  }
  set seconds [expr {$end - [dict get $job start]}]
  set output [expr {[file exists [dict get $job log]] ? [read_text [dict get $job log]] : ""}]
  if {$status in {124 137}} {
    say "ecofix run $name timed out after $seconds s"
  } else {
    say "ecofix run $name exited with status $status after $seconds s"
  }
  set dir [file dirname [dict get $job runfile]]/eco
  set run [dict create status $status output $output dir $dir runfile [dict get $job runfile] \
    config [read_runfile [dict get $job runfile]] seconds $seconds]
  dict set ::finished $name $run
  launch_runs
  return $run
}

set run_queue {planned routed off threshold}
set started {}
set finished {}
if {[file executable $tool_bin] && [file exists $cases_dir/$case/inputs.sha1]} {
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

# Every clone and buffer of a run, judged in the state just before it
proc judged {name} {
  if {![dict exists $::judged_runs $name]} {
    set run [lever_run $name]
    lever_changes $name
    say "judging the clones and buffers of run $name"
    set result [helper group.tcl [dict create task groups db [dict get $run config design db] \
      changes [dict get $run dir]/changes.tcl] 600]
    foreach item [dict get $result judged] {
      if {[dict get $item violation] eq "setup" && [dict exists $item trace_error]} {
        error "run $name: no path from [dict get $item endpoint] to [dict get $item net]:\
          [dict get $item trace_error]"
      }
    }
    dict set ::judged_runs $name $result
  }
  return [dict get $::judged_runs $name]
}
set judged_runs {}

# A setup clone or buffer that takes its endpoint's on-path load and at least one other load
proc is_group {item} {
  set on_path [dict get $item on_path]
  return [expr {[dict get $item violation] eq "setup" && [llength $on_path] == 1
    && [lindex $on_path 0] in [dict get $item loads] && [llength [dict get $item loads]] >= 2}]
}

proc groups_of {name} {
  set groups {}
  foreach item [dict get [judged $name] judged] {
    if {[is_group $item]} {
      lappend groups $item
    }
  }
  return $groups
}

proc kept_groups {name} {
  set groups [groups_of $name]
  if {[llength $groups] == 0} {
    error "run $name kept no clone or buffer that takes an on-path load with another load"
  }
  return $groups
}

# Every buffer of a kept buffer tree, and every kept group
proc split_cells {name} {
  set cells [kept_groups $name]
  foreach item [dict get [judged $name] judged] {
    if {[dict get $item tree] && $item ni $cells} {
      lappend cells $item
    }
  }
  return $cells
}

proc describe {item} {
  return "[dict get $item command] of [llength [dict get $item loads]] loads of [dict get $item net]\
    for [dict get $item endpoint]"
}

# The start's loads, wire delays and failing paths in one slow scene
proc start_facts {scene} {
  if {![dict exists $::start_facts $scene]} {
    set config [case_config $::case]
    lassign [split $scene /] mode corner
    dict set ::start_facts $scene [helper group.tcl [dict create task start \
      db [dict get $config design db] net $::wide_net liberty [corner_liberty $config $corner] \
      spef [dict get $config corners $corner spef] sdc [dict get $config modes $mode sdc]]]
  }
  return [dict get $::start_facts $scene]
}
set start_facts {}

# Run file options

# These were seen to fail on a copy of the tool whose default was 4, which took
# a word as a value and refused -1.

proc load_reader {} {
  if {[info commands ::ecofix::runfile::read] eq ""} {
    set path $::tool_lib/main.tcl
    if {![file exists $path]} {
      error "$path is missing"
    }
    if {[info exists ::env(ECOFIX_ARGS)]} {
      unset ::env(ECOFIX_ARGS)
    }
    source $path
  }
}

proc option_runfile {name line} {
  set dir [scratch $name]
  set config [copy_inputs [case_config $::case] $dir]
  dict set config output $dir/eco
  set path [write_runfile $dir/run.tcl $config]
  write_text $path "[read_text $path]$line\n"
  return $path
}

proc error_lines {output} {
  set lines {}
  foreach line [split $output \n] {
    if {[string match "ecofix: error:*" $line]} {
      lappend lines $line
    }
  }
  return $lines
}

test group-options-1 {group_wire_ps is -1, the lever off, when the run file does not set it} -body {
  load_reader
  set config [ecofix::runfile::read [require_case $case]/run.tcl]
  dict get $config options group_wire_ps
} -result -1

test group-options-2 {a group_wire_ps that is not a number stops the run with status 2, naming the option} -body {
  set path [option_runfile option_word "option group_wire_ps many"]
  set inputs [input_files [read_runfile $path] $path]
  set before [file_hashes $inputs]
  set result [ecofix -timeout 300 run $path -no_route]
  set faults {}
  if {[dict get $result status] != 2} {
    lappend faults "exit status [dict get $result status], not 2"
  }
  set errors [error_lines [dict get $result output]]
  if {[llength $errors] == 0} {
    lappend faults "no 'ecofix: error:' line in: [string range [dict get $result output] end-400 end]"
  } elseif {[lsearch -glob $errors *group_wire_ps*] < 0} {
    lappend faults "the error does not name group_wire_ps: $errors"
  } else {
    say "rejected: [lindex $errors 0]"
  }
  if {[file_hashes $inputs] ne $before} {
    lappend faults "the inputs changed"
  }
  set changes [file dirname $path]/eco/changes.tcl
  if {[file exists $changes] && [llength [edits_of [parse_changes $changes]]] > 0} {
    lappend faults "the change list holds edits"
  }
  set faults
} -result {}

test group-options-3 {a negative or fractional group_wire_ps is accepted} -body {
  load_reader
  set faults {}
  foreach value {-1 0.5} {
    set path [option_runfile option_$value "option group_wire_ps $value"]
    if {[catch {ecofix::runfile::read $path} config]} {
      lappend faults "$value: the reader refused it: $config"
    } elseif {[dict get $config options group_wire_ps] != $value} {
      lappend faults "$value: the reader gave [dict get $config options group_wire_ps]"
    }
  }

  # Check the negative value through the command too, which validates every input
  set result [ecofix -timeout 300 report [option_runfile option_report "option group_wire_ps -1"]]
  if {[dict get $result status] ni {0 1}} {
    lappend faults "ecofix report exited with status [dict get $result status]:\
      [error_lines [dict get $result output]]"
  }
  set faults
} -result {}

# The case

# These were seen to fail on a copy of the case with a 1000 ps period and the
# resistances of its slow SPEF cut to 0.3 of their values.

test group-case-1 {the case has one buffer whose 16 to 40 loads span 60 um, at least 16 of them behind 3 ps of wire or more} -body {
  set facts [start_facts func/slow]
  set loads [dict get $facts loads]
  set wires {}
  set xs {}
  dict for {load fact} $loads {
    lappend wires [dict get $fact wire_ps]
    lappend xs [lindex [dict get $fact position pin_box] 0]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / [dict get $facts dbu]}]
  say "[dict size $loads] loads over [format %.1f $span] um, driven by [dict get $facts driver_master],\
    wire delays [tcl::mathfunc::min {*}$wires] to [tcl::mathfunc::max {*}$wires] ps"
  set long 0
  foreach wire $wires {
    if {$wire >= 3} {
      incr long
    }
  }
  list [expr {[dict size $loads] >= 16 && [dict size $loads] <= 40}] [string match BUF* [dict get $facts driver_master]] \
    [expr {[tcl::mathfunc::max {*}$wires] >= 20}] [expr {$long >= 16}] [expr {$span >= 60}]
} -result {1 1 1 1 1}

test group-case-2 {in both slow scenes at least eight endpoints fail setup on paths through loads of the wide net} -body {
  set faults {}
  foreach scene $slow_scenes {
    set facts [start_facts $scene]
    set through 0
    dict for {endpoint fact} [dict get $facts endpoints] {
      foreach load [dict keys [dict get $facts loads]] {
        if {$load in [dict get $fact pins]} {
          incr through
          break
        }
      }
    }
    say "$scene: $through failing endpoints behind $wide_net"
    if {$through < 8} {
      lappend faults "$scene has $through"
    }
  }
  set faults
} -result {}

# Groups of a planned round

# These were seen to fail through an ECOFIX_TEST_BIN wrapper that ran the tool
# and then changed its change list or report: the group edits dropped, one load
# of the group swapped for one of the other half, the scene of its reason set
# to func/fast, its cell moved 40 um, its gain made negative, and the report's
# func/slow TNS and half/slow WNS after made worse.

test group-split-1 {a planned round keeps a clone or buffer that takes the on-path load and at least one other load} -body {
  set groups [kept_groups planned]
  foreach item $groups {
    say "kept [describe $item]"
  }
  expr {[llength $groups] > 0}
} -result 1

test group-split-2 {every such group is the half or the quarter that the median rule gives} -body {
  set faults {}
  foreach item [kept_groups planned] {
    set matched {}
    dict for {reading groups} [dict get $item expected] {
      if {[dict get $item loads] in $groups} {
        lappend matched $reading
      }
    }
    if {[llength $matched] == 0} {
      lappend faults "[describe $item]: {[dict get $item loads]} is none of\
        {[lsort -unique [concat {*}[dict values [dict get $item expected]]]]}"
    } else {
      say "[describe $item] is a median group under the readings $matched"
    }
  }

  # Check each buffer tree as a whole, in the state before its first buffer
  foreach tree [dict get [judged planned] trees] {
    set matched {}
    dict for {reading partitions} [dict get $tree expected] {
      if {[dict get $tree groups] in $partitions} {
        lappend matched $reading
      }
    }
    set sizes [lmap group [dict get $tree groups] {llength $group}]
    if {[llength $matched] == 0} {
      lappend faults "the buffer tree on [dict get $tree net] for [dict get $tree endpoint] with groups of\
        $sizes loads is no median partition"
    } else {
      say "buffer tree on [dict get $tree net] with groups of $sizes loads is a median partition under $matched"
    }
  }
  set faults
} -result {}

test group-split-3 {the on-path load of each group edit on the start net is on its endpoint's worst path at the start} -body {
  set faults {}
  set checked 0
  foreach item [kept_groups planned] {
    set facts [start_facts [dict get $item scene]]
    set load [lindex [dict get $item on_path] 0]
    if {![dict exists $facts loads $load]} {
      continue
    }
    incr checked
    set endpoint [dict get $item endpoint]
    if {![dict exists $facts endpoints $endpoint]} {
      lappend faults "$endpoint does not fail setup in [dict get $item scene] at the start"
    } elseif {$load ni [dict get $facts endpoints $endpoint pins]} {
      lappend faults "$load is not on the worst path to $endpoint"
    } else {
      say "$load is on the worst path to $endpoint in [dict get $item scene] at the start"
    }
  }
  if {$checked == 0} {
    lappend faults "no group edit acts on a load of $wide_net as the start holds it"
  }
  set faults
} -result {}

test group-split-4 {a group or tree cell is placed within search_radius_um of its group's centroid} -body {
  set options [dict get [lever_run planned] config options]
  set radius_um [expr {[dict exists $options search_radius_um] ? [dict get $options search_radius_um] : 10}]
  set radius [expr {$radius_um * [dict get [judged planned] dbu]}]
  set faults {}
  foreach item [split_cells planned] {
    lassign [dict get $item loc] x0 y0
    lassign [dict get $item size] width height
    set best ""
    dict for {reading centroid} [dict get $item centroids] {
      lassign $centroid cx cy
      set dx [expr {max(0, max($x0 - $cx, $cx - ($x0 + $width)))}]
      set dy [expr {max(0, max($y0 - $cy, $cy - ($y0 + $height)))}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    set best_um [format %.2f [expr {$best / double([dict get [judged planned] dbu])}]]
    say "[describe $item] is placed $best_um um from its centroid"
    if {$best > $radius} {
      lappend faults "[describe $item] is $best_um um from its centroid, beyond $radius_um um"
    }
  }
  set faults
} -result {}

test group-split-5 {a group or tree buffer is one of the run file's -buffers, and its reason gives a slow scene and a positive gain} -body {
  set buffers [dict get [dict get [lever_run planned] config] cells -buffers]
  set faults {}
  foreach item [split_cells planned] {
    if {[dict get $item command] eq "eco::insert_buffer" && [dict get $item master] ni $buffers} {
      lappend faults "[describe $item] uses [dict get $item master]"
    }
    if {[dict get $item scene] ni $slow_scenes || [dict get $item gain] <= 0} {
      lappend faults "[describe $item] has scene [dict get $item scene] and gain [dict get $item gain]"
    }
    say "[describe $item] uses [dict get $item master] for a gain of [dict get $item gain] ps in\
      [dict get $item scene]"
  }
  set faults
} -result {}

test group-gain-1 {the planned round predicts a better func/slow TNS and no worse setup WNS in any scene} -body {
  kept_groups planned
  set report [read_report [dict get [lever_run planned] dir]]

  # Allow for the report's three decimals
  set rounding 0.002
  set faults {}
  foreach scene $scene_names {
    set before [report_figures $report $scene before]
    set after [report_figures $report $scene after]
    if {$before eq "" || $after eq ""} {
      error "the report has no figures before and after for $scene"
    }
    say "$scene: setup WNS [dict get $before setup_wns] -> [dict get $after setup_wns],\
      TNS [dict get $before setup_tns] -> [dict get $after setup_tns]"
    if {[dict get $after setup_wns] < [dict get $before setup_wns] - $rounding} {
      lappend faults "$scene setup WNS fell from [dict get $before setup_wns] to [dict get $after setup_wns]"
    }
    if {$scene eq "func/slow" && [dict get $after setup_tns] <= [dict get $before setup_tns]} {
      lappend faults "func/slow TNS [dict get $before setup_tns] became [dict get $after setup_tns]"
    }
  }
  set faults
} -result {}

# The lever turned off

proc no_groups {name} {
  set faults {}
  foreach item [groups_of $name] {
    lappend faults [describe $item]
  }
  foreach tree [dict get [judged $name] trees] {
    if {[dict get $tree violation] eq "setup"} {
      lappend faults "a buffer tree of [llength [dict get $tree groups]] on [dict get $tree net]"
    }
  }
  set count [llength [dict get [judged $name] judged]]
  say "run $name: $count clones and buffers, [llength $faults] of them splits by location"
  return $faults
}

# Buffering of off-path loads, which the specification also offers, moves
# several loads of a net without the on-path load, so a clone or buffer counts
# as a split here only when it takes the endpoint's on-path load with others,
# or belongs to a buffer tree.
# Both were seen to fail when the wrapper added a group clone to these runs'
# change lists.
test group-off-1 {with a negative group_wire_ps no clone or buffer takes the on-path load with another load} -body {
  kept_groups planned
  no_groups off
} -result {}

test group-off-2 {with group_wire_ps 1000 no clone or buffer takes the on-path load with another load} -body {
  kept_groups planned
  no_groups threshold
} -result {}

# A routed round

# These were seen to fail when the wrapper removed final.odb, put the start
# database in its place, made the report's func/slow TNS after worse or
# changed the end digest of the change list.

proc routed_run {} {
  set run [lever_run routed]
  lever_changes routed
  set missing [missing_outputs [dict get $run dir]]
  if {[llength $missing] > 0} {
    error "the routed run left no $missing"
  }
  return $run
}

test group-route-1 {a routed round ends with status 0 or 1, writes every output and keeps a group edit} -body {
  set run [routed_run]
  foreach item [kept_groups routed] {
    say "kept [describe $item]"
  }
  changelist_faults [lever_changes routed] $scene_names
} -result {}

test group-route-2 {every group edit's new net is routed in the final database} -body {
  set run [routed_run]
  set facts [db_facts [dict get $run dir]/final.odb]
  set changes [lever_changes routed]
  set faults {}
  foreach item [kept_groups routed] {
    set net [dict get [lindex [lindex $changes [dict get $item index]] 1] -new_net]
    if {![dict exists $facts nets $net]} {
      lappend faults "$net is absent"
    } elseif {![dict get $facts nets $net routed]} {
      lappend faults "$net has no wire"
    }
  }
  set faults
} -result {}

test group-route-3 {the report's measured func/slow TNS is better than the start's} -body {
  set report [read_report [dict get [routed_run] dir]]
  set before [report_figures $report func/slow before]
  set after [report_figures $report func/slow after]
  if {$before eq "" || $after eq ""} {
    error "the report has no func/slow figures before and after"
  }
  say "func/slow TNS [dict get $before setup_tns] -> [dict get $after setup_tns]"
  expr {[dict get $after setup_tns] > [dict get $before setup_tns]}
} -result 1

test group-route-4 {a fresh extraction and timing of the final database give a better func/slow TNS than the start's} -body {
  set run [routed_run]
  set start [time_scenes [dict get $run config] [dict get $run config design db]]
  set final [judge [dict get $run config] [dict get $run dir]/final.odb $::scratch_dir/judge_final]
  set before [dict get $start func/slow figures setup_tns]
  set after [dict get $final func/slow figures setup_tns]
  say "judged func/slow TNS $before -> $after"
  expr {$after > $before}
} -result 1

test group-replay-1 {a replay of the routed run on a fresh copy ends with the change list's digest} -body {
  set run [routed_run]
  set dir [scratch replay]
  file copy [dict get $run config design db] $dir/start.odb
  set result [ecofix replay -db $dir/start.odb -changes [dict get $run dir]/changes.tcl -out $dir/replayed.odb]
  lassign [lindex [lever_changes routed] end] command arguments
  set digest [dict get $arguments -digest]
  set faults {}
  if {[dict get $result status] != 0} {
    lappend faults "exit status [dict get $result status]"
  }
  if {![regexp {end digest: run (\S+)\s+replay (\S+)} [dict get $result output] -> run_digest replay_digest]} {
    error "the replay printed no end digests:\n[string range [dict get $result output] end-1200 end]"
  }
  if {$run_digest ne $digest || $replay_digest ne $digest} {
    lappend faults "end digests run $run_digest, replay $replay_digest, change list $digest"
  }
  if {![file exists $dir/replayed.odb]} {
    lappend faults "the replay wrote no database"
  } else {

    # Read the digest with the widening rule on its net's line, as widen.test does
    set facts [helper widen.tcl [dict create task routed db $dir/replayed.odb nets {} markers 0] 900]
    if {$digest ni [dict get $facts digests]} {
      lappend faults "the replayed database's own digest is not the change list's"
    }
  }
  set faults
} -result {}

foreach name [dict keys $started] {
  catch {lever_run $name}
}
finish
