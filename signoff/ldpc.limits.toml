# ldpc block: the specification's limits

kind = "block"
kit = "asap7"
cells = 25000

# A crossing's bound is the shorter of its two periods, so none is longer
# than the io period
[timing]
max_delay_ns = 1.5
max_slew_ns = 0.1
max_fanout = 32

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_core"
period_ns = 0.66

[[timing.clock]]
name = "clk_decoder"
modes = ["func"]
period_ns = 0.66

[[timing.clock]]
name = "clk_decoder"
modes = ["sync"]
period_ns = 1.5

[[timing.clock]]
name = "clk_io"
period_ns = 1.5

[[timing.clock]]
name = "clk_bus"
period_ns = 1.0

[[timing.port]]
name = "*"
input_pct = [10, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
