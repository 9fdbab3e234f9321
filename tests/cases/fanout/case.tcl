# Wide fanout case floorplan

set top fanout
set die_area {0 0 104 16}
set core_area {1.08 1.08 102.92 14.92}
set place_density 0.7
set route_threads 2

# Fix the bit pins in pairs along the top edge, so that the loads of sel_net
# form one row across the die
proc case_pins {} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set x [expr {4.0 + 3.1 * $bit}]
    place_pin -pin_name "d_in\[$bit\]" -layer M5 -location [list $x 16] -pin_size {0.024 0.084} \
      -force_to_die_boundary
    place_pin -pin_name "q_out\[$bit\]" -layer M5 -location [list [expr {$x + 1.2}] 16] \
      -pin_size {0.024 0.084} -force_to_die_boundary
  }
  set_io_pin_constraint -region left:* -pin_names {clk_core mode_half sel_in}
}
