# Noise figure table helpers

# Run the script and keep its status and output
proc run_script {arguments {timeout 120}} {
  if {![file exists $::noise_script]} {
    error "$::noise_script is missing"
  }
  set status 0
  if {[catch {exec timeout -k 5 $timeout tclsh $::noise_script {*}$arguments < /dev/null 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "noise_ps.tcl did not run: $output"
    }
    set status [lindex $code 2]
  }
  regsub {\n?child process exited abnormally$} $output {} output
  if {$status == 124 || $status == 137} {
    error "noise_ps.tcl timed out after $timeout s"
  }
  return [dict create status $status output $output]
}

# Write the four tables of a check list into a fresh folder.
# A check is {scene check pin start noise nets}. The noise table is written
# in reverse, so the script must pair rows by check and not by line.
proc write_tables {name checks rerouted} {
  set dir [scratch $name]
  set start {}
  set noise {}
  set paths {}
  foreach item $checks {
    lassign $item scene check pin start_slack noise_slack nets
    lappend start [join [list $scene $check $pin $start_slack] \t]
    set noise [linsert $noise 0 [join [list $scene $check $pin $noise_slack] \t]]
    foreach net $nets {
      lappend paths [join [list $scene $check $pin $net] \t]
    }
  }
  write_text $dir/start.tsv "[join $start \n]\n"
  write_text $dir/noise.tsv "[join $noise \n]\n"
  write_text $dir/paths.tsv "[join $paths \n]\n"
  write_text $dir/rerouted.txt "[join $rerouted \n]\n"
  file mkdir $dir/out
  return $dir
}

proc table_arguments {dir} {
  return [list -start $dir/start.tsv -noise $dir/noise.tsv -paths $dir/paths.tsv \
    -rerouted $dir/rerouted.txt -out $dir/out]
}

# Read noise_ps.txt as an ordered list of names and values
proc read_figures {dir} {
  set path $dir/noise_ps.txt
  if {![file exists $path]} {
    error "no noise_ps.txt in $dir"
  }
  set figures {}
  foreach line [split [string trimright [read_text $path] \n] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> name value]} {
      error "$path has a line that is not a name and a value: '$line'"
    }
    lappend figures $name $value
  }
  return $figures
}

# Compare the named figures, numbers by value and words as written
proc figure_faults {figures expected} {
  set faults {}
  dict for {name value} $expected {
    if {![dict exists $figures $name]} {
      lappend faults "no $name line"
      continue
    }
    set actual [dict get $figures $name]
    if {[string is double -strict $value] && [string is double -strict $actual]} {
      if {$actual != $value} {
        lappend faults "$name is $actual, not $value"
      }
    } elseif {$actual ne $value} {
      lappend faults "$name is $actual, not $value"
    }
  }
  return $faults
}
