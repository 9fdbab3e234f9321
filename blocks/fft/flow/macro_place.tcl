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

# Place each row centred, the top one mirrored so its pins stay on the left
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set left [expr {[$core xMin] + ([$core dx] - $row_width) / 2 + $channel}]
set index 0
foreach inst $srams {
  set row [expr {$index / $per_row}]
  set column [expr {$index % $per_row}]
  set x [expr {$left + $column * $pitch}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  if {$row == 0} {
    set y [$core yMin]
    set orient R0
  } else {
    set y [expr {[$core yMax] - $height}]
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "fft: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient"
  incr index
}
