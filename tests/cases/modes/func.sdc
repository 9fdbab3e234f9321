# Mode conflict case, mode func

# Core clock at full rate through the mux
create_clock -name clk_core -period 400 [get_ports clk_core]
create_generated_clock -name clk_div -source [get_ports clk_core] -divide_by 2 [get_pins u_div_buf/Y]
create_generated_clock -name clk_func -source [get_pins u_clkmux/A1] -master_clock clk_core \
    -divide_by 1 [get_pins u_clkmux/Y]
set_case_analysis 0 [get_ports mode_half]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 10 [all_clocks]
set_clock_uncertainty -hold 38 [all_clocks]

# Inputs and outputs
set inputs [get_ports {mode_in* slow_in fast_in*}]
set_input_delay -clock clk_core -max 330 $inputs
set_input_delay -clock clk_core -min 300 $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_output_delay -clock clk_core 40 [get_ports fan_out*]
set_output_delay -clock clk_func 40 [get_ports mode_out]
set_load 2 [all_outputs]

# Crossing into the muxed clock
set_clock_uncertainty -hold 25 -from [get_clocks clk_core] -to [get_clocks clk_func]

# Sign-off derates and limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 150 [current_design]
set_max_capacitance 10 [current_design]
set_max_fanout 16 [current_design]

# Nets that keep each conflict on one shared pin
set_dont_touch [get_nets {short_a slow_* fast_*}]
set_dont_touch [get_cells {u_slow_* u_fast_*}]
