# Held wire over new pins

source [file join [file dirname [info script]] shapes.tcl]

set args $::env(HELPER_ARGS)
read_db [dict get $args db]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M2]
set width [$layer getWidth]
set spacing [$layer getSpacing]
set rerouted [dict get $args rerouted]
set margin [dict get $args margin]
set kind [expr {[dict exists $args kind] ? [dict get $args kind] : "signal"}]
set fence [expr {[dict exists $args fence] ? [dict get $args fence] : {}}]
set most [expr {[dict exists $args most] ? [dict get $args most] : 0}]

proc place_box {box x y orient cell_width cell_height} {
  lassign $box x0 y0 x1 y1
  switch -- $orient {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $cell_height - $y1}] [expr {$x + $x1}] [expr {$y + $cell_height - $y0}]] }
    MY { return [list [expr {$x + $cell_width - $x1}] [expr {$y + $y0}] [expr {$x + $cell_width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $cell_width - $x1}] [expr {$y + $cell_height - $y1}] \
      [expr {$x + $cell_width - $x0}] [expr {$y + $cell_height - $y0}]] }
  }
  error "block_access: orientation $orient is not handled"
}

# Collect the shapes of one layer, keeping apart those of the rerouted nets
proc layer_shapes {block target rerouted} {
  set obstacles {}
  set freed {}
  set name [$target getName]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      # Take M2 as the stripes always have, with whole via boxes
      set boxes {}
      if {$name eq "M2"} {
        foreach shape [wire_shape_list $wire] {
          lassign $shape shape_name x0 y0 x1 y1 layers
          if {$shape_name eq "patch" || $name in $layers} {
            lappend boxes [list $x0 $y0 $x1 $y1]
          }
        }
      } else {
        foreach piece [wire_pieces $wire] {
          if {[lindex $piece 0] eq $name} {
            lappend boxes [lrange $piece 1 4]
          }
        }
      }
      if {[$net getName] in $rerouted} {
        lappend freed {*}$boxes
      } else {
        lappend obstacles {*}$boxes
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set on_layer [expr {$name in [via_layers $via]}]
        } else {
          set on_layer [expr {[$box getTechLayer] eq $target}]
        }
        if {$on_layer} {
          lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Add the pins and obstructions of the placed cells
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $target} {
        lappend obstacles [place_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          $x $y [$inst getOrient] [$master getWidth] [$master getHeight]]
      }
    }
  }
  return [list $obstacles $freed]
}

lassign [layer_shapes $block $layer $rerouted] obstacles freed

# Subtract intervals from a span, keeping pieces of at least the given length
proc free_pieces {low high taken shortest} {
  set pieces {}
  set reach $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval start end
    if {$start - $reach >= $shortest} {
      lappend pieces [list $reach $start]
    }
    set reach [expr {max($reach, $end)}]
  }
  if {$high - $reach >= $shortest} {
    lappend pieces [list $reach $high]
  }
  return $pieces
}

proc covered {low high intervals} {
  set reach $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$start > $reach} {
      return 0
    }
    set reach [expr {max($reach, $end)}]
  }
  return [expr {$reach >= $high}]
}

# Pick the held net: a plain routed net of the wanted kind that the round leaves alone
set held ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [net_kind $net] ne $kind
      || [$net getWire] eq "NULL" || [$net getName] in $rerouted
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set held $net
  break
}
if {$held eq ""} {
  error "block_access: no routed $kind net outside the round"
}

# Split the fence into the M2 access boxes of each cell
set fence_boxes {}
foreach box $fence {
  lassign $box on x0 y0 x1 y1 inst
  if {$on eq "M2"} {
    dict lappend fence_boxes $inst [list $x0 $y0 $x1 $y1]
  }
}

# Keep a stripe within its span, and cut it where it meets a fence box, so
# that it ends on the box edge
proc fence_cut {pieces low high track half boxes shortest} {
  set pieces [lmap piece $pieces {
    lassign $piece x0 x1
    set x0 [expr {max($x0, $low)}]
    set x1 [expr {min($x1, $high)}]
    expr {$x1 - $x0 >= $shortest ? [list $x0 $x1] : [continue]}
  }]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 >= $track + $half || $by1 <= $track - $half} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$bx0 >= $x1 || $bx1 <= $x0} {
        lappend cut $piece
        continue
      }
      if {$bx0 - $x0 >= $shortest} {
        lappend cut [list $x0 $bx0]
      }
      if {$x1 - $bx1 >= $shortest} {
        lappend cut [list $bx1 $x1]
      }
    }
    set pieces $cut
  }
  return $pieces
}

# Widen a span by every fence box on the track that it meets or nearly meets
proc fence_span {x0 x1 track half boxes shortest} {
  set grown 1
  while {$grown} {
    set grown 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 >= $track + $half || $by1 <= $track - $half} {
        continue
      }
      if {$bx0 < $x1 + $shortest && $bx1 > $x0 - $shortest && ($bx0 < $x0 || $bx1 > $x1)} {
        set x0 [expr {min($x0, $bx0)}]
        set x1 [expr {max($x1, $bx1)}]
        set grown 1
      }
    }
  }
  return [list $x0 $x1]
}

# Lay a stripe on every free M2 track over each new cell, and keep them where
# some pin of the cell is then covered on every track by held shapes alone. A gap narrower than a
# via landing with its spacing on both sides counts as covered.
set tracks [[$block findTrackGrid $layer] getGridY]
set half [expr {$width / 2}]
set end_gap [expr {3 * $spacing}]
set landing [expr {2 * $width}]
set all_fence [concat {*}[dict values $fence_boxes]]
set stripes {}
set cells {}
set closed 0
foreach cell [dict get $args cells] {
  lassign $cell name master_name x y orient
  if {$most > 0 && $closed >= $most} {
    break
  }
  set master [[ord::get_db] findMaster $master_name]
  set cell_width [$master getWidth]
  set cell_height [$master getHeight]
  set low [expr {$x - $margin}]
  set high [expr {$x + $cell_width + $margin}]
  set added {}
  foreach track $tracks {
    if {$track <= $y || $track >= $y + $cell_height} {
      continue
    }
    set taken {}
    foreach box [concat $obstacles $freed $stripes] {
      lassign $box x0 y0 x1 y1
      if {$y0 < $track + $half + $spacing && $y1 > $track - $half - $spacing} {
        lappend taken [list [expr {$x0 - $end_gap}] [expr {$x1 + $end_gap}]]
      }
    }
    set pieces [free_pieces $low $high $taken [expr {4 * $width}]]
    if {[llength $all_fence] > 0} {
      set pieces [fence_cut $pieces $low $high $track $half $all_fence [expr {4 * $width}]]
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      lappend added [list $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]]
    }
  }
  set before $stripes
  lappend stripes {*}$added

  set blocked {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          lappend pin_boxes [place_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            $x $y $orient $cell_width $cell_height]
        }
      }
    }
    set open 0
    foreach pin_box $pin_boxes {
      lassign $pin_box px0 py0 px1 py1
      foreach track $tracks {
        if {$track + $half <= $py0 || $track - $half >= $py1} {
          continue
        }
        set held_here {}
        foreach box [concat $obstacles $stripes] {
          lassign $box x0 y0 x1 y1
          if {$y0 <= $track - $half && $y1 >= $track + $half} {
            lappend held_here [list [expr {$x0 - $landing}] [expr {$x1 + $landing}]]
          }
        }
        if {[llength $all_fence] == 0} {
          if {![covered $px0 $px1 $held_here]} {
            incr open
          }
          continue
        }

        # With a fence the stripes stop at the access boxes, so only the
        # edges of the fenced span around the pin are checked
        lassign [fence_span $px0 $px1 $track $half $all_fence [expr {4 * $width}]] fx0 fx1
        foreach {low_end high_end} [list [expr {$fx0 - $landing}] $fx0 $fx1 [expr {$fx1 + $landing}]] {
          set near [lmap box $held_here {
            expr {[lindex $box 1] > $low_end && [lindex $box 0] < $high_end ? $box : [continue]}
          }]
          if {![covered $low_end $high_end $near]} {
            incr open
          }
        }
      }
    }
    if {[llength $pin_boxes] > 0 && $open == 0} {
      lappend blocked [$mterm getName]
    }
  }
  # Keep the stripes only where they close a pin
  if {[llength $blocked] == 0} {
    set stripes $before
    set added {}
  } else {
    incr closed
  }
  lappend cells [dict create inst $name stripes [llength $added] blocked $blocked \
    region [list $low $y $high [expr {$y + $cell_height}]]]
}

# Cap the M2 access boxes around each fenced cell with M3 stripes, so that
# a route inside a box cannot climb out of it either. The boxes of
# neighbouring edited cells are capped too, because the stripes stop at them.
set caps {}
if {[llength $all_fence] > 0} {
  set upper [$tech findLayer M3]
  set upper_half [expr {[$upper getWidth] / 2}]
  set upper_spacing [$upper getSpacing]
  set upper_tracks [[$block findTrackGrid $upper] getGridX]
  lassign [layer_shapes $block $upper $rerouted] upper_obstacles upper_freed
  set reach [expr {2 * [$upper getPitch]}]
  set shortest [expr {4 * [$upper getWidth]}]
  set capped {}
  foreach cell $cells {
    if {[llength [dict get $cell blocked]] == 0} {
      continue
    }
    lassign [dict get $cell region] rx0 ry0 rx1 ry1
    foreach box $all_fence {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $rx1 && $bx1 > $rx0 && $by0 < $ry1 && $by1 > $ry0 && $box ni $capped} {
        lappend capped $box
      }
    }
  }

  # Merge the boxes on each track, so that no gap opens between two caps
  foreach track $upper_tracks {
    set spans {}
    foreach box $capped {
      lassign $box bx0 by0 bx1 by1
      if {$track + $upper_half + $upper_spacing > $bx0 && $track - $upper_half - $upper_spacing < $bx1} {
        lappend spans [list [expr {$by0 - $reach}] [expr {$by1 + $reach}]]
      }
    }
    if {[llength $spans] == 0} {
      continue
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {[llength $merged] > 0 && $y0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($y1, [lindex $merged end 1])}]
      } else {
        lappend merged $span
      }
    }
    set taken {}
    foreach other [concat $upper_obstacles $upper_freed] {
      lassign $other x0 y0 x1 y1
      if {$x0 < $track + $upper_half + $upper_spacing && $x1 > $track - $upper_half - $upper_spacing} {
        lappend taken [list [expr {$y0 - 3 * $upper_spacing}] [expr {$y1 + 3 * $upper_spacing}]]
      }
    }
    foreach span $merged {
      lassign $span low_end high_end
      foreach piece [free_pieces $low_end $high_end $taken $shortest] {
        lassign $piece y0 y1
        set y1 [expr {min($y1, $high_end)}]
        if {$y1 - $y0 >= $shortest} {
          lappend caps [list [expr {$track - $upper_half}] $y0 [expr {$track + $upper_half}] $y1]
        }
      }
    }
  }
}

# Lay one short M2 piece of a second held net inside the fenced access of
# the first fenced cell. The release frees that net but not the fence.
set decoy ""
set decoy_piece {}
if {[llength $all_fence] > 0 && [dict exists $args decoy] && [dict get $args decoy]} {
  foreach net [$block getNets] {
    if {$net eq $held || [$net isSpecial] || [$net isDoNotTouch] || [net_kind $net] ne "signal"
        || [$net getWire] eq "NULL" || [$net getName] in $rerouted
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set decoy $net
    break
  }
  set shortest [expr {4 * $width}]
  foreach cell $cells {
    set name [dict get $cell inst]
    if {[llength [dict get $cell blocked]] == 0 || $decoy_piece ne {}} {
      continue
    }
    foreach box [dict get $fence_boxes $name] {
      lassign $box bx0 by0 bx1 by1
      foreach track $tracks {
        if {$by0 > $track - $half || $by1 < $track + $half || $decoy_piece ne {}} {
          continue
        }
        lassign [fence_span $bx0 $bx1 $track $half $all_fence $shortest] fx0 fx1
        set taken {}
        foreach other [concat $obstacles $freed $stripes] {
          lassign $other x0 y0 x1 y1
          if {$y0 < $track + $half + $spacing && $y1 > $track - $half - $spacing} {
            lappend taken [list [expr {$x0 - $end_gap}] [expr {$x1 + $end_gap}]]
          }
        }
        foreach piece [free_pieces [expr {$fx0 + $end_gap}] [expr {$fx1 - $end_gap}] $taken $shortest] {
          lassign $piece x0 x1
          set x0 [expr {max($x0, $bx0 - $shortest / 2)}]
          set x1 [expr {min($x1, $x0 + $shortest, $fx1 - $end_gap)}]
          if {$x1 - $x0 >= $shortest && $x0 < $bx1 && $x1 > $bx0} {
            set decoy_piece [list $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]]
            break
          }
        }
      }
    }
  }
  if {$decoy eq "" || $decoy_piece eq {}} {
    error "block_access: no room for a second held net inside the fenced pin access"
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$decoy getWire]
  lassign $decoy_piece x0 y0 x1 y1
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
  $encoder addPoint [expr {$x1 - $half}] [expr {$y0 + $half}]
  $encoder end
  set decoy [$decoy getName]
}

# Append the stripes to the held net's wire
set encoder [odb::dbWireEncoder]
$encoder append [$held getWire]
foreach stripe $stripes {
  lassign $stripe x0 y0 x1 y1
  set track [expr {$y0 + $half}]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$x0 + $half}] $track
  $encoder addPoint [expr {$x1 - $half}] $track
}
foreach cap $caps {
  lassign $cap x0 y0 x1 y1
  set track [expr {$x0 + $upper_half}]
  $encoder newPath $upper ROUTED
  $encoder addPoint $track [expr {$y0 + $upper_half}]
  $encoder addPoint $track [expr {$y1 - $upper_half}]
}
$encoder end

write_db [dict get $args to]
set channel [open [dict get $args out] w]
puts $channel [list net [$held getName] stripes [llength $stripes] caps [llength $caps] cells $cells \
  decoy $decoy decoy_piece $decoy_piece]
close $channel
puts "block_access: [llength $stripes] stripes and [llength $caps] caps on [$held getName]"
