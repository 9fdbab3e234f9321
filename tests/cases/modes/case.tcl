# Mode conflict case floorplan

set top modes
set die_area {0 0 20 12}
set core_area {1.08 1.08 18.92 10.92}
set place_density 0.7
set route_threads 1

proc case_pins {} {
  set_io_pin_constraint -region left:* -pin_names {clk_core mode_half mode_in* slow_in fast_in*}
  set_io_pin_constraint -region right:* -pin_names {mode_out fan_out*}
}
