# fft block widened to 17-bit samples: the specification's limits, with the
# core period steered for the widened drop

kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 0.6
max_slew_ns = 0.1
max_fanout = 32

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_core"
period_ns = 1.38

[[timing.clock]]
name = "clk_core_half"
period_ns = 2.76

[[timing.clock]]
name = "clk_core_mux"
modes = ["func"]
period_ns = 1.38

[[timing.clock]]
name = "clk_core_mux"
modes = ["half"]
period_ns = 2.76

[[timing.clock]]
name = "clk_sample"
period_ns = 0.5

[[timing.clock]]
name = "clk_bus"
period_ns = 0.54

[[timing.port]]
name = "*"
input_pct = [10, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
