# Load groups of the setup pass

set args $::env(HELPER_ARGS)
set task [dict get $args task]
set readings {pin_box pin_average cell_centre}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc is_signal {mterm} {
  return [expr {[$mterm getSigType] ni {POWER GROUND}}]
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[is_signal [$iterm getMTerm]] && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] has [llength $found] outputs"
  }
  return [lindex $found 0]
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[is_signal [$iterm getMTerm]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# Sinks of a net: input pins of cells and output ports
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [$bterm getName]
    }
  }
  return [lsort $loads]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Position of a load in DBU under each reading of "position"
proc load_position {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    return [dict create pin_box $point pin_average $point cell_centre $point]
  }
  set iterm [find_iterm $name]
  set box [$iterm getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "pin $name has no shapes"
  }
  set cell [[$iterm getInst] getBBox]
  return [dict create \
    pin_box [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
    pin_average [list $x $y] \
    cell_centre [list [expr {([$cell xMin] + [$cell xMax]) / 2.0}] [expr {([$cell yMin] + [$cell yMax]) / 2.0}]]]
}

# Median rule

# Every way to cut LOADS in two at the median along the longer side of their
# bounding box, as {lower upper} pairs. A square box or a tie at the cut gives
# more than one way, and each is returned.
proc median_cuts {loads positions} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [dict get $positions $load] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axes {}
  if {$width >= $height} {
    lappend axes 0
  }
  if {$height >= $width} {
    lappend axes 1
  }
  set lower_count [expr {[llength $loads] / 2}]
  set cuts {}
  foreach axis $axes {
    set keyed {}
    foreach load $loads {
      lappend keyed [list $load [lindex [dict get $positions $load] $axis]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set cut_value [lindex $keyed [expr {$lower_count - 1}] 1]
    set next_value [lindex $keyed $lower_count 1]
    if {$cut_value < $next_value} {
      set lower {}
      foreach pair [lrange $keyed 0 [expr {$lower_count - 1}]] {
        lappend lower [lindex $pair 0]
      }
      lappend cuts [list [lsort $lower] [lsort [lrange_minus $loads $lower]]]
      continue
    }

    # Loads level with the cut may go to either side
    set below {}
    set level {}
    foreach pair $keyed {
      if {[lindex $pair 1] < $cut_value} {
        lappend below [lindex $pair 0]
      } elseif {[lindex $pair 1] == $cut_value} {
        lappend level [lindex $pair 0]
      }
    }
    if {[llength $level] > 8} {
      error "[llength $level] loads share the cut coordinate"
    }
    foreach chosen [choose $level [expr {$lower_count - [llength $below]}]] {
      set lower [lsort [concat $below $chosen]]
      lappend cuts [list $lower [lsort [lrange_minus $loads $lower]]]
    }
  }
  return [lsort -unique $cuts]
}

proc lrange_minus {items removed} {
  set kept {}
  foreach item $items {
    if {$item ni $removed} {
      lappend kept $item
    }
  }
  return $kept
}

proc choose {items count} {
  if {$count == 0} {
    return [list {}]
  }
  if {[llength $items] < $count} {
    return {}
  }
  set first [lindex $items 0]
  set rest [lrange $items 1 end]
  set result {}
  foreach tail [choose $rest [expr {$count - 1}]] {
    lappend result [concat [list $first] $tail]
  }
  return [concat $result [choose $rest $count]]
}

# The half and the quarter that hold the on-path load, under one reading
proc expected_groups {loads on_path positions} {
  set groups {}
  foreach cut [median_cuts $loads $positions] {
    foreach half $cut {
      if {$on_path ni $half} {
        continue
      }
      lappend groups $half
      if {[llength $half] >= 4} {
        foreach inner [median_cuts $half $positions] {
          foreach quarter $inner {
            if {$on_path in $quarter} {
              lappend groups $quarter
            }
          }
        }
      }
    }
  }
  return [lsort -unique $groups]
}

# Every way to cut LOADS into two or four groups for a buffer tree, each group
# of two loads or more
proc expected_trees {loads positions} {
  set trees {}
  foreach cut [median_cuts $loads $positions] {
    set halves {}
    foreach half $cut {
      lappend halves $half
    }
    if {[llength [lindex $halves 0]] >= 2 && [llength [lindex $halves 1]] >= 2} {
      lappend trees [lsort $halves]
    }
    foreach lower [median_cuts [lindex $halves 0] $positions] {
      foreach upper [median_cuts [lindex $halves 1] $positions] {
        set quarters [concat $lower $upper]
        set sizes {}
        foreach quarter $quarters {
          lappend sizes [llength $quarter]
        }
        if {[tcl::mathfunc::min {*}$sizes] >= 2} {
          lappend trees [lsort $quarters]
        }
      }
    }
  }
  return [lsort -unique $trees]
}

# The load pin of NET through which ENDPOINT is reached, found by walking back
# through the cells in front of the endpoint. Registers end the walk.
proc on_path_loads {net endpoint} {
  set found {}
  set pins [list $endpoint]
  set seen {}
  for {set level 0} {$level < 12 && [llength $pins] > 0} {incr level} {
    set next {}
    foreach pin $pins {
      if {$pin in $seen} {
        continue
      }
      lappend seen $pin
      if {[string first / $pin] < 0} {
        set bterm [[ord::get_db_block] findBTerm $pin]
        if {$bterm eq "NULL"} {
          error "no pin or port $pin"
        }
        set pin_net [$bterm getNet]
      } else {
        set pin_net [[find_iterm $pin] getNet]
      }
      if {$pin_net eq "NULL"} {
        continue
      }
      if {[$pin_net getName] eq [$net getName]} {
        lappend found $pin
        continue
      }
      set driver [net_driver $pin_net]
      if {$driver eq "" || [is_register [$driver getInst]]} {
        continue
      }
      foreach input [input_iterms [$driver getInst]] {
        lappend next [pin_name $input]
      }
    }
    set pins $next
  }
  return [lsort -unique $found]
}

# Edits applied to the database the way the specification describes them

proc place {inst loc orient} {
  $inst setOrient $orient
  $inst setLocation {*}$loc
  $inst setPlacementStatus PLACED
}

proc new_cell {master_name name loc orient} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  place $inst $loc $orient
  return $inst
}

proc move_loads {loads net} {
  foreach load $loads {
    set iterm [find_iterm $load]
    $iterm disconnect
    $iterm connect $net
  }
}

proc apply_edit {command arguments} {
  set block [ord::get_db_block]
  switch -- $command {
    eco::swap_vt {
      set inst [$block findInst [dict get $arguments -inst]]
      $inst swapMaster [[ord::get_db] findMaster [dict get $arguments -to]]
    }
    eco::resize {
      set inst [$block findInst [dict get $arguments -inst]]
      $inst swapMaster [[ord::get_db] findMaster [dict get $arguments -to]]
      place $inst [dict get $arguments -loc] [dict get $arguments -orient]
    }
    eco::move {
      set inst [$block findInst [dict get $arguments -inst]]
      $inst setLocation {*}[dict get $arguments -to]
    }
    eco::swap_pins {
      set inst [$block findInst [dict get $arguments -inst]]
      lassign [dict get $arguments -pins] first second
      set a [$inst findITerm $first]
      set b [$inst findITerm $second]
      set net_a [$a getNet]
      set net_b [$b getNet]
      $a disconnect
      $b disconnect
      $a connect $net_b
      $b connect $net_a
    }
    eco::insert_buffer - eco::insert_delay {
      set net [find_net [dict get $arguments -net]]
      set inst [new_cell [dict get $arguments -master] [dict get $arguments -inst] \
        [dict get $arguments -loc] [dict get $arguments -orient]]
      set new_net [odb::dbNet_create $block [dict get $arguments -new_net]]
      move_loads [dict get $arguments -loads] $new_net
      [lindex [input_iterms $inst] 0] connect $net
      [output_iterm $inst] connect $new_net
    }
    eco::clone {
      set original [$block findInst [dict get $arguments -inst]]
      set inst [new_cell [dict get $arguments -master] [dict get $arguments -new_inst] \
        [dict get $arguments -loc] [dict get $arguments -orient]]
      foreach input [input_iterms $original] {
        set net [$input getNet]
        if {$net ne "NULL"} {
          [$inst findITerm [[$input getMTerm] getName]] connect $net
        }
      }
      set new_net [odb::dbNet_create $block [dict get $arguments -new_net]]
      move_loads [dict get $arguments -loads] $new_net
      [output_iterm $inst] connect $new_net
    }
  }
}

# What the specification requires of a clone or buffer that moves loads, judged
# in the state just before it
proc judge_edit {command arguments} {
  set block [ord::get_db_block]
  if {$command eq "eco::clone"} {
    set driver [$block findInst [dict get $arguments -inst]]
    if {$driver eq "NULL"} {
      error "no instance [dict get $arguments -inst]"
    }
    set net [[output_iterm $driver] getNet]
  } else {
    set net [find_net [dict get $arguments -net]]
  }
  set reason [dict get $arguments -reason]
  set endpoint [dict get $reason object]
  set moved [lsort [dict get $arguments -loads]]
  set loads [net_loads $net]
  set result [dict create command $command net [$net getName] endpoint $endpoint \
    violation [dict get $reason violation] scene [dict get $reason scene] gain [dict get $reason gain] \
    loads $moved master [dict get $arguments -master] loc [dict get $arguments -loc]]
  if {[catch {on_path_loads $net $endpoint} on_path]} {
    dict set result on_path {}
    dict set result trace_error $on_path
    return $result
  }
  dict set result on_path $on_path
  if {[llength $on_path] != 1 || [llength $loads] < 4} {
    return $result
  }
  set positions {}
  foreach load $loads {
    dict set positions $load [load_position $load]
  }
  set expected {}
  set trees {}
  set centroids {}
  foreach reading $::readings {
    set reading_positions {}
    foreach load $loads {
      dict set reading_positions $load [dict get $positions $load $reading]
    }
    dict set expected $reading [expected_groups $loads [lindex $on_path 0] $reading_positions]
    dict set trees $reading [expected_trees $loads $reading_positions]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $moved {
      if {[dict exists $reading_positions $load]} {
        lassign [dict get $reading_positions $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    dict set centroids $reading [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
  }
  set master [[ord::get_db] findMaster [dict get $arguments -master]]
  dict set result expected $expected
  dict set result trees $trees
  dict set result centroids $centroids
  dict set result size [list [$master getWidth] [$master getHeight]]
  return $result
}

# Tasks

proc changes_in {path} {
  set ::changes {}
  set interp [interp create -safe]
  $interp eval {namespace eval eco {}}
  foreach command {eco::begin eco::round eco::route eco::end eco::swap_vt eco::resize eco::insert_buffer
      eco::insert_delay eco::clone eco::swap_pins eco::move eco::widen} {
    interp alias $interp $command {} record_change $command
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  try {
    $interp eval $text
  } finally {
    interp delete $interp
  }
  return $::changes
}

proc record_change {command args} {
  lappend ::changes [list $command $args]
}

read_db [dict get $args db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch -- $task {
  groups {
    # Walk the change list, judging each clone and buffer before applying it
    set changes [changes_in [dict get $args changes]]
    set judged {}
    set trees {}
    set index 0
    while {$index < [llength $changes]} {
      lassign [lindex $changes $index] command arguments
      if {$command ni {eco::clone eco::insert_buffer}} {
        apply_edit $command $arguments
        incr index
        continue
      }

      # Buffers in a row on one net for one reason are a buffer tree, and each is
      # judged in the state before the first
      set last $index
      while {$command eq "eco::insert_buffer" && $last + 1 < [llength $changes]} {
        lassign [lindex $changes [expr {$last + 1}]] next_command next_arguments
        if {$next_command ne "eco::insert_buffer"
            || [dict get $next_arguments -net] ne [dict get $arguments -net]
            || [dict get $next_arguments -reason] ne [dict get $arguments -reason]} {
          break
        }
        incr last
      }
      set group_items {}
      for {set position $index} {$position <= $last} {incr position} {
        lassign [lindex $changes $position] each_command each_arguments
        set item [judge_edit $each_command $each_arguments]
        dict set item index $position
        dict set item tree [expr {$last > $index}]
        lappend group_items $item
      }
      if {$last > $index} {
        set groups {}
        foreach item $group_items {
          lappend groups [dict get $item loads]
        }
        set first [lindex $group_items 0]
        lappend trees [dict create net [dict get $first net] endpoint [dict get $first endpoint] \
          violation [dict get $first violation] \
          first $index groups [lsort $groups] \
          expected [expr {[dict exists $first trees] ? [dict get $first trees] : {}}]]
      }
      lappend judged {*}$group_items
      for {set position $index} {$position <= $last} {incr position} {
        apply_edit {*}[lindex $changes $position]
      }
      set index [expr {$last + 1}]
    }
    set result [dict create dbu $dbu judged $judged trees $trees]
  }
  start {
    # Loads of a net with their positions, wire delays and the paths through them
    foreach lib [dict get $args liberty] {
      read_liberty $lib
    }
    read_spef [dict get $args spef]
    foreach sdc [dict get $args sdc] {
      read_sdc $sdc
    }

    # Time the design before asking for pin arrivals, which end the process
    # with a segmentation fault while the timing graph is not yet built
    report_wns
    set net [find_net [dict get $args net]]
    set driver [net_driver $net]
    set driver_arrival [get_property [get_pins [pin_name $driver]] arrival_max_rise]
    set driver_arrival [expr {max($driver_arrival, [get_property [get_pins [pin_name $driver]] arrival_max_fall])}]
    set loads {}
    foreach load [net_loads $net] {
      set pin [get_pins $load]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      dict set loads $load [dict create position [load_position $load] \
        wire_ps [format %.3f [expr {$arrival - $driver_arrival}]]]
    }
    set endpoints {}
    foreach pin [sta::endpoints] {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || abs($slack) > 1e20 || $slack >= 0} {
        continue
      }
      set path_pins {}
      foreach path_end [find_timing_paths -to [get_full_name $pin] -path_delay max -group_path_count 1] {
        foreach point [get_property $path_end points] {
          lappend path_pins [get_full_name [get_property $point pin]]
        }
      }
      dict set endpoints [get_full_name $pin] [dict create slack [format %.3f $slack] pins $path_pins]
    }
    set result [dict create dbu $dbu driver [pin_name $driver] \
      driver_master [[[$driver getInst] getMaster] getName] loads $loads endpoints $endpoints]
  }
  default {
    error "unknown task $task"
  }
}

set channel [open [dict get $args out] w]
puts $channel $result
close $channel
puts "group: $task done"
