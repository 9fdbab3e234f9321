# Case constraint tests

source [file join [file dirname [info script]] common.tcl]

# Ports that carry no data in any case, each with its reason. A clock port is
# left out by rule, as a clock source of the loaded scene.
set excluded {
  mode_half {the clock mux select, which every mode holds constant by case analysis}
}

proc case_names {} {
  set names {}
  foreach path [lsort [glob -nocomplain $::root/tests/cases/*/case.tcl]] {
    lappend names [file tail [file dirname $path]]
  }
  if {[llength $names] == 0} {
    error "no case under $::root/tests/cases"
  }
  return $names
}

# Helper runs at a time, fewer when the runner gives fewer threads
proc helper_jobs {} {
  if {[info exists ::env(ECOFIX_THREADS)] && [string is integer -strict $::env(ECOFIX_THREADS)]
      && $::env(ECOFIX_THREADS) >= 1 && $::env(ECOFIX_THREADS) < 4} {
    return $::env(ECOFIX_THREADS)
  }
  return 4
}

# Run the port helper on a list of {LABEL ARGUMENTS} jobs, a few at a time
proc run_port_checks {jobs} {
  set results {}
  set limit [helper_jobs]
  for {set first 0} {$first < [llength $jobs]} {incr first $limit} {
    set started {}
    foreach job [lrange $jobs $first [expr {$first + $limit - 1}]] {
      lassign $job label arguments
      lappend started $label [helper_start port_checks.tcl $arguments 300]
    }
    foreach {label handle} $started {
      dict set results $label [helper_finish $handle]
      say "$label: [dict size [dict get $results $label ports]] ports timed"
    }
  }
  return $results
}

# Time the ports of every scene of every case once, and keep the result
proc case_ports {} {
  if {[info exists ::case_ports_error]} {
    error $::case_ports_error
  }
  if {[info exists ::case_ports]} {
    return $::case_ports
  }
  try {
    set jobs {}
    set problems {}
    foreach case [case_names] {
      set config [case_config $case]

      # Every SDC of the case must be a mode's, or it goes untested
      set named {}
      dict for {mode settings} [dict get $config modes] {
        foreach path [dict get $settings sdc] {
          lappend named [file tail $path]
        }
      }
      foreach path [glob -nocomplain $::root/tests/cases/$case/*.sdc] {
        if {[file tail $path] ni $named} {
          lappend problems "$case: [file tail $path] is named by no mode of the run file"
        }
      }
      if {[dict size [dict get $config modes]] == 0 || [dict size [dict get $config corners]] == 0} {
        lappend problems "$case: the run file names no mode or no corner"
      }

      dict for {mode settings} [dict get $config modes] {
        dict for {corner -} [dict get $config corners] {
          lappend jobs [list "$case $mode/$corner" [dict create db [dict get $config design db] \
            liberty [corner_liberty $config $corner] sdc [dict get $settings sdc]]]
        }
      }
    }
    if {[llength $problems] > 0} {
      error [join $problems \n]
    }
    say "timing the ports of [llength $jobs] scenes, [helper_jobs] at a time"
    set ::case_ports [run_port_checks $jobs]
  } on error {message} {
    set ::case_ports_error $message
    error $message
  }
  return $::case_ports
}

# Ports of one direction that lack a setup or a hold check, as "SCENE PORT: ..." lines
proc missing_checks {direction} {
  set faults {}
  dict for {label result} [case_ports] {
    dict for {port entry} [dict get $result ports] {
      if {[dict get $entry direction] ne $direction || [dict get $entry clock]
          || [dict exists $::excluded $port]} {
        continue
      }
      set lacks {}
      if {[dict get $entry max] eq "none"} {
        lappend lacks setup
      }
      if {[dict get $entry min] eq "none"} {
        lappend lacks hold
      }
      if {[llength $lacks] > 0} {
        set fault "$label $port: no [join $lacks { or }] check"
        say $fault
        lappend faults $fault
      }
    }
  }
  return $faults
}

test cases-constraints-1 {every case's constraints load in every scene without a warning} -body {
  set faults {}
  dict for {label result} [case_ports] {
    foreach warning [dict get $result warnings] {
      lappend faults "$label: $warning"
    }
    dict for {port entry} [dict get $result ports] {
      if {[dict get $entry direction] ni {input output}} {
        lappend faults "$label $port: direction [dict get $entry direction] is not checked"
      }
    }
  }
  set faults
} -result {}

test cases-constraints-2 {every data input has a setup and a hold check in every scene} -body {
  missing_checks input
} -result {}

test cases-constraints-3 {every output has a setup and a hold check in every scene} -body {
  missing_checks output
} -result {}

# An excluded port must be present and constant in every scene, so that the
# exclusion cannot hide a data port
test cases-constraints-4 {the ports left out are clock sources or held constant by case analysis} -body {
  set faults {}
  dict for {label result} [case_ports] {
    set ports [dict get $result ports]
    set clocks 0
    dict for {port entry} $ports {
      if {[dict get $entry clock]} {
        incr clocks
        if {[dict get $entry direction] ne "input"} {
          lappend faults "$label $port: a clock source that is not an input"
        }
      }
    }
    if {$clocks == 0} {
      lappend faults "$label: no port is a clock source"
    }
    dict for {port reason} $::excluded {
      if {![dict exists $ports $port]} {
        lappend faults "$label: the excluded port $port is missing"
      } elseif {[dict get $ports $port case] ni {0 1}} {
        lappend faults "$label $port: not held constant, although it is left out as $reason"
      } elseif {[dict get $ports $port max] ne "none" || [dict get $ports $port min] ne "none"} {
        lappend faults "$label $port: timed, although it is left out as $reason"
      }
    }
  }
  set faults
} -result {}

# Drop every -min input delay from basic's func.sdc. Each data input must then
# lose its hold check and keep its setup check, or the helper cannot see a
# missing hold check.
test cases-constraints-5 {a mode without its -min input delays is reported at every data input} -body {
  set config [case_config basic]
  set dir [scratch no_min]
  set source [lindex [dict get $config modes func sdc] 0]
  set kept {}
  set dropped 0
  foreach line [split [read_text $source] \n] {
    if {[regexp {^\s*set_input_delay\s.*-min\s} $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$dropped == 0} {
    error "$source has no set_input_delay -min line to drop"
  }
  write_text $dir/func.sdc [join $kept \n]
  say "dropped $dropped set_input_delay -min lines from [file tail $source]"

  set arguments [dict create db [dict get $config design db] liberty [corner_liberty $config fast] \
    sdc [list $dir/func.sdc]]
  set ports [dict get [run_port_checks [list [list "basic func/fast without -min" $arguments]]] \
    "basic func/fast without -min" ports]
  set faults {}
  set inputs 0
  dict for {port entry} $ports {
    if {[dict get $entry direction] ne "input" || [dict get $entry clock] || [dict exists $::excluded $port]} {
      continue
    }
    incr inputs
    if {[dict get $entry min] ne "none"} {
      lappend faults "$port still has a hold check"
    }
    if {[dict get $entry max] eq "none"} {
      lappend faults "$port lost its setup check"
    }
  }
  if {$inputs == 0} {
    lappend faults "no data input was found"
  }
  say "$inputs data inputs checked without -min input delays"
  set faults
} -result {}

finish
