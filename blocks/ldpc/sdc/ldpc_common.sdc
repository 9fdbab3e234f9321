# ldpc constraints shared by the modes

set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock periods (ps)
set io_period 1500
set bus_period 1000
set core_period 660

# A probe run of the flow gives its own core period in the environment.
# Never leave LDPC_CORE_PS set in a shell that runs sign-off or ecofix on
# the frozen start.
if {[info exists ::env(LDPC_CORE_PS)] && $::env(LDPC_CORE_PS) ne ""} {
  set core_period $::env(LDPC_CORE_PS)
}

# Interface clock
create_clock -name clk_io -period $io_period [get_ports clk_io]

# Register-bus clock
create_clock -name clk_bus -period $bus_period [get_ports clk_bus]

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Decoder clock select
if {$ldpc_mode eq "func"} {
  set_case_analysis 1 [get_pins clk_mux/A2] ;# mode func runs the decoder on clk_core
  set_case_analysis 0 [get_pins clk_mux/B2] ;# and blocks clk_io at the mux
} else {
  set_case_analysis 0 [get_pins clk_mux/A2] ;# mode sync blocks clk_core at the mux
  set_case_analysis 1 [get_pins clk_mux/B2] ;# and runs the decoder on clk_io
}

# Decoder clock at the mux output. It is created once the tree is built,
# because the tree builder stops on a generated clock at a mux (CTS-0114).
# Until then the decoder registers see the selected port clock itself.
if {$tree} {
  if {$ldpc_mode eq "func"} {
    create_generated_clock -name clk_decoder -source [get_pins clk_mux/A1] -master_clock clk_core \
      -divide_by 1 [get_pins clk_mux/Y]
  } else {
    create_generated_clock -name clk_decoder -source [get_pins clk_mux/B1] -master_clock clk_io \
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
set_max_transition 100 [current_design]
set_max_transition -clock_path 90 [all_clocks]
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view alone, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x21]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x21]

# Stream port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

set io_reference [at_mean_arrival clk_io]
set io_inputs [get_ports {in_valid in_llr[*] out_ready}]
set io_outputs [get_ports {in_ready out_valid out_bits[*] out_last out_iterations[*] out_pass}]
set_input_delay {*}$io_reference -max [expr {0.4 * $io_period}] $io_inputs
set_input_delay {*}$io_reference -min [expr {0.1 * $io_period}] $io_inputs
set_output_delay {*}$io_reference -max [expr {0.4 * $io_period}] $io_outputs
set_output_delay {*}$io_reference -min 0 $io_outputs

# Register-bus port budgets
set bus_reference [at_mean_arrival clk_bus]
set bus_inputs [get_ports {bus_valid bus_write bus_address[*] bus_write_data[*]}]
set bus_outputs [get_ports {bus_ready bus_read_data[*] bus_read_valid}]
set_input_delay {*}$bus_reference -max [expr {0.4 * $bus_period}] $bus_inputs
set_input_delay {*}$bus_reference -min [expr {0.1 * $bus_period}] $bus_inputs
set_output_delay {*}$bus_reference -max [expr {0.4 * $bus_period}] $bus_outputs
set_output_delay {*}$bus_reference -min 0 $bus_outputs

# Resets
# Every reset input is asynchronous and only clears reset synchronizers,
# so its delay is bounded by the shortest period and it has no hold check.
set reset_ports [get_ports {rst_io_n rst_core_n rst_bus_n}]
set reset_bound [expr {min($io_period, $core_period, $bus_period)}]
set_max_delay -ignore_clock_latency $reset_bound -from $reset_ports
set_false_path -hold -from $reset_ports

# Clocks on each side of the crossings. The decoder side is the clock that
# the mux selects, and clk_decoder once the tree is built.
if {$ldpc_mode eq "func"} {
  set decoder_side [list clk_core]
} else {
  set decoder_side [list clk_io]
}
if {$tree} {
  lappend decoder_side clk_decoder
}
set decoder_clocks [get_clocks $decoder_side]

# Stream crossings
# The FIFOs pass Gray pointers and read_alive through synchronizers and
# hold each word until its pointer has crossed, in both modes, so any phase
# between their two ends is safe. Each path between clk_io and the decoder
# clocks is bounded by the shorter period and has no hold check. In mode
# sync the decoder runs on clk_io itself until the tree is built, so the
# bound starts with clk_decoder there.
set stream_bound [expr {min($io_period, $core_period)}]
set stream_clocks $decoder_clocks
if {$ldpc_mode eq "sync"} {
  set stream_bound $io_period
  set stream_clocks [expr {$tree ? [get_clocks clk_decoder] : {}}]
}
if {[llength $stream_clocks]} {
  set_max_delay -ignore_clock_latency $stream_bound -from [get_clocks clk_io] -to $stream_clocks
  set_max_delay -ignore_clock_latency $stream_bound -from $stream_clocks -to [get_clocks clk_io]
  set_false_path -hold -from [get_clocks clk_io] -to $stream_clocks
  set_false_path -hold -from $stream_clocks -to [get_clocks clk_io]

  # The output FIFO's words reach the stream outputs through its read mux
  # only after their write pointer has crossed, so they have stood for two
  # io cycles. Bound them by the io period against the ports' own budget,
  # because the core period less the 600 ps output budget would leave them
  # less time than any reader of the port needs.
  set_max_delay -ignore_clock_latency $io_period -from [get_cells output_fifo.storage*] -to $io_outputs
}

# Core-clock crossings, mode sync
# clock_hold on clk_core releases the decoder's reset synchronizer, which
# runs on clk_io in this mode. The path is bounded by the shorter period
# and has no hold check. In mode func the decoder runs from clk_core and
# the path is timed as recovery and removal.
if {$ldpc_mode eq "sync"} {
  set release_bound [expr {min($io_period, $core_period)}]
  set_max_delay -ignore_clock_latency $release_bound -from [get_clocks clk_core] -to $decoder_clocks
  set_false_path -hold -from [get_clocks clk_core] -to $decoder_clocks
}

# Register-bus crossings
# The settings word is read only after its request toggle has crossed, and
# the acknowledge, status and Gray counters come back through
# synchronizers. Every path between clk_bus and the decoder side is bounded
# by the shorter period and has no hold check.
set bus_bound [expr {min($bus_period, $core_period)}]
if {$ldpc_mode eq "sync"} {
  set bus_bound [expr {min($bus_period, $io_period)}]
}
set_max_delay -ignore_clock_latency $bus_bound -from [get_clocks clk_bus] -to $decoder_clocks
set_max_delay -ignore_clock_latency $bus_bound -from $decoder_clocks -to [get_clocks clk_bus]
set_false_path -hold -from [get_clocks clk_bus] -to $decoder_clocks
set_false_path -hold -from $decoder_clocks -to [get_clocks clk_bus]

# Register-bus and core-clock crossings, mode sync
# CONTROL.sync reaches clock_select through a synchronizer on clk_core, and
# clock_select returns to STATUS through one on clk_bus. In mode func these
# paths are on the decoder side and bounded above.
if {$ldpc_mode eq "sync"} {
  set select_bound [expr {min($bus_period, $core_period)}]
  set_max_delay -ignore_clock_latency $select_bound -from [get_clocks clk_bus] -to [get_clocks clk_core]
  set_max_delay -ignore_clock_latency $select_bound -from [get_clocks clk_core] -to [get_clocks clk_bus]
  set_false_path -hold -from [get_clocks clk_bus] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bus]
}

# Dont-touch objects
set_dont_touch [get_cells {*_sync.sync_ff1* *_sync.synced*}]
set_dont_touch [get_nets {decoder.lane[0].node.keep.sum_sign}]
