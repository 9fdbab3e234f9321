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

# Collect every M2 shape, keeping apart those of the rerouted nets
set obstacles {}
set freed {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shape_list $wire] {
      lassign $shape name x0 y0 x1 y1 layers
      if {$name eq "patch" || "M2" in $layers} {
        if {[$net getName] in $rerouted} {
          lappend freed [list $x0 $y0 $x1 $y1]
        } else {
          lappend obstacles [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set on_layer [expr {"M2" in [via_layers $via]}]
      } else {
        set on_layer [expr {[$box getTechLayer] eq $layer}]
      }
      if {$on_layer} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Add the M2 pins and obstructions of the placed cells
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
    if {[$box getTechLayer] eq $layer} {
      lappend obstacles [place_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        $x $y [$inst getOrient] [$master getWidth] [$master getHeight]]
    }
  }
}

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

# Pick the held net: a plain routed signal net that the round leaves alone
set held ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [net_kind $net] ne "signal"
      || [$net getWire] eq "NULL" || [$net getName] in $rerouted
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set held $net
  break
}
if {$held eq ""} {
  error "block_access: no routed signal net outside the round"
}

# Lay a stripe on every free M2 track over each new cell, and keep them where
# some pin of the cell is then covered on every track by held shapes alone. A gap narrower than a
# via landing with its spacing on both sides counts as covered.
set tracks [[$block findTrackGrid $layer] getGridY]
set half [expr {$width / 2}]
set end_gap [expr {3 * $spacing}]
set landing [expr {2 * $width}]
set stripes {}
set cells {}
foreach cell [dict get $args cells] {
  lassign $cell name master_name x y orient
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
    foreach piece [free_pieces $low $high $taken [expr {4 * $width}]] {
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
        if {![covered $px0 $px1 $held_here]} {
          incr open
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
  }
  lappend cells [dict create inst $name stripes [llength $added] blocked $blocked]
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
$encoder end

write_db [dict get $args to]
set channel [open [dict get $args out] w]
puts $channel [list net [$held getName] stripes [llength $stripes] cells $cells]
close $channel
puts "block_access: [llength $stripes] stripes on [$held getName]"
