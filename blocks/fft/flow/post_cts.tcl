# Clock tree completion and timing repair

source [file join [file dirname [info script]] tree_leaves.tcl]

# Hang each SRAM clock pin on the nearest leaf of its own clock's tree
set block [ord::get_db_block]
foreach {name net_name} $::fft_sram_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found sram_x sram_y
  if {!$found} {
    lassign [$inst getLocation] sram_x sram_y
  }
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "fft: clock net $net_name of $name is gone after the tree"
  }
  set best ""
  foreach leaf [fft_tree_leaves $root] {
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
    error "fft: no leaf of $net_name's tree found for $name"
  }
  [$inst findITerm clk] connect $best
  puts "fft: $name/clk on [$best getName], [expr {$best_distance / double([$block getDbUnitsPerMicron])}] um from its driver"
}
estimate_parasitics -placement

# Read the constraints again now that the tree is built
set ::clock_tree_built 1
read_sdc $::env(FFT_SDC)
source [file join [file dirname [info script]] free_dont_touch.tcl]

# Repair setup and hold
repair_timing_helper

# Legalize the repair
detailed_placement
check_placement -verbose
