# Held wires in the pin access of edited cells

source [file join [file dirname [info script]] shapes.tcl]

set args $::env(HELPER_ARGS)
read_db [dict get $args cells_db]
set block [ord::get_db_block]

# Grow each signal pin shape by the pitch of the routing layer above its own
set access {}
set grow {}
set missing {}
foreach name [dict get $args cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set cut [$layer getUpperLayer]
      set above [$cut getUpperLayer]
      set pitch [$above getPitch]
      dict set grow [$layer getName] $pitch
      foreach on [list $layer $cut $above] {
        lappend access [list [$on getName] [expr {[$rect xMin] - $pitch}] [expr {[$rect yMin] - $pitch}] \
          [expr {[$rect xMax] + $pitch}] [expr {[$rect yMax] + $pitch}] $name [[$iterm getMTerm] getName]]
      }
    }
  }
}

# Read the held wires from the other database
set wires_db [odb::dbDatabase_create]
odb::read_db $wires_db [dict get $args wires_db]
set wires_block [[$wires_db getChip] getBlock]

# Note the flags of every net and the first piece that overlaps an access box
set nets {}
foreach net [$wires_block getNets] {
  set pins_dont_touch [expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      set pins_dont_touch 0
      break
    }
  }
  set crossing {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach piece [wire_pieces $wire] {
      lassign $piece layer x0 y0 x1 y1
      foreach box $access {
        lassign $box on u0 v0 u1 v1
        if {$on eq $layer && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
          set crossing [list $piece $box]
          break
        }
      }
      if {$crossing ne {}} {
        break
      }
    }
  }
  dict set nets [$net getName] [dict create kind [net_kind $net] dont_touch [$net isDoNotTouch] \
    pins_dont_touch $pins_dont_touch special [$net isSpecial] routed [expr {$wire ne "NULL"}] \
    crossing $crossing]
}

set channel [open [dict get $args out] w]
puts $channel [list grow $grow access $access missing $missing nets $nets]
close $channel
puts "release_access: [llength $access] access boxes of [llength [dict get $args cells]] cells"
