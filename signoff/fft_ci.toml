# fft block, reduced size for CI: the start of the stock flow

kind = "block"
kit = "asap7"
cells = 2500
design = "blocks/fft/design.json"
name = "fft_ci-$stage"

# The layout under judgement; CI points odb at ecofix's result and sets
# stage to eco with -D, and the release gives gds, streamed from that odb
[vars]
odb = "build/fft_ci/results/asap7/fft_ci/base/6_final.odb"
gds = "build/fft_ci/results/asap7/fft_ci/base/6_final.gds"
stage = "start"

[files]
synth = "build/fft_ci/results/asap7/fft_ci/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# An ECO may only size, buffer, clone and swap like pins
[frozen]
start = "build/fft_ci/results/asap7/fft_ci/base/6_final.odb"
keep = ["logic", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["blocks/fft/sdc/fft_func.sdc"]

[[mode]]
name = "half"
sdc = ["blocks/fft/sdc/fft_half.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["blocks/fft/sim/fakeram7_256x32.v"]

[[crossing]]
scheme = "synchroniser"
from = ["input_fifo.write_gray", "input_fifo.read_gray", "output_fifo.write_gray", "output_fifo.read_gray",
        "output_fifo.write_pointer[3]"]
reason = "FIFO pointers in Gray code, each through a two-flop synchronizer; synthesis merges the output FIFO's Gray write pointer's top bit with the binary pointer's"

[[crossing]]
scheme = "synchroniser"
from = ["core.frame_gray", "core.frame_count[15]"]
reason = "frame count in Gray code into the bus domain; synthesis merges its top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from = ["registers.half", "input_fifo.read_alive", "output_fifo.read_alive", "datapath_reset_sync.synced_n", "core.busy"]
reason = "single-bit levels: the clock select request, the FIFO read sides out of reset, the datapath's reset state and its registered busy status"

[[crossing]]
scheme = "qualified"
from = ["input_fifo.storage", "output_fifo.storage"]
reason = "FIFO words, read only after their write pointer has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_core_n", "rst_bus_n"]
reason = "asynchronous reset inputs, each taken through a reset synchronizer in every domain that it clears"

[timing]
max_delay_ns = 0.47
max_slew_ns = 0.094
max_fanout = 32

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_core"
period_ns = 0.78

[[timing.clock]]
name = "clk_core_half"
period_ns = 1.56

[[timing.clock]]
name = "clk_core_mux"
modes = ["func"]
period_ns = 0.78

[[timing.clock]]
name = "clk_core_mux"
modes = ["half"]
period_ns = 1.56

[[timing.clock]]
name = "clk_sample"
period_ns = 0.47

[[timing.clock]]
name = "clk_bus"
period_ns = 0.47

[[timing.port]]
name = "*"
input_pct = [10, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
