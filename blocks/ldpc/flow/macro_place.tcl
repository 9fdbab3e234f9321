# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Sort the SRAMs into four columns, in two back-to-back pairs. Each column
# faces its pins to the rows beside it: the input buffer to the left
# region, both APP banks to the middle one, and the sign and magnitude
# memories to the right one.
set columns {
  {left  {input_buffer.part*}}
  {right {decoder.app_bank?0?.*}}
  {left  {decoder.app_bank?1?.*}}
  {right {decoder.sign_bank* decoder.magnitude_part*}}
}
# Return the index of the column whose patterns match NAME, or -1
proc ldpc_column {columns name} {
  set index 0
  foreach entry $columns {
    foreach pattern [lindex $entry 1] {
      if {[string match $pattern $name]} {
        return $index
      }
    }
    incr index
  }
  return -1
}

set members [lrepeat [llength $columns] {}]
set master ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [$inst getMaster]
  # The database escapes the brackets of the RTL's generate names
  set name [string map {\\ ""} [$inst getName]]
  set column [ldpc_column $columns $name]
  if {$column < 0} {
    error "ldpc: SRAM $name belongs to no column"
  }
  lset members $column [linsert [lindex $members $column] end [list $name $inst]]
}
if {$master eq ""} {
  error "ldpc: no SRAM found to place"
}
set width [$master getWidth]
set height [$master getHeight]

# Find the centre of the first signal pin, in the unmirrored macro
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}

# Return the lowest value at or above VALUE at which a pin OFFSET into the
# macro lies on a track of LAYER. The router cannot always reach an SRAM pin
# that lies off the tracks (DRT-0255).
proc ldpc_on_track {block layer axis value offset} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set steps [expr {int(ceil(($value + $offset - $origin) / double($step)))}]
  return [expr {$origin + $steps * $step - $offset}]
}

# Stack the macros a whole number of M4 tracks apart, so every pin of
# every macro lies on a track
set tallest 0
foreach names $members {
  set tallest [expr {max($tallest, [llength $names])}]
}
set pitch [ldpc_on_track $block M4 y $height 0]
set pitch [expr {$pitch - [ldpc_on_track $block M4 y 0 0]}]
if {$tallest * $pitch > [$core dy]} {
  error "ldpc: a column of $tallest SRAMs needs [expr {$tallest * $pitch / double($dbu)}] um, the core is [expr {[$core dy] / double($dbu)}] um tall"
}

# Share the width left by the two pairs and their halos equally between
# the three regions of rows
set pair_width [expr {2 * $width}]
set region [expr {([$core dx] - 2 * $pair_width - 4 * $halo) / 3}]
if {$region <= 0} {
  error "ldpc: the core is [expr {[$core dx] / double($dbu)}] um wide, too narrow for two SRAM pairs"
}
set pair_left [list [expr {[$core xMin] + $region + $halo}] \
                    [expr {[$core xMin] + 2 * $region + 3 * $halo + $pair_width}]]

# Place each column centred in height, the right-facing ones mirrored
set index 0
foreach entry $columns names $members {
  set facing [lindex $entry 0]
  if {$index % 2} {
    set x [expr {$x + $width}]
  } else {
    set x [lindex $pair_left [expr {$index / 2}]]
  }
  if {$facing eq "left"} {
    set orient R0
    set x [ldpc_on_track $block M5 x $x $pin_x]
  } else {
    set orient MY
    set x [ldpc_on_track $block M5 x $x [expr {$width - $pin_x}]]
  }
  set bottom [expr {[$core yMin] + ([$core dy] - [llength $names] * $pitch) / 2}]
  set y [ldpc_on_track $block M4 y $bottom $pin_y]
  foreach member [lsort -dictionary -index 0 $names] {
    lassign $member name inst
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "ldpc: $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient"
    set y [expr {$y + $pitch}]
  }
  incr index
}
