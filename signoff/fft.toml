# fft block, full size: the start of the stock flow

include = "signoff/fft.limits.toml"
design = "blocks/fft/design.json"

# The layout under judgement; an ECO's result is given with -D odb=PATH,
# and its GDS, streamed from that database, with -D gds=PATH
[vars]
odb = "build/fft/results/asap7/fft/base/6_final.odb"
gds = "build/fft/results/asap7/fft/base/6_final.gds"

[files]
synth = "build/fft/results/asap7/fft/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# An ECO may only size, buffer, clone and swap like pins
[frozen]
start = "build/fft/results/asap7/fft/base/6_final.odb"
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
from = ["input_fifo.write_gray", "input_fifo.read_gray", "output_fifo.write_gray", "output_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core.frame_gray", "core.frame_count[15]"]
reason = "frame count in Gray code into the bus domain; synthesis merges its top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from = ["registers.half", "input_fifo.read_alive", "output_fifo.read_alive", "datapath_reset_sync.synced_n", "core.busy", "clock_select"]
reason = "single-bit levels: the clock select request, the FIFO read sides out of reset, the datapath's reset state, its registered busy status and the clock select in use, which the status register reads (synthesis of the mended RTL keeps it as a register of its own)"

[[crossing]]
scheme = "qualified"
from = ["input_fifo.storage", "output_fifo.storage"]
reason = "FIFO words, read only after their write pointer has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_core_n", "rst_bus_n"]
reason = "asynchronous reset inputs, each taken through a reset synchronizer in every domain that it clears"
