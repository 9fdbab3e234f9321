# Basic case floorplan

set top basic
set die_area {0 0 30 15}
set core_area {1.08 1.08 28.92 13.92}
set place_density 0.7
set route_threads 1

# Split the long net's loads between the two sides
proc case_pins {} {
  set_io_pin_constraint -region left:* -pin_names {clk_core mode_half a_in* b_in* h_in* far_in keep_in}
  set_io_pin_constraint -region left:* -pin_names {w_in[0] w_in[1] w_in[2] w_in[3] f_out[0] f_out[1] f_out[2] f_out[3]}
  set_io_pin_constraint -region right:* -pin_names {w_in[4] w_in[5] w_in[6] w_in[7] f_out[4] f_out[5] f_out[6] f_out[7]}
  set_io_pin_constraint -region right:* -pin_names {p_out* h_out* keep_out}
}

# Pack the long net's driver between two registers, so an upsize cannot grow
# in place without moving a register
proc case_after_cts {} {
  set block [ord::get_db_block]
  set source [$block findInst u_far_src]
  set driver [$block findInst u_far_drv]
  set neighbour [$block findInst u_keep_src]
  set box [$source getBBox]
  $driver setOrient [$source getOrient]
  $driver setLocation [$box xMax] [$box yMin]
  set box [$driver getBBox]
  $neighbour setOrient [$source getOrient]
  $neighbour setLocation [$box xMax] [$box yMin]
  foreach inst [list $source $driver $neighbour] {
    $inst setPlacementStatus FIRM
  }
  return [list $source $driver $neighbour]
}
