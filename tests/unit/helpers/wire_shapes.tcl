# Wire shapes of every net

source [file join [file dirname [info script]] shapes.tcl]

set args $::env(HELPER_ARGS)
read_db [dict get $args db]
set block [ord::get_db_block]

# Record each net's kind, flags and shape digest
set nets {}
foreach net [$block getNets] {
  set pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_SPACER"} {
      incr pins
    }
  }
  incr pins [llength [$net getBTerms]]
  set wire [$net getWire]
  set digest ""
  set count 0
  if {$wire ne "NULL"} {
    set shapes [wire_shape_list $wire]
    set digest [wire_shape_digest $shapes]
    set count [llength $shapes]
  }
  dict set nets [$net getName] [dict create kind [net_kind $net] dont_touch [$net isDoNotTouch] \
    special [$net isSpecial] swires [llength [$net getSWires]] pins $pins \
    routed [expr {$wire ne "NULL"}] digest $digest shapes $count]
}

set channel [open [dict get $args out] w]
puts $channel [list nets $nets]
close $channel
puts "wire_shapes: [dict size $nets] nets"
