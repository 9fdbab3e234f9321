# Case place and route

set platform $::env(PLATFORM_DIR)
set source_dir $::env(CASE_SOURCE)
set out_dir $::env(CASE_OUT)
source $source_dir/case.tcl

set start [clock seconds]
proc step {name} {
  puts "flow: $name at [expr {[clock seconds] - $::start}] s"
  flush stdout
}

# Read the kit and the netlist
step "read"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
foreach lib [glob $out_dir/../platform/lib/*RVT_SS* $out_dir/../platform/lib/fakeram7_256x32.lib] {
  read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design $top
read_sdc $source_dir/func.sdc

# Hold the dont-touch flags back until the end, because supply connection
# and clock tree synthesis skip or refuse dont-touch objects
set keep_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend keep_insts $inst
    $inst setDoNotTouch 0
  }
}
set keep_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend keep_nets $net
    $net setDoNotTouch 0
  }
}

# Floorplan, pins, taps and supply grid
step "floorplan"
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
if {[info procs case_floorplan] ne ""} {
  case_floorplan
}
case_pins
place_pins -hor_layers M4 -ver_layers M5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
source $platform/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
pdngen

# Place without repair, so the violations stay
step "place"
source $platform/setRC.tcl
global_placement -density $place_density
detailed_placement
check_placement

# Clock tree
step "cts"
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -root_buf BUFx4_ASAP7_75t_R \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
set held {}
if {[info procs case_after_cts] ne ""} {
  set held [case_after_cts]
}
detailed_placement
check_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Route
step "route"
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route
set_thread_count $route_threads
detailed_route -output_drc $out_dir/log/route_drc.rpt -verbose 1

# Fill every free site
step "fill"
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
check_placement

step "write"
foreach inst $keep_insts {
  $inst setDoNotTouch 1
}
foreach net $keep_nets {
  $net setDoNotTouch 1
}
write_db $out_dir/$top.odb

# Leave the physical-only cells out of the netlist, as the stock flow does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$top.v
