# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $srams]
if {[llength $srams] == 0} {
  error "fft: no SRAM found to place"
}

# Leave a channel on the left of every SRAM, where its pins are, for the
# wires and the hold buffers that its inputs need.
set channel [expr {round($::env(FFT_SRAM_CHANNEL) * $dbu)}]
set master [[lindex $srams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pitch [expr {$width + $channel}]

# Choose one row along the bottom edge or one each along the bottom and top
set core_height [expr {[$core yMax] - [$core yMin]}]
set rows [expr {$core_height >= 2 * $height + 2 * $channel ? 2 : 1}]
set per_row [expr {([llength $srams] + $rows - 1) / $rows}]
set row_width [expr {$per_row * $pitch}]
if {$row_width > [$core dx]} {
  error "fft: $per_row SRAMs and their channels need [expr {$row_width / $dbu}] um, the core is [expr {[$core dx] / $dbu}] um wide"
}

# Put the SRAM's pins on the router's tracks, because the router cannot
# always reach a pin that lies off them (DRT-0255). The pins are on M4 at
# the left edge, so an origin is chosen where the first pin's centre meets
# an M4 track and an M5 track. Returns the nearest such origin at or below
# VALUE, or at or above it when UP is set.
proc fft_track_origin {block layer_name direction value pin_centre {up 0}} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set steps [expr {($value + $pin_centre - $origin) / double($step)}]
  set steps [expr {int($up ? ceil($steps) : floor($steps))}]
  return [expr {$origin + $steps * $step - $pin_centre}]
}

set pin_x 0
set pin_y 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  break
}

# Place each row centred, the top one mirrored so its pins stay on the left
set left [expr {[$core xMin] + ([$core dx] - $row_width) / 2 + $channel}]
set index 0
foreach inst $srams {
  set row [expr {$index / $per_row}]
  set column [expr {$index % $per_row}]
  set x [fft_track_origin $block M5 x [expr {$left + $column * $pitch}] $pin_x]
  if {$row == 0} {
    set y [fft_track_origin $block M4 y [$core yMin] $pin_y 1]
    set orient R0
  } else {
    set y [fft_track_origin $block M4 y [expr {[$core yMax] - $height}] [expr {$height - $pin_y}]]
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "fft: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient"
  incr index
}
