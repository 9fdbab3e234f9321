# fft constraints shared by the modes

set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Periods by sample width (ps)
set width [llength [get_ports {in_re[*]}]]
set periods {
  16 {sample 500 core 1310 bus 540}
  17 {sample 500 core 1380 bus 540}
  8  {sample 470 core 780 bus 470}
}
if {![dict exists $periods $width]} {
  error "fft: no clock periods for $width-bit samples"
}
set sample_period [dict get $periods $width sample]
set core_period [dict get $periods $width core]
set bus_period [dict get $periods $width bus]

# Sample clock
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]

# Register-bus clock
create_clock -name clk_bus -period $bus_period [get_ports clk_bus]

# Core clock and its divide-by-two at the gate after the divider
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_generated_clock -name clk_core_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins clk_div_gate/Y]

# Datapath clock select
if {$fft_mode eq "func"} {
  set_case_analysis 1 [get_pins clk_mux/A2] ;# mode func runs the datapath on the full-rate core clock
  set_case_analysis 0 [get_pins clk_mux/B2] ;# and blocks the divided one
} else {
  set_case_analysis 0 [get_pins clk_mux/A2] ;# mode half blocks the full-rate core clock
  set_case_analysis 1 [get_pins clk_mux/B2] ;# and runs the datapath on the divided one
}

# Datapath clock at the mux output. It is created once the tree is built,
# because the tree builder stops on a generated clock at a mux (CTS-0114).
if {$tree} {
  if {$fft_mode eq "func"} {
    create_generated_clock -name clk_core_mux -source [get_pins clk_mux/A1] -master_clock clk_core \
      -divide_by 1 [get_pins clk_mux/Y]
  } else {
    create_generated_clock -name clk_core_mux -source [get_pins clk_mux/B1] -master_clock clk_core_half \
      -divide_by 1 [get_pins clk_mux/Y]
  }
  set_propagated_clock [all_clocks]
}

# Clock uncertainty
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 20 $clock
  set_clock_uncertainty -hold 10 $clock
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Transition and fanout limits
# Clock nets are held to 90 ps at every corner, which at the slow corner
# matches the 60 ps that clock pins must meet at the typical one.
set data_transition [expr {0.2 * min($sample_period, $core_period, $bus_period)}]
set_max_transition $data_transition [current_design]
set_max_transition -clock_path 90 [all_clocks]
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view alone, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x*]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set sample_reference [at_mean_arrival clk_sample]
set sample_inputs [get_ports {in_valid in_re[*] in_im[*] out_ready}]
set sample_outputs [get_ports {in_ready out_valid out_re[*] out_im[*] out_last}]
set_input_delay {*}$sample_reference -max [expr {0.4 * $sample_period}] $sample_inputs
set_input_delay {*}$sample_reference -min [expr {0.1 * $sample_period}] $sample_inputs
set_output_delay {*}$sample_reference -max [expr {0.4 * $sample_period}] $sample_outputs
set_output_delay {*}$sample_reference -min 0 $sample_outputs

set bus_reference [at_mean_arrival clk_bus]
set bus_inputs [get_ports {bus_valid bus_write bus_addr[*] bus_wdata[*]}]
set bus_outputs [get_ports {bus_ready bus_rdata[*]}]
set_input_delay {*}$bus_reference -max [expr {0.4 * $bus_period}] $bus_inputs
set_input_delay {*}$bus_reference -min [expr {0.1 * $bus_period}] $bus_inputs
set_output_delay {*}$bus_reference -max [expr {0.4 * $bus_period}] $bus_outputs
set_output_delay {*}$bus_reference -min 0 $bus_outputs

# Resets
# Every reset input is asynchronous and only clears reset synchronizers,
# so its delay is bounded by the shortest period and it has no hold check.
set reset_bound [expr {min($sample_period, $core_period, $bus_period)}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_sample_n rst_core_n rst_bus_n}]
set_false_path -hold -from [get_ports {rst_sample_n rst_core_n rst_bus_n}]

# Sample and datapath crossings
# The FIFOs pass Gray pointers through synchronizers and hold their words
# until the pointer has crossed. Each path is bounded by the shorter
# period and has no hold check.
set sample_bound [expr {min($sample_period, $core_period)}]
set_max_delay -ignore_clock_latency $sample_bound -from [get_clocks clk_sample] -to [get_clocks clk_core*]
set_max_delay -ignore_clock_latency $sample_bound -from [get_clocks clk_core*] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core*]
set_false_path -hold -from [get_clocks clk_core*] -to [get_clocks clk_sample]

# Register-bus crossings
# The clock select goes to the core and the status and the Gray frame
# count come back through synchronizers, bounded and without hold checks.
set bus_bound [expr {min($bus_period, $core_period)}]
set_max_delay -ignore_clock_latency $bus_bound -from [get_clocks clk_bus] -to [get_clocks clk_core*]
set_max_delay -ignore_clock_latency $bus_bound -from [get_clocks clk_core*] -to [get_clocks clk_bus]
set_false_path -hold -from [get_clocks clk_bus] -to [get_clocks clk_core*]
set_false_path -hold -from [get_clocks clk_core*] -to [get_clocks clk_bus]

# Dont-touch objects
set_dont_touch [get_cells {*_sync.sync_ff1* *_sync.synced*}]
set_dont_touch [get_nets {core.stage[1].twiddle.rotator.keep.product_sign}]
