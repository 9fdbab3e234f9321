# SRAM pin edge case floorplan

set top sram
set die_area {0 0 26 46}
set core_area {1.08 1.08 24.92 44.92}
set place_density 0.7
set route_threads 2

# Fix the SRAM at the right with its pins facing a blocked channel
proc case_floorplan {} {
  place_inst -name u_ram -origin {16.2 2.16} -orientation R0 -status FIRM
  create_blockage -region {8.0 1.08 14.0 44.92}
}

proc case_pins {} {
  set_io_pin_constraint -region left:* -pin_names {clk_core mode_half we ce addr* wdata* rdata*}
}
