# Database variants for bad input

set args $::env(HELPER_ARGS)
read_db [dict get $args db]
set block [ord::get_db_block]
set operation [dict get $args operation]
set result {}

switch -- [lindex $operation 0] {
  unroute {
    # Destroy the wires of one signal net
    set net [$block findNet [lindex $operation 1]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "break_db: no routed net [lindex $operation 1]"
    }
    odb::dbWire_destroy [$net getWire]
    set result [list unrouted [$net getName]]
  }
  move {
    # Shift one instance by a number of sites
    lassign $operation - name sites
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "break_db: no instance $name"
    }
    set site [[lindex [$block getRows] 0] getSite]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * [$site getWidth]}] $y
    set result [list moved $name]
  }
  swap {
    # Give one instance another master
    lassign $operation - name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "break_db: no instance $name or master $master_name"
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $dont_touch
    set result [list swapped $name $master_name]
  }
  insert {
    # Put a new cell in front of one load pin, at a given place in DBU
    lassign $operation - master_name load name x y
    set master [[ord::get_db] findMaster $master_name]
    set slash [string first / $load]
    set iterm [[$block findInst [string range $load 0 [expr {$slash - 1}]]] findITerm \
      [string range $load [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $new_net
    foreach pin [$master getMTerms] {
      switch -- [$pin getName] {
        A { [$inst findITerm A] connect $net }
        Y { [$inst findITerm Y] connect $new_net }
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set result [list inserted $name]
  }
  default {
    error "break_db: unknown operation $operation"
  }
}

write_db [dict get $args to]
set channel [open [dict get $args out] w]
puts $channel $result
close $channel
puts "break_db: $result"
