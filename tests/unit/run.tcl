#!/usr/bin/env tclsh
# Unit test runner

set unit_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $unit_dir]]
set log_dir $root/build/unit/log
if {[info exists ::env(ECOFIX_TEST_SCRATCH)]} {
  set log_dir $::env(ECOFIX_TEST_SCRATCH)/log
}
file mkdir $log_dir

set jobs 4
set timeout_s 1500
set patterns {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set arg [lindex $argv $i]
  switch -- $arg {
    -jobs {
      set jobs [lindex $argv [incr i]]
    }
    -timeout {
      set timeout_s [lindex $argv [incr i]]
    }
    default {
      lappend patterns $arg
    }
  }
}

# Pick the test files
set files {}
foreach path [lsort [glob -nocomplain $unit_dir/*.test]] {
  set name [file rootname [file tail $path]]
  if {[llength $patterns] == 0} {
    lappend files $path
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend files $path
      break
    }
  }
}
if {[llength $files] == 0} {
  puts "unit: no test file matches"
  puts "0 passed, 1 failed"
  exit 1
}

# Read the known misses, one test name a line with its reason
set known {}
if {[file exists $unit_dir/known_misses.txt]} {
  set channel [open $unit_dir/known_misses.txt]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set known [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
}

# The longest files start first, so that no long file is left to run
# alone at the end. In CI on a clean clone of 3c7241c, beside the reduced
# flow, held_route took 491 s, skew 415 s, repeater 168 s and group 148 s;
# no other file took more than 130 s. Run alone on a loaded machine,
# setup_targets took 925 s and held_release 309 s.
set longest {setup_targets held_route skew held_release repeater group}
set first {}
foreach name $longest {
  foreach path $files {
    if {[file rootname [file tail $path]] eq $name} {
      lappend first $path
    }
  }
}
set queue $first
foreach path $files {
  if {$path ni $first} {
    lappend queue $path
  }
}
set running 0
set passed 0
set failed 0
set skipped 0
set failed_tests {}
set start [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# Start a test file in its own process group, so a time-out ends its tools too
proc launch {} {
  global queue running timeout_s log_dir
  while {$running < $::jobs && [llength $queue] > 0} {
    set path [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [file rootname [file tail $path]]
    set channel [open |[list setsid tclsh $path 2>@1] r]
    fconfigure $channel -blocking 0 -buffering line
    set ::state($channel) [dict create name $name total "" log [open $log_dir/$name.log w] \
      failures {}]
    set ::timer($channel) [after [expr {$timeout_s * 1000}] [list time_out $channel]]
    fileevent $channel readable [list collect $channel]
    incr running
    puts "unit: $name started ([elapsed])"
  }
  if {$running == 0} {
    set ::done 1
  }
}

proc time_out {channel} {
  set name [dict get $::state($channel) name]
  puts "unit: $name timed out after $::timeout_s s"
  dict set ::state($channel) timed_out 1
  catch {exec kill -TERM -- -[lindex [pid $channel] 0]}
}

# Relay the progress lines and the reasons of failures, and note the results
proc collect {channel} {
  set name [dict get $::state($channel) name]
  while {[gets $channel line] >= 0} {
    puts [dict get $::state($channel) log] $line
    set mode [expr {[dict exists $::state($channel) mode] ? [dict get $::state($channel) mode] : ""}]
    if {[regexp {^==== (\S+) FAILED$} $line -> test]} {
      dict lappend ::state($channel) failures $test
      dict set ::state($channel) mode ""
      puts "  $name: $line"
    } elseif {[regexp {^==== \S+ .* FAILED$} $line]} {
      dict set ::state($channel) mode contents
      puts "  $name: $line"
    } elseif {$mode eq "contents" && [string match "---- *" $line]} {
      dict set ::state($channel) mode result
      puts "  $name: $line"
    } elseif {$mode eq "result"} {
      puts "  $name: $line"
    } elseif {$mode eq "" && [regexp {^\+\+\+\+ \S+ (PASSED|SKIPPED)} $line]} {
      puts "  $name: $line"
    } elseif {$mode eq "" && [string match "$name: *" $line]} {
      puts "  $line"
    }
    if {[regexp {Total\s+(\d+)\s+Passed\s+(\d+)\s+Skipped\s+(\d+)\s+Failed\s+(\d+)} $line \
           -> total pass skip fail]} {
      dict set ::state($channel) total [list $total $pass $skip $fail]
    }
  }
  if {![eof $channel]} {
    return
  }
  after cancel $::timer($channel)
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set status 1
  }
  set state $::state($channel)
  close [dict get $state log]
  finish_file $state $status
  incr ::running -1
  launch
}

proc finish_file {state status} {
  set name [dict get $state name]
  set total [dict get $state total]
  if {[dict exists $state timed_out] || [llength $total] == 0} {
    # A file that ended without its summary counts as one failed test
    puts "unit: $name FAILED: ended without a summary ([elapsed])"
    incr ::failed
    lappend ::failed_tests $name
    return
  }
  lassign $total count pass skip fail
  incr ::passed $pass
  incr ::skipped $skip
  incr ::failed $fail
  foreach test [dict get $state failures] {
    lappend ::failed_tests $test
  }
  if {$fail == 0 && $status != 0} {
    puts "unit: $name FAILED: exit status $status"
    incr ::failed
    lappend ::failed_tests $name
    return
  }
  puts "unit: $name done, $pass passed, $fail failed ([elapsed])"
}

launch
if {$running > 0} {
  vwait done
}

# Summary
set unknown 0
foreach test $failed_tests {
  if {[dict exists $known $test]} {
    puts "unit: known miss $test: [dict get $known $test]"
  } else {
    puts "unit: failed $test"
    incr unknown
  }
}
dict for {test reason} $known {
  if {$test ni $failed_tests} {
    puts "unit: note: $test is listed as a known miss but did not fail"
  }
}
puts "unit: logs in $log_dir ([elapsed])"
puts "$passed passed, $failed failed, $skipped skipped"
exit [expr {$unknown > 0 ? 1 : 0}]
