# SRAM pin edge case, mode func

# Core clock at full rate through the mux
create_clock -name clk_core -period 400 [get_ports clk_core]
create_generated_clock -name clk_div -source [get_ports clk_core] -divide_by 2 [get_pins u_div_buf/Y]
create_generated_clock -name clk_func -source [get_pins u_clkmux/A1] -master_clock clk_core \
    -divide_by 1 [get_pins u_clkmux/Y]
set_case_analysis 0 [get_ports mode_half]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 10 [all_clocks]
set_clock_uncertainty -hold 25 [all_clocks]

# Inputs and outputs
set inputs [get_ports {we ce addr* wdata*}]
set_input_delay -clock clk_func -max 330 $inputs
set_input_delay -clock clk_func -min 300 $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_output_delay -clock clk_func 40 [get_ports rdata*]
set_load 2 [all_outputs]

# Sign-off derates and limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 150 [current_design]
set_max_capacitance 10 [current_design]
set_max_fanout 16 [current_design]
