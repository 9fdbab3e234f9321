# Pi models of edited nets in one worker

source [file join [file dirname [info script]] controller.tcl]
set args $::env(HELPER_ARGS)
set config [ecofix::runfile::read [dict get $args runfile]]
set scene [dict get $args scene]

# Load the scene as a worker does
load_worker_scene $config $scene pi_models
set block [ord::get_db_block]
set result [dict create scene $scene]

proc slacks {} {
  return [dict create $::scene [uplevel #0 $::slack_script]]
}

# Largest difference between two slack scans, over finite slacks only
proc largest_difference {first second} {
  set now {}
  foreach {pin setup hold} [dict get $second $::scene] {
    dict set now $pin [list $setup $hold]
  }
  set largest 0.0
  set where ""
  set compared 0
  foreach {pin setup hold} [dict get $first $::scene] {
    if {![dict exists $now $pin]} {
      continue
    }
    foreach value [list $setup $hold] other [dict get $now $pin] check {setup hold} {
      if {![finite $value] || ![finite $other]} {
        continue
      }
      incr compared
      if {abs($value - $other) > $largest} {
        set largest [expr {abs($value - $other)}]
        set where "$pin $check"
      }
    }
  }
  return [dict create largest $largest where $where compared $compared]
}

# Timer pins of a database net, ports included
proc timer_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [sta::find_pin [$bterm getName]]
  }
  return $pins
}

# Difference as a share of the timer's value
proc relative {ours theirs} {
  if {$theirs == 0.0} {
    return [expr {$ours == 0.0 ? 0.0 : 1.0}]
  }
  return [expr {abs($ours - $theirs) / abs($theirs)}]
}

# Compare the reduction of every start net with the timer's own model.
# The timer keeps a reduced model only for drivers whose delays it has
# computed, so the block is timed first.
sta::worst_slack_cmd max
set compared 0
set largest 0.0
set largest_at ""
set mismatches {}
set skipped [dict create drivers 0 text 0 loads 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set drivers {}
  set loads {}
  foreach pin [timer_pins $net] {
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {[$pin is_driver]} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $drivers] != 1} {
    dict incr skipped drivers
    continue
  }
  set text [ecofix::parasitics::net_text $name]
  if {$text eq ""} {
    dict incr skipped text
    continue
  }
  if {[llength $loads] == 0} {
    dict incr skipped loads
    continue
  }
  set driver [lindex $drivers 0]
  set timer [sta::find_pi_elmore $driver rise max]
  if {[llength $timer] != 3} {
    lappend mismatches [list $name "the timer has no model"]
    continue
  }
  set model [ecofix::parasitics::reduce $text $driver [concat $drivers $loads]]
  if {![dict exists $model "rise max"]} {
    lappend mismatches [list $name "no model reduced from the text"]
    continue
  }
  set ours [dict get $model "rise max"]
  set pairs {}
  foreach quantity {c2 rpi c1} theirs $timer {
    lappend pairs $quantity [dict get $ours $quantity] $theirs
  }
  set elmore [dict get $ours elmore]
  foreach load $loads {
    set theirs [sta::find_elmore $driver $load rise max]
    set index [lsearch -exact $elmore $load]
    if {$index < 0 || $index % 2 != 0} {
      lappend mismatches [list $name "no Elmore delay for [get_full_name $load]"]
      continue
    }
    lappend pairs "elmore [get_full_name $load]" [lindex $elmore [expr {$index + 1}]] $theirs
  }
  foreach {quantity ours theirs} $pairs {
    set difference [relative $ours $theirs]
    if {$difference > $largest} {
      set largest $difference
      set largest_at "$name $quantity"
    }
    if {$difference > [dict get $args share]} {
      lappend mismatches [list $name $quantity [format %.5g $ours] [format %.5g $theirs] \
        [format %.3g $difference]]
    }
  }
  incr compared
}
dict set result reduction [dict create compared $compared largest $largest where $largest_at \
  mismatches $mismatches skipped $skipped]
puts "pi_models: $compared nets reduced, largest difference $largest at $largest_at"

# Split the far loads of the long net onto a new buffer
proc far_loads {count order} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet far_net] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
  }
  return [lrange [lsort -integer $order -index 1 $loads] 0 [expr {$count - 1}]]
}

proc buffer_command {loads inst net} {
  lassign [free_origin BUFx4_ASAP7_75t_R [lindex $loads end 1] [lindex $loads end 2]] x y orient
  set pins {}
  foreach load $loads {
    lappend pins [lindex $load 0]
  }
  return [list eco::insert_buffer -net far_net -master BUFx4_ASAP7_75t_R -inst $inst -new_net $net \
    -loads $pins -loc [list $x $y] -orient $orient \
    -reason {violation slew scene func/slow object far_net before 279 limit 150 gain 100}]
}

if {[$block findNet far_net] eq "NULL"} {
  error "pi_models: the case has no net far_net"
}
set far [buffer_command [far_loads 4 -decreasing] test_far_buffer test_far_net]
set near [buffer_command [far_loads 4 -increasing] test_near_buffer test_near_net]

# Open a trial, measure it, undo it and measure again
proc trial {command} {
  set before [slacks]
  ecofix::worker::trial_begin
  uplevel #0 $command
  set during [slacks]
  ecofix::worker::trial_undo
  set after [slacks]
  set moved [llength [slack_changes $before $during]]
  set left [slack_changes $before $after]
  puts "pi_models: $command moved $moved slacks, left [llength $left] changed"
  return [dict create command $command moved $moved left $left]
}

# Undo the far buffer, then a second buffer on the same net
dict set result undo [list far [trial $far] near [trial $near]]

# Double every capacitance of a net's SPEF text
proc heavier {text} {
  set lines {}
  set section ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[string match {\**} [lindex $words 0]]} {
      set section [lindex $words 0]
    } elseif {$section eq "*CAP" && [llength $words] >= 3} {
      lset words end [expr {2.0 * [lindex $words end]}]
      set line [join $words " "]
    }
    lappend lines $line
  }
  return [join $lines \n]
}

# Slacks from the worker's models against a SPEF fragment of the same texts.
# Reading the fragment replaces the models on those drivers, so the timer
# then reduces the texts itself. A fragment with doubled capacitance is read
# first, to show that a fragment does replace the models.
proc agreement {command} {
  set before [slacks]
  set counts [ecofix::parasitics::counts]
  ecofix::worker::trial_begin
  uplevel #0 $command
  set models [slacks]
  set used [ecofix::parasitics::counts]
  set texts {}
  set heavy {}
  foreach net [ecofix::parasitics::edited_nets] {
    dict set texts $net [ecofix::parasitics::net_text $net]
    dict set heavy $net [heavier [ecofix::parasitics::net_text $net]]
  }
  ecofix::parasitics::read_fragment $heavy
  set replaced [llength [slack_changes $models [slacks]]]
  ecofix::parasitics::read_fragment $texts
  set fragment [slacks]
  ecofix::worker::trial_undo
  set difference [largest_difference $models $fragment]
  puts "pi_models: [dict keys $texts] differ by up to [dict get $difference largest] ps\
    at [dict get $difference where]"
  return [dict merge $difference [dict create command $command nets [dict keys $texts] \
    moved [llength [slack_changes $before $models]] replaced $replaced \
    models [expr {[dict get $used models] - [dict get $counts models]}] \
    fragments [expr {[dict get $used fragments] - [dict get $counts fragments]}]]]
}

dict set result fragment [agreement $far]

# Resize the driver of a net that ends at an output port
proc port_resize {} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    lappend names [$net getName]
  }
  foreach name [lsort $names] {
    set net [$block findNet $name]
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] != 1
        || [[lindex [$net getBTerms] 0] getIoType] ne "OUTPUT"} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || [[lindex $drivers 0] isDoNotTouch]} {
      continue
    }
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    if {![regsub {x1_ASAP7} $master {x2_ASAP7} bigger] || [[ord::get_db] findMaster $bigger] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [free_origin $bigger $x $y] x y orient
    return [list eco::resize -inst [$inst getName] -from $master -to $bigger -loc [list $x $y] \
      -orient $orient -reason [list violation setup scene $::scene object [$net getName] before 0 gain 1]]
  }
  error "pi_models: no output port is driven by a cell with a larger size"
}

set resize [port_resize]
dict set result port [dict create undo [trial $resize] fragment [agreement $resize]]

set channel [open [dict get $args out] w]
puts $channel $result
close $channel
