# Hold guard band

source [file join [file dirname [info script]] common.tcl]

# Basic has six fast hold endpoints below 7 ps and more between 7 and 30 ps
set band_case basic
set hold_margin_default 0

# No route has been measured in a planned first round, so the slack error is
# 0 and the band is the figure itself. The log prints it to 0.1 ps.
set log_ps 0.05

proc plan_band {name options} {
  set runfile [make_run $name $::band_case [dict merge {rounds 1} $options]]
  set result [ecofix -timeout 900 run $runfile -no_route]
  if {[dict get $result status] ni {0 1}} {
    error "ecofix run -no_route on $name exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }

  # Take the hold lines from the output, or from the log files without them
  set dir [file dirname $runfile]/eco
  set lines [lsearch -all -inline -regexp [split [dict get $result output] \n] {hold: }]
  if {[llength $lines] == 0} {
    foreach path [lsort [glob -nocomplain $dir/log/*.log]] {
      lappend lines {*}[lsearch -all -inline -regexp [split [read_text $path] \n] {hold: }]
    }
  }

  # Read the first sweep of each scene and the guard band of the pass
  set sweeps {}
  set guards {}
  foreach line $lines {
    if {[regexp {hold: (\S+) sweep 1, ([0-9]+) endpoints below (-?[0-9.]+) ps} $line -> scene count target]} {
      dict set sweeps $scene [list $count $target]
    }
    if {[regexp {near misses inside the guard band of (-?[0-9.]+) ps} $line -> guard]} {
      lappend guards $guard
    }
  }
  if {[llength $guards] != 1} {
    error "$name logged [llength $guards] guard band lines, not one"
  }
  say "$name: guard band [lindex $guards 0] ps, first sweeps $sweeps"
  return [dict create sweeps $sweeps guard [lindex $guards 0] config [read_runfile $runfile]]
}

proc fast_scenes {config} {
  set scenes {}
  dict for {mode -} [dict get $config modes] {
    dict for {corner settings} [dict get $config corners] {
      if {[dict get $settings role] eq "fast"} {
        lappend scenes $mode/$corner
      }
    }
  }
  return $scenes
}

# Compare one plan's band with its own hold_noise_ps
proc band_faults {name plan hold_noise} {
  set faults {}
  set options [dict get $plan config options]
  set margin $::hold_margin_default
  if {[dict exists $options hold_margin_ps]} {
    set margin [dict get $options hold_margin_ps]
  }
  if {abs([dict get $plan guard] - $hold_noise) > $::log_ps} {
    lappend faults "$name: guard band [dict get $plan guard] ps, expected $hold_noise ps"
  }

  # A later fast scene may have nothing left below its band after the first
  set swept 0
  foreach scene [fast_scenes [dict get $plan config]] {
    if {![dict exists $plan sweeps $scene]} {
      continue
    }
    incr swept
    set target [lindex [dict get $plan sweeps $scene] 1]
    if {abs($target - ($margin + $hold_noise)) > $::log_ps} {
      lappend faults "$name: $scene sweep 1 takes endpoints below $target ps,\
        expected [expr {$margin + $hold_noise}] ps"
    }
  }
  if {$swept == 0} {
    lappend faults "$name: no fast scene logged a first hold sweep"
  }
  return $faults
}

test hold_band-1 {the fast hold guard band follows hold_noise_ps, not noise_ps} -body {
  set narrow [plan_band band_narrow {noise_ps 30 hold_noise_ps 7}]
  set wide [plan_band band_wide {noise_ps 7 hold_noise_ps 30}]

  # Check each band against its own figure
  set faults [concat [band_faults band_narrow $narrow 7] [band_faults band_wide $wide 30]]

  # Check that the wider band takes more endpoints in the first fast scene
  set scene [lindex [fast_scenes [dict get $narrow config]] 0]
  if {![dict exists $narrow sweeps $scene] || ![dict exists $wide sweeps $scene]} {
    lappend faults "$scene did not log a first hold sweep in both plans"
  } else {
    set narrow_count [lindex [dict get $narrow sweeps $scene] 0]
    set wide_count [lindex [dict get $wide sweeps $scene] 0]
    say "$scene sweep 1 works $narrow_count endpoints at hold_noise_ps 7 and $wide_count at 30"
    if {$wide_count <= $narrow_count} {
      lappend faults "$scene sweep 1 works $wide_count endpoints at hold_noise_ps 30,\
        not more than $narrow_count at 7"
    }
  }
  set faults
} -result {}

finish
