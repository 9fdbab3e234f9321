fft test block
==============

The fft block is a streaming radix-2² FFT engine that ecofix is proved on.
The full-size block transforms 1024-point frames of 16-bit I and Q samples.
The widened netlist drop is the same block with 17-bit I and Q, at the
same frame length and sample and bus periods. Its core period was steered
to 1380 ps so that its start misses setup by 5 to 10% of the period. A reduced configuration (64 points,
8 bits) is built in CI.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_sample``
     - in
     - 1
     -
     - Sample clock
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - Reset of the sample domain, low
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, divided by two in mode ``half``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of the core domain, low
   * - ``clk_bus``
     - in
     - 1
     -
     - Register-bus clock
   * - ``rst_bus_n``
     - in
     - 1
     - async
     - Reset of the register-bus domain, low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ``clk_sample``
     - Input handshake
   * - ``in_re``, ``in_im``
     - in
     - WIDTH
     - ``clk_sample``
     - Input sample, two's complement
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - ``clk_sample``
     - Output handshake
   * - ``out_re``, ``out_im``
     - out
     - WIDTH
     - ``clk_sample``
     - Output bin, natural order
   * - ``out_last``
     - out
     - 1
     - ``clk_sample``
     - Set with the last bin of a frame
   * - ``bus_valid``, ``bus_write``
     - in
     - 1
     - ``clk_bus``
     - Register access request and direction
   * - ``bus_addr``
     - in
     - 4
     - ``clk_bus``
     - Word address
   * - ``bus_wdata``
     - in
     - 32
     - ``clk_bus``
     - Write data
   * - ``bus_ready``
     - out
     - 1
     - ``clk_bus``
     - Access completes in this cycle
   * - ``bus_rdata``
     - out
     - 32
     - ``clk_bus``
     - Read data, valid with ``bus_ready``

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full
     - Widened
     - Reduced
     - Meaning
   * - ``LOG2_POINTS``
     - 10
     - 10
     - 6
     - log2 of the frame length N
   * - ``WIDTH``
     - 16
     - 17
     - 8
     - Bits of each of I and Q (W below)

One sample takes a 2W-bit SRAM word, and the macro is chosen by that
width: ``fakeram7_256x32`` up to 32 bits and ``fakeram7_256x34`` above,
so ``2*WIDTH`` must not exceed 34. Every pair of parameters needs a
twiddle table in ``fft_twiddle.sv``. The tables are
written by ``blocks/fft/rtl/gen_twiddle.tcl``, which you run with the
configurations as ``LOG2_POINTS:WIDTH`` arguments, for example
``tclsh blocks/fft/rtl/gen_twiddle.tcl 10:16 6:8 10:17 > blocks/fft/rtl/fft_twiddle.sv``.
A configuration without a table fails to elaborate.

Sign-off judges the widened drop against its own design file,
``blocks/fft/design_wide.json``, which gives ``clk_core`` a period of
1380 ps and lists ``fakeram7_256x34``. Sign-off elaborates the top at its
parameter defaults and its bench may not override them, so the file names
a copy of ``fft_top.sv`` with ``WIDTH`` set to 17
(``build/fft_wide_rtl/fft_top.sv``). You make the copy with
``make fft-wide-rtl``, which ``make fft-wide-signoff``,
``make fft-wide-decks`` and the widened release run first. The copy is
refused unless ``fft_top.sv`` has one ``WIDTH`` default and the edit
changes one line.

Operation
---------

You write frames of N samples in natural order on the input stream and
read their transforms in natural order on the output stream, bin 0 first,
with ``out_last`` set on bin N-1. Both streams are valid/ready handshakes
on ``clk_sample``, and a transfer takes place on a rising edge at which
valid and ready are both high. A source may drop valid, or change its
data, before the transfer. Once ``out_valid`` is high, it stays high with
its word unchanged until the transfer or a stream reset. The input stream
has no frame marker: the first sample after a reset starts a frame, and
every N-th sample after it starts the next.

The datapath is a radix-2² single-path delay-feedback pipeline of
``LOG2_POINTS`` radix-2 butterflies, with a twiddle multiplier after every
second butterfly but the last. Butterfly t (counted from 0) has a delay
line of 2^(LOG2_POINTS-1-t) samples. Its output goes through a
bit-reversal reorder double buffer, so that one half is written while the
other is read out. Asynchronous FIFOs of eight entries carry the samples
from ``clk_sample`` to the datapath and the bins back.

The datapath takes one sample every two datapath clock cycles at most,
because each delay line in a single-port SRAM needs one read and one
write per sample. Its throughput is therefore half the ``clk_core``
frequency in mode ``func`` and a quarter of it in mode ``half``. Inside a
frame the datapath stops and holds its state when no sample is available,
so the long-run sample rate can be anything up to that figure. A source
slower than the datapath usually leaves the input FIFO empty at a frame
boundary, which starts a flush frame (below), so it must be able to hold
up to N samples.

A bin of a frame reaches the reorder buffer N + LOG2_POINTS + 2R - 1
datapath steps after the sample of the same index entered, where R is the number of
twiddle multipliers (4 at full size, 2 reduced). The last bins of a frame
therefore need the samples of the next frame to push them out. When the
input FIFO is empty at a frame boundary while bins of an earlier frame are
still inside, the datapath runs a flush frame of zeros, whose bins are
discarded, and stops once the last such bin has left. A frame that
arrives while a flush frame runs waits until that flush frame has been
fed in, which takes up to N steps. Note that a frame whose samples stop
part-way holds the last LOG2_POINTS + 2R - 1 bins of the frame two before
it until that many of its own samples have entered, since the datapath
never steps inside a frame without a sample.

The datapath also stops when bin 0 of a frame is due and neither half of
the reorder buffer is free, and the reorder buffer stops when the output
FIFO is full, so ``out_ready`` low never loses data.

Arithmetic
----------

This section defines the output bit for bit. In it N = 2^L with
L = ``LOG2_POINTS``, W = ``WIDTH`` and M = 2^(W-1). Samples and bins are
complex integers whose real and imaginary parts are W-bit two's
complement numbers (``in_re``, ``in_im``, ``out_re``, ``out_im``).
Rounding is half up, rnd(v, k) = floor((v + 2^(k-1)) / 2^k), on exact
integers.

Take one frame as the array v[0..N-1] = x[0..N-1] and apply the stages
t = 0 to L-1 in turn:

1. Butterfly. Let H = 2^(L-1-t) and s = 2 for t = 0, s = 1 otherwise. For
   every base b that is a multiple of 2H and every j from 0 to H-1, take
   p = v[b+j] and q = v[b+j+H]. If t is odd and bit L-t of b is 1, first
   replace q by -j·q, that is (re, im) = (q.im, -q.re). Then
   v[b+j] = rnd(p + q, s) and v[b+j+H] = rnd(p - q, s), part by part.
2. Twiddle, after every odd t below L-1. Let S = 2^(L+1-t). For every
   index m, take k1 = bit L-t of m, k2 = bit L-1-t of m,
   n = m mod 2^(L-1-t) and e = n·(k1 + 2·k2). With the twiddle pair
   C = floor(M·cos(2πe/S) + 0.5) and D = floor(M·sin(2πe/S) + 0.5), set
   v[m].re = rnd(v[m].re·C + v[m].im·D, W-1) and
   v[m].im = rnd(v[m].im·C - v[m].re·D, W-1), both from the old v[m].

After the last stage, bin k of the output is v[r(k)], where r reverses
the L bits of k. The result approximates the transform
X[k] = sum over n of x[n]·exp(-2πjkn/N), divided by 2N. The first
butterfly scales by 1/4 and every other one by 1/2. The extra factor of
two keeps the magnitude of every value after the first butterfly below
0.71·M plus the rounding errors, so the twiddle products can never
overflow W bits, even for inputs of -M in both parts.

The twiddle pairs are W+1-bit signed numbers, so that cos 0 = 1 is held
exactly as M. They are computed in IEEE double precision and listed in
``fft_twiddle.sv``, which a model can read instead of computing them.
Every intermediate result fits W bits, so no saturation or wrap is ever
applied.

Clocks
------

The input and output streams and both FIFO ends facing them run on
``clk_sample``, the registers on ``clk_bus``, and the datapath on the
datapath clock ``clk_datapath``. A divider register (``clk_div_toggle``)
toggles on every rising edge of ``clk_core`` and drives the buffer
``clk_div_gate``, whose output ``clk_half`` is ``clk_core`` divided by
two. The AO22 cell ``clk_mux`` selects ``clk_core`` (inputs A1 and A2) or
``clk_half`` (inputs B1 and B2) as ``clk_datapath``. Its select is the
register ``clock_select`` on ``clk_core``, with ``clk_select_inverter``
driving A2.

``clock_select`` copies bit ``half`` of register CONTROL, through a
two-flop synchronizer, only while ``rst_core_n`` is asserted and for three
``clk_core`` cycles after it is released. The datapath reset is
released after that, so the datapath clock never switches while the
datapath runs. To change mode, write CONTROL and then pulse
``rst_core_n``. STATUS shows the select in effect.

The periods are set so that the stock flow's start misses setup at the slow
corner by 5 to 10% of the core period (the run records give how each was
found):

.. list-table::
   :header-rows: 1

   * - Clock
     - Full size (ps)
     - Widened (ps)
     - Reduced (ps)
   * - ``clk_sample``
     - 500
     - 500
     - 470
   * - ``clk_core``
     - 1310
     - 1380
     - 780
   * - ``clk_datapath`` in mode ``half``
     - 2620
     - 2760
     - 1560
   * - ``clk_bus``
     - 540
     - 540
     - 470

The three clocks are asynchronous and may run at any ratio and phase.
The domains cross only through two-flop synchronizers and the Gray-coded
pointers of the two FIFOs. The FIFO words are held in flip-flops of the
writing domain and read once the pointer has crossed.

Electrical limits
-----------------

Both modes' SDCs set the block's own transition and fanout limits, so that
the stock flow's repairs work to them and sign-off checks them. The Liberty
tables of the kit end at 320 ps of transition and allow loads of up to
hundreds of fF on the smallest cells, which no block owner would sign off.

.. list-table::
   :header-rows: 1

   * - Limit
     - Full size
     - Reduced
     - Rule
   * - Data transition
     - 100 ps
     - 94 ps
     - A fifth of the shortest period (``clk_sample``, ``clk_bus``)
   * - Clock transition
     - 90 ps
     - 90 ps
     - The slow-corner image of 60 ps at the typical corner
   * - Fanout
     - 32
     - 32
     - The loads that an x12 buffer drives within the data transition

The data transition is a fifth of the shortest period, so that an edge
takes a small part of a cycle and the cell delays are read well inside the
Liberty tables, whose last points lie at 160 and 320 ps. At the slow corner
an x2 buffer reaches 100 ps with 13 fF of load and an x12 buffer with 71
fF, so the limit binds on long or heavily loaded nets only, where a
repeater or a stronger driver belongs.

Clock pins must see at most 60 ps at the typical corner, which is
sign-off's clock-slew limit for ASAP7. The clock-tree buffers (x4, x8 and
x12) reach 60 ps at the typical corner with 24, 46 and 65 fF, and at those
loads the slow corner gives 92 to 95 ps. The SDC limit of 90 ps, which
applies at every corner, therefore holds the tree to the typical limit at
the slow corner, where the tree is built and repaired.

A load of a spread register group costs about 2 fF (a pin of about 0.6 fF
and 8 um of wire at 0.17 fF/um). An x12 buffer within 100 ps at the slow
corner therefore drives about 35 such loads, and the fanout limit is set
to 32. The SDCs set no capacitance limit of their own. Every driver meets
the transition limit at a load well below its Liberty capacitance limit (13
fF against 92 fF for an x2 buffer), so a block-wide capacitance figure would
either repeat the transition limit or replace a cell's own limit with an
arbitrary one. Capacitance is checked against the Liberty limits.

The figures come from the kit's RVT Liberty tables (``INVBUF``, slow and
typical corners) with the input transition at the limit, and from the
platform's wire capacitance per micron.

Resets
------

Each reset input is asserted asynchronously and released through a
two-flop reset synchronizer in every domain that it clears, so release is
synchronous to each domain clock. A reset pulse can be shorter than a
clock period, but must meet the flip-flops' minimum pulse width. A reset
of the sample domain or of the core domain clears the whole stream path,
because a FIFO or a frame that is cut on one side only could not be
resumed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
   * - ``rst_sample_n``
     - Both FIFOs at both ends, the datapath with the frames in flight,
       the reorder buffer and the frame count
     - The divider, the clock select and the registers
   * - ``rst_core_n``
     - The same, and the divider. The clock select loads CONTROL.half
     - The registers
   * - ``rst_bus_n``
     - CONTROL, SCRATCH and the bus outputs
     - The stream path, the divider and the clock select in effect

While a reset is asserted, no port behind it accepts a transfer:
``in_ready`` and ``out_valid`` are low during a sample or core reset and
``bus_ready`` is low during a bus reset. After a release, ``in_ready``
rises only once the datapath end of the input FIFO has left reset too,
and the bins of frames dropped by the reset are never delivered. The
first sample accepted after a stream reset starts a new frame.

Registers
---------

An access is presented with ``bus_valid`` high and ``bus_write``,
``bus_addr`` and ``bus_wdata`` stable. The block raises ``bus_ready``
for one cycle, the cycle after it first sees ``bus_valid``, and the access
completes in that cycle. A write takes effect at its end, and a read
returns ``bus_rdata`` with ``bus_ready``. You must drop ``bus_valid``
after the ``bus_ready`` cycle, or the next cycle starts another access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ID
     - read
     - 0x4646_0000 + 256·L + W
     - 0x46460A10 full size, 0x46460608 reduced
   * - 1
     - CONTROL
     - read, write
     - 0
     - Bit 0 ``half``: the datapath clock select for the next core reset.
       Bits 31:1 read 0
   * - 2
     - STATUS
     - read
     - 0
     - Bit 0 ``running`` (the datapath is out of reset), bit 1 ``half``
       (the select in effect), bit 2 ``busy`` (from the first sample of a
       frame until its last bin has left the reorder buffer), bits 31:16
       the number of frames sent to the output FIFO since the datapath
       reset, modulo 65536. Other bits read 0
   * - 3
     - SCRATCH
     - read, write
     - 0
     - 32 bits with no effect, for bus tests
   * - 4 to 15
     -
     - read
     -
     - Read as 0, writes are ignored

STATUS passes through two-flop synchronizers, so it lags the datapath by up
to three ``clk_bus`` cycles. Bit ``busy`` is registered in the datapath
clock domain before its synchronizer and lags by one datapath clock cycle
more, and at the start of a frame by the input FIFO's crossing too. The
frame count crosses in Gray code. During the first three ``clk_bus`` cycles
of a sample or core reset the frame count can read any value. The block has
no overflow flag, because the arithmetic cannot overflow and every stream is
flow-controlled.

Implementation
--------------

Memories. The block uses ``fakeram7_256x32`` macros, or ``fakeram7_256x34``
macros when a sample is wider than 32 bits (the widened drop). A word holds
one sample (imaginary part in the upper W bits). Delay lines of 128
samples or more are placed in them. Each such line reads the word for the
next step in the cycle of a step and writes the new word in the cycle
after, which is why a step takes two cycles. A line longer than 256
samples is banked over several macros by its upper address bits. The
reorder buffer has two halves of N/256 macros each (one each when N is at
most 256), written at bit-reversed addresses and read at natural ones.
The shorter delay lines are shift registers.

.. list-table::
   :header-rows: 1

   * - Use
     - Full size
     - Reduced
   * - Delay line of 512 samples (butterfly 0)
     - 2
     -
   * - Delay line of 256 samples (butterfly 1)
     - 1
     -
   * - Delay line of 128 samples (butterfly 2)
     - 1
     -
   * - Reorder buffer
     - 8
     - 2
   * - Total
     - 12
     - 2

The widened drop has the same macros as the full size, 12 of
``fakeram7_256x34``.

Pipeline registers. Every register of the datapath moves once per step.
The input sample is registered, and so is the output of every butterfly.
Each twiddle multiplier registers the twiddle pair from its table, the
four products, and the rounded sums, so the longest path inside it is one
W by W+1 multiplier. An SRAM delay line registers its write word before
the macro and its read word after it. The reorder buffer output goes
straight into the output FIFO.

Cell count. The full-size block synthesizes to 53,783 standard cells and
12 SRAMs, and the frozen start places 59,783 standard cells besides 5,317
tap cells and the SRAMs (``scripts/cell_mix.tcl`` on the synthesis and
final databases, run 10 of the run records). Both counts are above the 45,000
that the block was planned at. The synthesized count is inside the 25,000
to 55,000 cells that the tool is specified for, and the placed count is
9% above it. Nothing was cut or added to move either.

.. list-table::
   :header-rows: 1

   * - Cells
     - After synthesis
     - Frozen start
   * - Registers
     - 6,264
     - 6,264
   * - Other logic
     - 32,398
     - 32,411
   * - Inverters
     - 12,166
     - 12,422
   * - Buffers
     - 2,953
     - 8,341
   * - Tie cells
     - 2
     - 345
   * - Standard cells in all
     - 53,783
     - 59,783
   * - Tap cells
     -
     - 5,317

The 5,664 buffers that the flow adds are the clock trees and the stock
repairs' buffers for slew, fanout and timing.

The Verilog files in ``blocks/fft/sim`` are behavioural models for
simulation only. Note that the model of ``fakeram7_256x32`` that comes
with the platform ORs a write into the old word, so a testbench must use
the one in ``blocks/fft/sim``, which writes the word and returns the old
word on a read in the same cycle. The model of ``fakeram7_256x34`` there
behaves the same way.

Names for constraints
---------------------

These instance, pin and net names are fixed in the RTL and survive
synthesis with either Yosys frontend (``count_cells.tcl`` shows them in
its netlist).

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - Divider register
     - ``clk_div_toggle$_DFF_PN0_``
   * - Divider gate (BUFx2_ASAP7_75t_R), output
     - ``clk_div_gate/Y``, net ``clk_half``
   * - Clock mux (AO22x2_ASAP7_75t_R), output
     - ``clk_mux/Y``, net ``clk_datapath``
   * - Clock mux inputs
     - ``clk_mux/A1`` (``clk_core``), ``clk_mux/A2`` (select low),
       ``clk_mux/B1`` (``clk_half``), ``clk_mux/B2`` (select high)
   * - Mux select register, and its inverter
     - ``clock_select$_DFFE_PN_`` (net ``clock_select``),
       ``clk_select_inverter`` (INVx1_ASAP7_75t_R)
   * - Synchronizer flip-flops
     - ``*_sync.sync_ff1*`` and ``*_sync.synced*``, for example
       ``input_fifo.write_pointer_sync.sync_ff1[2]$_DFF_PN0_``; synthesis
       names the second stage (``sync_ff2`` in the RTL) after the output
       ``synced`` that it drives
   * - Dont-touch datapath net, and its buffer (BUFx2_ASAP7_75t_R)
     - ``core.stage[1].twiddle.rotator.keep.product_sign``,
       ``core.stage[1].twiddle.rotator.keep.product_buffer``
   * - SRAM macros
     - ``core.stage[T].butterfly.memory.line.bank[B].narrow.sram`` and
       ``core.reorder.half[H].bank[B].narrow.sram``, with ``wide`` in
       place of ``narrow`` for ``fakeram7_256x34``. The frozen full-size
       start predates this level and names them ``bank[B].sram``.

The dont-touch net is the sign bit of the product of the real part and
the cosine in the first twiddle multiplier, at the end of the longest
multiplier path. It passes through its own buffer so that synthesis keeps
its name.
