# ldpc block: the start of the stock flow

include = "signoff/ldpc.limits.toml"
design = "blocks/ldpc/design.json"

# The layout under judgement. An ECO's result is given with -D odb=PATH.
# mk/ldpc.mk sets the files of another work folder, and a probe run's core
# period, the same way.
[vars]
odb = "build/ldpc/settings/6_final.odb"
gds = "build/ldpc/settings/6_final.gds"
synth = "build/ldpc/settings/1_2_yosys.v"
core_ps = ""

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

# An ECO may only size, buffer, clone and swap like pins
[frozen]
start = "build/ldpc/settings/6_final.odb"
keep = ["logic", "pins", "outline"]

# An empty core_ps leaves the SDC at its committed period, whatever the
# calling shell has set
[[mode]]
name = "func"
sdc = ["blocks/ldpc/sdc/ldpc_func.sdc"]
vars = { LDPC_CORE_PS = "$core_ps" }

[[mode]]
name = "sync"
sdc = ["blocks/ldpc/sdc/ldpc_sync.sdc"]
vars = { LDPC_CORE_PS = "$core_ps" }

[[macro]]
name = "fakeram7_64x21"
model = ["blocks/ldpc/sim/fakeram7_64x21.v"]

[[crossing]]
scheme = "synchroniser"
from = ["input_fifo.write_gray", "input_fifo.read_gray", "input_fifo.read_pointer[2]", "output_fifo.write_gray",
        "output_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each through a two-flop synchronizer; synthesis merges the input FIFO's top read bit with the binary pointer's"

[[crossing]]
scheme = "synchroniser"
from = ["decoder.frame_gray", "decoder.frame_count[15]", "decoder.iteration_gray", "decoder.iteration_count[15]",
        "decoder.failure_gray"]
reason = "frame, iteration and failure counters in Gray code into the bus domain; synthesis merges the frame and iteration counters' top bits with the binary count's"

[[crossing]]
scheme = "synchroniser"
from = ["input_fifo.read_alive", "output_fifo.read_alive", "decoder_reset_sync.synced_n", "decoder.busy",
        "decoder.waiting", "settings_needed"]
reason = "single-bit levels: the FIFO read sides out of reset, the decoder's reset state, its registered busy and waiting status and its request for the settings"

[[crossing]]
scheme = "synchroniser"
from = ["registers.sync", "registers.settings_request", "settings_acknowledge"]
reason = "the clock select request, used only during a core reset, and the two toggles of the settings handshake"

[[crossing]]
scheme = "qualified"
from = ["input_fifo.storage", "output_fifo.storage", "registers.settings_word"]
reason = "FIFO words, read only after their write pointer has crossed, and the settings word, taken only after its request toggle has crossed and held until acknowledged"

[[crossing]]
scheme = "reset"
from = ["rst_io_n", "rst_core_n", "rst_bus_n", "clock_hold"]
reason = "asynchronous reset inputs, each taken through a reset synchronizer in every domain that it clears, and clock_hold, which releases the decoder's reset synchronizer three core cycles after a core reset and crosses into clk_io in mode sync"
