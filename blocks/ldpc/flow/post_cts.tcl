# SRAM clocks on the register tree

# The SRAMs of a column stand 11.2 um apart, and the nearest leaf of the
# tree is often the same for two of them. Two SRAM clock pins of 25 fF on
# one leaf broke the clock slew limit, so each SRAM here takes the nearest
# leaf that holds no other SRAM. The fft's hook then reads the SDC again and
# repairs, with no SRAM left for it to connect.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The fft's tree walk
source [file join [file dirname [file normalize [info script]]] .. .. fft flow tree_leaves.tcl]

# Hang each SRAM clock pin on the nearest free leaf of its clock's tree
set taken {}
foreach {name net_name} $::fft_sram_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found sram_x sram_y
  if {!$found} {
    lassign [$inst getLocation] sram_x sram_y
  }
  if {![info exists leaves($net_name)]} {
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      error "ldpc: clock net $net_name of $name is gone after the tree"
    }
    set leaves($net_name) [fft_tree_leaves $root]
  }
  set best ""
  foreach leaf $leaves($net_name) {
    if {[$leaf getName] in $taken} {
      continue
    }
    foreach pin [$leaf getITerms] {
      if {[$pin isOutputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "ldpc: no free leaf of $net_name's tree is left for $name"
  }
  [$inst findITerm clk] connect $best
  lappend taken [$best getName]
  puts "ldpc: $name/clk on [$best getName], [expr {$best_distance / double($dbu)}] um from its driver"
}

# Read the SDC again and repair with the fft's hook
set ::fft_sram_clocks {}
source [file join [file dirname [file normalize [info script]]] .. .. fft flow post_cts.tcl]
