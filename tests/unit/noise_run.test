# Noise reference on the basic case

source [file join [file dirname [info script]] common.tcl]

# Run one routed round, so that a real change list exists
proc run_basic {} {
  if {[info exists ::run]} {
    return $::run
  }
  set runfile [make_run run basic {rounds 1}]
  set config [read_runfile $runfile]
  set result [ecofix run $runfile]
  set ::run [dict create config $config runfile $runfile changes [file dirname $runfile]/eco/changes.tcl \
    result $result]
  if {[dict get $result status] ni {0 1}} {
    error "ecofix run exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  if {![file exists [dict get $::run changes]]} {
    error "the run wrote no change list"
  }
  return $::run
}

proc start_db {} {
  return [dict get [run_basic] config design db]
}

proc route_lines {} {
  set lines {}
  foreach change [parse_changes [dict get [run_basic] changes]] {
    lassign $change command arguments
    if {$command eq "eco::route"} {
      lappend lines $arguments
    }
  }
  return $lines
}

# Route the change list's nets on the start with no edit
proc run_noise {} {
  if {[info exists ::noise]} {
    return $::noise
  }
  set run [run_basic]
  set dir [scratch noise]
  set out $dir/noise.odb
  set inputs [list [start_db] [dict get $run changes] [dict get $run runfile]]
  set before [file_hashes $inputs]
  set result [ecofix -timeout 900 noise -db [start_db] -changes [dict get $run changes] -out $out \
    -run [dict get $run runfile]]
  foreach line [lrange [split [string trim [dict get $result output]] \n] end-3 end] {
    say $line
  }
  set after [file_hashes $inputs]
  set ::noise [dict create result $result out $out before $before after $after]
  return $::noise
}

proc noise_db {} {
  set out [dict get [run_noise] out]
  if {![file exists $out]} {
    error "the noise run wrote no database at $out"
  }
  return $out
}

# Read both databases in fresh processes, side by side
proc both_facts {} {
  if {![info exists ::facts]} {
    set start_job [helper_start db_facts.tcl [dict create db [start_db]]]
    set noise_job [helper_start db_facts.tcl [dict create db [noise_db]]]
    set ::facts [dict create start [helper_finish $start_job] noise [helper_finish $noise_job]]
  }
  return $::facts
}

# Keep fill and decaps out, because the route removes fill and places it again
proc netlist_of {facts} {
  set netlist {}
  dict for {name inst} [dict get $facts instances] {
    if {[dict get $inst type] eq "CORE_SPACER"} {
      continue
    }
    dict incr netlist master:[dict get $inst master]
    dict set netlist inst:$name [dict get $inst master]
  }
  dict for {name net} [dict get $facts nets] {
    if {![dict get $net special]} {
      dict set netlist net:$name [dict get $net pins]
    }
  }
  return $netlist
}

# Allow supply pins that were open at the start to be tied, because the
# route's global_connect ties them (the clock buffers of the basic case).
# Every other supply change is a fault.
proc supply_faults {start noise} {
  set owner {}
  dict for {name net} [dict get $start nets] {
    foreach pin [dict get $net pins] {
      dict set owner $pin $name
    }
  }
  set faults {}
  set tied 0
  dict for {name net} [dict get $noise nets] {
    if {[dict get $net special] && ![dict exists $start nets $name]} {
      lappend faults "supply net $name is new"
    }
  }
  dict for {name net} [dict get $start nets] {
    if {![dict get $net special]} {
      continue
    }
    if {![dict exists $noise nets $name]} {
      lappend faults "supply net $name is gone"
      continue
    }
    set before {}
    foreach pin [dict get $net pins] {
      dict set before $pin 1
    }
    set after {}
    foreach pin [dict get $noise nets $name pins] {
      dict set after $pin 1
      if {[dict exists $before $pin]} {
        continue
      }
      if {[dict exists $owner $pin]} {
        lappend faults "$pin moved from [dict get $owner $pin] to $name"
      } else {
        incr tied
      }
    }
    foreach pin [dict keys $before] {
      if {![dict exists $after $pin]} {
        lappend faults "$pin left $name"
      }
    }
  }
  say "$tied open supply pins tied by the route"
  return [lrange $faults 0 9]
}

# Run noise on bad input and list every way the refusal falls short
proc expect_refused {name arguments inputs} {
  set run [run_basic]
  set dir $::scratch_dir/$name
  set out $dir/noise.odb
  set listing [lsort [glob -nocomplain -directory $dir *]]
  set before [file_hashes $inputs]
  set result [ecofix -timeout 300 noise {*}$arguments -out $out -run [dict get $run runfile]]
  set faults {}
  if {[dict get $result status] != 2} {
    lappend faults "exit status [dict get $result status], not 2"
  }
  if {![has_error_line [dict get $result output]]} {
    lappend faults "no 'ecofix: error:' line in: [string range [dict get $result output] end-600 end]"
  }
  foreach line [split [dict get $result output] \n] {
    if {[string match "ecofix: error:*" $line]} {
      say "refused: $line"
    }
  }
  if {[file exists $out]} {
    lappend faults "the database $out was written"
  }
  set added {}
  foreach path [lsort [glob -nocomplain -directory $dir *]] {
    if {$path ni $listing} {
      lappend added [file tail $path]
    }
  }
  if {[llength $added] > 0} {
    lappend faults "new files beside the output: $added"
  }
  dict for {path hash} [file_hashes $inputs] {
    if {[dict get $before $path] ne $hash} {
      lappend faults "[file tail $path] changed"
    }
  }
  return $faults
}

# Write a bad copy of the run's change list, failing when the edit finds nothing to change
proc bad_changes {name pattern replacement} {
  set dir [scratch $name]
  set text [read_text [dict get [run_basic] changes]]
  if {[regsub -all -line $pattern $text $replacement text] == 0} {
    error "the change list has no line that matches $pattern"
  }
  write_text $dir/changes.tcl $text
  return $dir/changes.tcl
}

test noise-changes-1 {the run's change list routes each round with -round, -nets, -markers, -hold and -released} -body {
  set lines [route_lines]
  if {[llength $lines] == 0} {
    error "the change list has no eco::route line"
  }
  set faults {}
  foreach arguments $lines {
    if {[llength $arguments] % 2 != 0} {
      lappend faults "eco::route has an odd argument list: $arguments"
      continue
    }
    foreach key [dict keys $arguments] {
      if {$key ni {-round -nets -markers -hold -released}} {
        lappend faults "eco::route has the unknown option $key"
      }
    }
    if {![dict exists $arguments -round] || ![string is integer -strict [dict get $arguments -round]]
        || [dict get $arguments -round] < 1} {
      lappend faults "eco::route has no round number: [string range $arguments 0 200]"
    }
    if {![dict exists $arguments -nets] || [llength [dict get $arguments -nets]] == 0} {
      lappend faults "eco::route names no nets"
    }
    if {![dict exists $arguments -markers] || ![string is integer -strict [dict get $arguments -markers]]
        || [dict get $arguments -markers] < 0} {
      lappend faults "eco::route has no marker count"
    }
    if {![dict exists $arguments -hold] || [dict get $arguments -hold] ni {all guarded}} {
      lappend faults "eco::route has no hold of all or guarded"
    }
  }
  say "[llength $lines] eco::route lines checked"
  set faults
} -result {}

test noise-route-1 {noise exits 0, writes its database and leaves its inputs unchanged} -body {
  set noise [run_noise]
  set faults {}
  if {[dict get $noise result status] != 0} {
    lappend faults "exit status [dict get $noise result status], not 0:\
      [string range [dict get $noise result output] end-600 end]"
  }
  if {![file exists [dict get $noise out]] || [file size [dict get $noise out]] == 0} {
    lappend faults "no database at [dict get $noise out]"
  }
  dict for {path hash} [dict get $noise after] {
    if {[dict get $noise before $path] ne $hash} {
      lappend faults "[file tail $path] changed"
    }
  }
  set faults
} -result {}

test noise-netlist-1 {the noise database holds the start's instances and connectivity} -body {
  set facts [both_facts]
  set start [netlist_of [dict get $facts start]]
  set noise [netlist_of [dict get $facts noise]]
  if {[llength [dict filter $start key master:*]] == 0 || [llength [dict filter $start key net:*]] == 0} {
    error "the start database shows no instances or no nets"
  }
  say "[dict size [dict get $facts start instances]] instances and\
    [dict size [dict get $facts start nets]] nets compared"
  concat [layout_differences $start $noise] [supply_faults [dict get $facts start] [dict get $facts noise]]
} -result {}

test noise-netlist-2 {every net routed at the start or named by eco::route has wires after the noise run} -body {
  set facts [both_facts]
  set wanted {}
  dict for {name net} [dict get $facts start nets] {
    if {[dict get $net routed] && ![dict get $net special]} {
      lappend wanted $name
    }
  }
  if {[llength $wanted] == 0} {
    error "no routed signal net in the start database"
  }

  # Skip only the nets that the run's own edits created
  set created {}
  foreach change [parse_changes [dict get [run_basic] changes]] {
    lassign $change command arguments
    if {[llength $arguments] % 2 == 0 && [dict exists $arguments -new_net]} {
      lappend created [dict get $arguments -new_net]
    }
  }
  set faults {}
  foreach arguments [route_lines] {
    foreach name [dict get $arguments -nets] {
      if {[dict exists $facts start nets $name]} {
        lappend wanted $name
      } elseif {$name ni $created} {
        lappend faults "eco::route names $name, which the start lacks and no edit creates"
      }
    }
  }

  foreach name [lsort -unique $wanted] {
    if {![dict exists $facts noise nets $name] || ![dict get $facts noise nets $name routed]} {
      lappend faults "$name has no wires"
    }
  }
  set faults
} -result {}

# Write the run's own begin line and an end line with the begin's digest,
# as a run that kept no edit would leave them
proc empty_changes {name} {
  set begin {}
  foreach change [parse_changes [dict get [run_basic] changes]] {
    lassign $change command arguments
    if {$command eq "eco::begin"} {
      set begin $arguments
    }
  }
  if {$begin eq {} || ![dict exists $begin -digest]} {
    error "the change list has no eco::begin line with a digest"
  }
  set dir [scratch $name]
  write_text $dir/changes.tcl "[list eco::begin {*}$begin]\n[list eco::end -digest [dict get $begin -digest]]\n"
  return $dir/changes.tcl
}

# Everything db_facts reads, keyed so that layout_differences can compare it
proc full_layout {facts} {
  set layout {}
  dict for {name inst} [dict get $facts instances] {
    dict set layout inst:$name $inst
  }
  dict for {name net} [dict get $facts nets] {
    dict set layout net:$name $net
  }
  dict for {reading digest} [dict get $facts digests] {
    dict set layout digest:$reading $digest
  }
  return $layout
}

test noise-empty-1 {a change list with no edit and no round gives the start with status 0 and a marker count} -body {
  set changes [empty_changes empty]
  set dir [file dirname $changes]
  set out $dir/noise.odb
  set inputs [list [start_db] $changes [dict get [run_basic] runfile]]
  set before [file_hashes $inputs]
  set result [ecofix -timeout 600 noise -db [start_db] -changes $changes -out $out \
    -run [dict get [run_basic] runfile]]
  foreach line [lrange [split [string trim [dict get $result output]] \n] end-3 end] {
    say $line
  }

  # Check the status, the outputs and the inputs
  set faults {}
  if {[dict get $result status] != 0} {
    lappend faults "exit status [dict get $result status], not 0:\
      [string range [dict get $result output] end-600 end]"
  }
  set markers [file rootname $out].markers
  if {![file exists $markers]} {
    lappend faults "no marker count at $markers"
  } elseif {![string is integer -strict [string trim [read_text $markers]]]} {
    lappend faults "the marker count is not a number: [string range [read_text $markers] 0 80]"
  }
  dict for {path hash} [file_hashes $inputs] {
    if {[dict get $before $path] ne $hash} {
      lappend faults "[file tail $path] changed"
    }
  }
  if {![file exists $out] || [file size $out] == 0} {
    lappend faults "no database at $out"
    return $faults
  }

  # Compare instances, nets, wires and digests with the start
  set start_job [helper_start db_facts.tcl [dict create db [start_db]]]
  set out_job [helper_start db_facts.tcl [dict create db $out]]
  set start [full_layout [helper_finish $start_job]]
  set noise [full_layout [helper_finish $out_job]]
  say "[dict size [dict filter $start key inst:*]] instances and [dict size [dict filter $start key net:*]] nets compared"
  concat $faults [layout_differences $start $noise]
} -result {}

test noise-badinput-1 {a change list with no eco::route line is refused with status 2 and nothing written} -body {
  set changes [bad_changes no_route {^eco::route .*$} {}]
  expect_refused no_route [list -db [start_db] -changes $changes] [list [start_db] $changes]
} -result {}

test noise-badinput-2 {an eco::route line with an unknown option is refused with status 2 and nothing written} -body {
  set changes [bad_changes unknown_option {^(eco::route .*)$} {\1 -layers {M2 M7}}]
  expect_refused unknown_option [list -db [start_db] -changes $changes] [list [start_db] $changes]
} -result {}

test noise-badinput-3 {a missing start database is refused with status 2 and nothing written} -body {
  set dir [scratch no_start]
  set changes [dict get [run_basic] changes]
  expect_refused no_start [list -db $dir/absent.odb -changes $changes] [list $changes [dict get [run_basic] runfile]]
} -result {}

finish
