ldpc test block
===============

The ldpc block is a layered min-sum decoder for a quasi-cyclic LDPC code,
and the second block that ecofix is proved on. It takes frames of channel
LLRs on an interface clock, decodes them one at a time on a decoder clock,
and returns the hard decisions with the iteration count and a pass flag.
Its state lives mostly in single-port SRAM banks, and its long paths are
the check-node feedback loop, the read-after-write hazard between layers
and the memory ports. The full-size block decodes frames of 368 bits
(Z = 23). A short configuration (Z = 17) is used by the model and the
testbench in CI and is never taken through the flow.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_io``
     - in
     - 1
     -
     - Interface clock, and the decoder clock in mode ``sync``
   * - ``rst_io_n``
     - in
     - 1
     - async
     - Reset of the interface domain, low
   * - ``clk_core``
     - in
     - 1
     -
     - Decoder clock in mode ``func``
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
     - ``clk_io``
     - Input handshake, one column of a frame per beat
   * - ``in_llr``
     - in
     - 5Z
     - ``clk_io``
     - Channel LLRs of one column, lane v in bits 5v+4 to 5v
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - ``clk_io``
     - Output handshake, one column of a frame per word
   * - ``out_bits``
     - out
     - Z
     - ``clk_io``
     - Hard decisions of one column, bit v for lane v
   * - ``out_last``
     - out
     - 1
     - ``clk_io``
     - Set with column L-1 of a frame
   * - ``out_iterations``
     - out
     - 4
     - ``clk_io``
     - Iterations that the frame took, on every word of the frame
   * - ``out_pass``
     - out
     - 1
     - ``clk_io``
     - Frame met the stop rule, on every word of the frame
   * - ``bus_valid``, ``bus_write``
     - in
     - 1
     - ``clk_bus``
     - Register access request and direction
   * - ``bus_address``
     - in
     - 4
     - ``clk_bus``
     - Word address
   * - ``bus_write_data``
     - in
     - 16
     - ``clk_bus``
     - Write data
   * - ``bus_ready``
     - out
     - 1
     - ``clk_bus``
     - Access completes in this cycle
   * - ``bus_read_data``
     - out
     - 16
     - ``clk_bus``
     - Read data, valid with ``bus_read_valid``
   * - ``bus_read_valid``
     - out
     - 1
     - ``clk_bus``
     - Set with ``bus_ready`` when the access is a read

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full
     - Short
     - Meaning
   * - ``Z``
     - 23
     - 17
     - Circulant size, a prime from 17 to 37
   * - ``LLR_WIDTH``
     - 5
     - 5
     - Bits of a channel LLR
   * - ``APP_WIDTH``
     - 7
     - 7
     - Bits of a posterior (APP) value
   * - ``MESSAGE_WIDTH``
     - 4
     - 4
     - Magnitude bits of a check message
   * - ``BANK_BIT``
     - 0
     - 0
     - Bit of the block column that selects its APP bank, 0 or 3

The base matrix has J = 4 block rows (layers) and L = 16 block columns,
which are fixed. Z was chosen among the primes 23, 29, 31 and 37 to bring
the full-size block near 25,000 cells after synthesis. Z = 31 gives
33,228 standard cells and Z = 23 gives 25,656 (see Implementation), so
the full size is Z = 23. The widths are parameters so that the RTL states them in
one place. The model, the vectors and the memory map are given for the
values in the table only.

``BANK_BIT`` selects the APP bank map (see Memories). The flow builds
the block with ``BANK_BIT`` = 0 only. With ``BANK_BIT`` = 3 the bank rule
holds reads, and a testbench configuration uses it to show that those
reads are decoded bit-exact. Other values are refused at elaboration (see
Schedule).

Operation
---------

You write frames on the input stream, one column of Z channel LLRs per beat,
columns 0 to L-1 in order, and read the decoded frames on the output stream
in the same order, one column of Z hard decisions per word, with
``out_last`` set on column L-1. Both streams are valid/ready handshakes on
``clk_io``, and a transfer takes place on a rising edge at which valid and
ready are both high. A source may drop valid, or change its data, before the
transfer. Once ``out_valid`` is high, it stays high with its word unchanged
until the transfer or a stream reset. The input stream has no frame marker.
The first beat after a stream reset starts a frame, and every L-th beat
after it starts the next.

An asynchronous FIFO of 4 entries carries the beats into the decoder
clock domain, where an input buffer holds two whole frames. The decoder
takes one frame at a time. It copies the frame from the input buffer into
its APP memory, runs iterations until the stop rule ends the frame, and
then reads the hard decisions out into an asynchronous FIFO of 16 entries
back to ``clk_io``. While a frame decodes, the next one can arrive in the
other half of the input buffer, so the input stream is held only when
both halves hold frames that have not been copied. The output FIFO holds a
whole frame, so a slow reader holds the decoder only if it leaves the
words of one frame in the FIFO until the next frame's readout.

Code
----

The code is defined by its base matrix. Block (j, c), for layer j from 0
to J-1 and block column c from 0 to L-1, is present unless
(j + c) mod 8 = 7. Every layer therefore has W = 14 of the 16 block
columns (row weight 14), columns with c mod 8 from 4 to 7 have weight 3,
and the others have weight 4. A present block is a Z by Z circulant
permutation with shift s(j, c) = (j·c) mod Z. Row r of the block has its
one in column (r + s) mod Z, so check node r of layer j joins variable
v = (r + s(j, c)) mod Z of block column c. The code bit of variable v in
block column c has index n = c·Z + v.

With Z prime and J no larger than Z, this array-code construction has no
cycle of length 4, which the model checks on the lifted matrix. The
parity-check matrix has full rank J·Z for every Z in the parameter table.

.. list-table::
   :header-rows: 1

   * - Z
     - N (code bits)
     - Rank
     - K (information bits)
   * - 23
     - 368
     - 92
     - 276
   * - 17
     - 272
     - 68
     - 204

The model finds a systematic generator by GF(2) elimination (the
information positions are the non-pivot columns) and encodes random
information bits for the vectors.

Arithmetic
----------

This section defines the output bit for bit. The model and the RTL agree
on every value below, and every value is an exact integer.

LLRs. The vectors use BPSK with bit 0 sent as +1 and bit 1 as -1 over an
AWGN channel, and the channel LLR 2y/σ² is quantized to
round(LLR·scale) clamped to -15..+15. A positive LLR means bit 0. An input
LLR of -16 is taken as -15. The hard decision of a value x is 1 if x < 0,
else 0.

APP values are APP_WIDTH-bit signed numbers, and sat7(x) clamps x to
-63..+63. A check message R is a sign and a 4-bit magnitude, so its value
is -15..+15. At the start of a frame every APP value is the channel LLR of
its bit, and every R is 0.

A layer j is processed for every check node r (lane r) over the present
columns c of the layer in ascending order. The position k of a column is
its rank among the layer's present columns, 0 to 13. For each position,
with v = (r + s(j, c)) mod Z:

1. Q = sat7(APP(c, v) - R_old(j, c, r)).
2. m = min(abs(Q), 15) and q = 1 if Q < 0, else 0.
3. Running search over the positions, starting from min1 = min2 = 15,
   index = 0 and p = 0. If m < min1, then min2 = min1, min1 = m and
   index = k. Else, if m < min2, then min2 = m. In either case p = p xor q.

After the layer's last column, for every position k of the layer:

1. magnitude = max(M_k - offset, 0), where M_k = min2 if k = index, else
   min1, and offset is the frame's offset (0 to 3).
2. sign = p xor q_k, where q_k is the sign bit of that position's Q.
3. R_new = -magnitude if sign is 1, else magnitude.
4. APP(c, v) = sat7(Q_k + R_new).

R_new is what the next iteration reads as R_old for (j, c, r). In the
first iteration of a frame R_old is 0. The layers run in order 0 to J-1,
and one pass over all layers is an iteration.

Stop rule. While a layer is read, every lane XORs the hard decisions of
the APP values that it reads (before the subtraction). The layer is
satisfied if all Z parities are 0. While a layer is written back, a flip
is any APP value whose new hard decision differs from that of the APP
value read for it. The decoder stops after an iteration in which every
layer was satisfied and no value flipped, and the frame passes. It also
stops after max_iterations iterations, and the frame then passes only if
that last iteration met the same rule.

Output. Word c of a frame holds the hard decisions of the APP values of
block column c after the final iteration, bit v for variable v. Every
word of the frame carries the iteration count (1 to max_iterations) and
the pass flag.

The offset and max_iterations of a frame are the CONTROL fields that the
decoder holds when the frame's copy starts (see Registers).

Schedule
--------

The decoder runs the layers through one read pipeline and one write-back
pipeline. At most one read and one write issue in a cycle. Every column
read is one access to the APP memory and one to the sign memory, and
every write-back is one write to each. A read issued in cycle t returns
its word in cycle t+1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - R0
     - t
     - Read of the APP word and the sign word of (layer, column)
   * - R1
     - t+1
     - Rotation of the APP word by s(j, c), and R_old from the sign word
       and the old magnitude record of the layer
   * - R2
     - t+2
     - Q, its magnitude m and the hard-decision parity
   * - R3
     - t+3
     - Running search, and at the last position the layer's new record
   * - W1
     - u-1
     - R_new, new APP value and flip, from the Q formed at R2
   * - W2
     - u
     - Rotation back by s(j, c), write issued to the APP and sign memories

Here u is the cycle in which the write of a position issues. The writes of
layer j issue one per cycle, position 0 first, starting P = 5 cycles after
the issue of the layer's last read. Writes never wait.

Reads issue in order, layer by layer and position by position. A read of
column c for layer j issues in the first cycle t, after the previous
read, in which both of these hold:

1. Every write of column c by an earlier layer has issued before t (the
   pending-column rule).
2. No write in cycle t goes to the APP bank of column c, which is bit
   ``BANK_BIT`` of c (the bank rule). Every macro is single-port, so a
   read and a write cannot share a bank in one cycle.

A cycle in which the next read waits counts as a pending stall if rule 1
holds it back, and otherwise as a bank stall. An iteration drains before
the next one. The first read of the next iteration issues exactly one
cycle after the last write of the current iteration, in which cycle the
stop rule has been evaluated. The first read of an iteration never waits.

A frame runs in three phases, counted in decoder clock cycles from cycle
0, in which the copy issues its first read:

1. Copy. The input buffer is read at cycles 0 to L-1 and column c is
   written into the APP memory at cycle c+1.
2. Iterations. Iteration i (from 1) issues its first read at cycle
   L + 1 + (i-1)·T.
3. Readout. Column c is read from the APP memory at cycle E + 1 + c and
   written into the output FIFO at cycle E + 2 + c, where E is the cycle
   of the last write of the final iteration.

With ``BANK_BIT`` = 0 the reads of a layer follow the previous layer's
writes one cycle behind, so the first read of layers 1 to J-1 waits P
cycles on the pending-column rule and every other read issues without a
wait. Relative to the iteration's first read S:

.. list-table::
   :header-rows: 1

   * - Layer
     - First read
     - Last read
     - First write
     - Last write
   * - 0
     - S
     - S+13
     - S+18
     - S+31
   * - 1
     - S+19
     - S+32
     - S+37
     - S+50
   * - 2
     - S+38
     - S+51
     - S+56
     - S+69
   * - 3
     - S+57
     - S+70
     - S+75
     - S+88

An iteration therefore takes T = J·(W + P) + W - 1 = 89 cycles, with
3·P = 15 pending stalls and no bank stall. The bank rule never holds a
read with this map. The writes of layer j skip the columns that the
layer lacks (7-j and 15-j), so the write after column 6-j (mod 8) goes to
column 8-j, in the same bank. The read that trails it by one cycle would be
of column 6-j, which layer j+1 lacks, so every read meets a write to the
other bank.

With ``BANK_BIT`` = 3 every layer has 7 columns in each bank. Its writes
go to bank 0 at positions 0 to 6 and to bank 1 at positions 7 to 13. The
first read of layer j+1 is of column 0. It waits P cycles on the
pending-column rule for the write of column 0, and then W/2 - 1 = 6
cycles on the bank rule while layer j writes its other columns in bank 0.
The reads of layer j+1 in bank 0 then issue beside the writes of layer j
to bank 1, and its reads in bank 1 start after the last write of layer j,
so no other read waits.

.. list-table::
   :header-rows: 1

   * - Layer
     - First read
     - Last read
     - First write
     - Last write
   * - 0
     - S
     - S+13
     - S+18
     - S+31
   * - 1
     - S+25
     - S+38
     - S+43
     - S+56
   * - 2
     - S+50
     - S+63
     - S+68
     - S+81
   * - 3
     - S+75
     - S+88
     - S+93
     - S+106

An iteration then takes T = J·(W + P) + W - 1 + (J - 1)·(W/2 - 1) = 107
cycles, with 15 pending stalls and 18 bank stalls.

With both maps a read waits only when it is the first read of a layer,
which delays the whole layer and leaves its reads in consecutive cycles.
The Q delay line depends on this (see Implementation). With ``BANK_BIT``
= 1 or 2 the bank rule would also hold reads in the middle of a layer, so
the RTL stops elaboration with an error unless ``BANK_BIT`` is 0 or 3.

A frame of n iterations takes C(n) = 2L + 2 + n·T cycles from cycle 0 to
the cycle in which its last output word is written into the output FIFO,
both included.

.. list-table::
   :header-rows: 1

   * - ``BANK_BIT``
     - T
     - C(n)
     - Pending stalls
     - Bank stalls
   * - 0
     - 89
     - 34 + 89·n
     - 15·n
     - 0
   * - 3
     - 107
     - 34 + 107·n
     - 15·n
     - 18·n

The schedule does not depend on Z or on the data. The formula holds
when the readout never waits, which is the case whenever the output FIFO
has room for the frame's words (the readout issues the read of a column
only when the FIFO has room for it and for the word already in flight).
The copy of the next frame starts at the earliest two cycles after the
last output word of a frame, so back-to-back frames of n iterations take
C(n) + 1 cycles each. The frame times under Clocks are those of
``BANK_BIT`` = 0.

Memories
--------

Every macro is a ``fakeram7_64x21`` (21-bit word, 64 words, single port,
read data in the cycle after the read). It measures 5.51 by 11.2 um, or
61.7 um². Every word below is split over macros by its bit position, and
every macro of a group shares the address.

APP memory. Two banks. Column c is placed in the bank given by bit
``BANK_BIT`` of c, at the address formed by its other three bits in
order. With ``BANK_BIT`` = 0 that is bank c mod 2 at address c div 2,
and with ``BANK_BIT`` = 3 it is bank c div 8 at address c mod 8. A
word holds the Z APP values of one column, variable v in bits
7v+6 to 7v, in natural order, and each macro holds three values. One frame
is held, so 8 words of each bank are used.

Sign memory. Two banks, layer j in bank j mod 2 at address
(j div 2)·L + c. A word holds the Z signs of R_new of (j, c), lane r in
bit r. Consecutive layers use different banks, so the reads of layer j+1
and the writes of layer j never meet in one bank.

Magnitude memory. The new record of a layer is 12Z bits, 12 bits a lane:
max(min1 - offset, 0) in the low 4 bits, max(min2 - offset, 0) above it
and index in the top 4 bits. The offset is taken off once, when the record
is formed, because it is the same for the whole frame. The record is
folded over F = 8 words of ceil(12Z/8) bits, at address 8j + f for fold f,
which carries bits f·ceil(12Z/8) upwards. From cycle r+4 after a layer's
last read r, once its search has ended, the memory writes the layer's
record in 8 cycles and then reads, in 8 more, the old record of layer
(j + 2) mod J into the register of that layer's parity. Each layer's old
record is therefore whole at least 5 cycles before the layer's first
R_old is formed. The parity p is not stored, because the sign memory
already holds the signs of R_new.

Input buffer. Two frame slots, slot h at addresses h·L + c. A word holds
the Z LLRs of one column, lane v in bits 5v+4 to 5v, four LLRs a macro.
The copy reads the buffer in 16 consecutive cycles, and the FIFO writes
it in any other cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Word (bits)
     - Words used
     - Macros, Z = 23
     - Macros, Z = 17
   * - APP, two banks
     - 7Z
     - 8 a bank
     - 2 × 8
     - 2 × 6
   * - Sign, two banks
     - Z
     - 32 a bank
     - 2 × 2
     - 2 × 1
   * - Magnitude
     - ceil(12Z/8)
     - 32
     - 2
     - 2
   * - Input buffer
     - 5Z
     - 32
     - 6
     - 5
   * - Total
     -
     -
     - 28
     - 21

The full-size block has 28 macros with 1,728 um² of area, against
3,991 um² of standard cells after synthesis. The macro area is 43% of the
standard-cell area, so it stays below the cells' own area as it must.

Everything else is held in flip-flops: the Q delay line (15 stages of Z
lanes, 8 bits each with the hard decision of the APP value read), two old
records and the search and write-back records, the pipeline registers and
the FIFO words.

Clocks
------

The input and output streams and the FIFO ends facing them run on
``clk_io``, the registers on ``clk_bus``, and the decoder with the input
buffer and the other FIFO ends on the decoder clock ``clk_decoder``. The
AO22 cell ``clk_mux`` selects ``clk_core`` (inputs A1 and A2) or
``clk_io`` (inputs B1 and B2) as ``clk_decoder``. Its select is the
register ``clock_select`` on ``clk_core``, with ``clk_select_inverter``
driving A2.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_decoder``
     - CONTROL.sync
   * - ``func``
     - ``clk_core``
     - 0
   * - ``sync``
     - ``clk_io``
     - 1

``clock_select`` copies bit ``sync`` of register CONTROL, through a
two-flop synchronizer, only while ``rst_core_n`` is asserted and for three
``clk_core`` cycles after it is released. The decoder reset is released
after that, so the decoder clock never switches while the decoder runs.
To change mode, write CONTROL and then pulse ``rst_core_n``. STATUS shows
the select in effect. ``clk_core`` must run in both modes, because the
select logic runs on it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
   * - ``clk_core``
     - 660, steered
   * - ``clk_io``
     - 1500
   * - ``clk_bus``
     - 1000
   * - ``clk_decoder`` in mode ``sync``
     - 1500

The core period is steered so that the start's setup WNS at the slow
corner, as sign-off measures it, lies between 5 and 10% of the period.
The RTL was planned at 1250 ps, where the synthesized netlist, in RVT
cells with its high-fanout nets buffered and no wires, has its worst
decoder path at 1,092 ps (``w1_position`` through the index compare and
the write-back sum of stage W1 into ``app_new``). Synthesis at the core
period and the flow's repairs with LVT and SLVT cells reach much shorter
periods than that. Starts at 750 and 775 ps met setup after the route
(+3.3 and +9.7 ps), so runs at 640, 660 and 690 ps followed. The run at
640 ps missed by 64.9 ps (10.1%) and the one at 660 ps by 54.9 ps (8.3%),
so the core period is 660 ps.

The io period follows from two needs. In mode ``sync`` the decoder runs
on ``clk_io``, so the io period must stay at least 10% above the core
period for the decoder paths to keep their slack in that mode. 1500 ps
was chosen against the planned core period of 1250 ps and is far above
the steered one. The streams need far less. A frame is 16 beats in and
16 words out, and at 1500 ps the io side moves it in 24 ns each way
(about 36 ns with the round trip of the 4-entry input FIFO), against
82 ns for the shortest frame in mode ``func``.

The bus carries only register accesses, so its period is not set by
throughput. It is 1000 ps, which keeps the bus logic away from its limit.
It must stay below 40 decoder periods so that the counters, which move at
most once in 89 decoder cycles, can be sampled in Gray code.

.. list-table::
   :header-rows: 1

   * - Iterations n
     - Cycles C(n) + 1
     - Frame time, ``func`` at 660 ps
     - Code bits per second
   * - 1
     - 124
     - 82 ns
     - 4.50 Gb/s
   * - 4
     - 391
     - 258 ns
     - 1.43 Gb/s
   * - 8
     - 747
     - 493 ns
     - 0.75 Gb/s

In mode ``sync`` a frame takes the same number of cycles of ``clk_io``.

Crossings
---------

The domains cross only through two-flop synchronizers, Gray-coded
pointers and counters, and words that are read only after a synchronized
signal shows them stable.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``clk_io``, ``clk_decoder``
     - each other
     - Write and read pointers of both FIFOs (``input_fifo``,
       ``output_fifo``)
     - Gray code, two-flop synchronizer
   * - ``clk_io``, ``clk_decoder``
     - each other
     - ``read_alive`` of both FIFOs
     - Level, two-flop synchronizer
   * - ``clk_io``, ``clk_decoder``
     - each other
     - FIFO words (``storage``)
     - Read only after the write pointer has crossed
   * - ``clk_decoder``
     - ``clk_bus``
     - Frame, iteration and failure counters
     - Gray code, two-flop synchronizer
   * - ``clk_decoder``, ``clk_core``
     - ``clk_bus``
     - Decoder out of reset, busy, frame waiting, clock select
     - Levels, two-flop synchronizer
   * - ``clk_bus``
     - ``clk_core``
     - CONTROL.sync
     - Level, two-flop synchronizer, used only during a core reset
   * - ``clk_bus``
     - ``clk_decoder``
     - Settings request (a toggle)
     - Two-flop synchronizer
   * - ``clk_decoder``
     - ``clk_bus``
     - Settings acknowledge (a toggle), and the level that asks for the
       settings after a decoder reset
     - Two-flop synchronizer
   * - ``clk_bus``
     - ``clk_decoder``
     - Settings word (max_iterations and offset)
     - Read only after the request has crossed, held until acknowledged
   * - Reset ports
     - every domain
     - ``rst_io_n``, ``rst_core_n``, ``rst_bus_n``
     - Reset synchronizer in every domain that each clears

The register block loads the settings word at the edge at which it
decides to send, and toggles the request at the next edge only if the word
then equals CONTROL. Otherwise it decides again. A bus reset changes
CONTROL asynchronously, and one that falls on the load edge can leave a mix
of two words, which the compare then refuses.

In mode ``sync`` both FIFO ends and the decoder run from ``clk_io``, but
the FIFOs are used unchanged.

Electrical limits
-----------------

Both modes' SDCs set the block's own transition and fanout limits, so that
the stock flow's repairs work to them and sign-off checks them. They are
derived as for the fft, from the kit's RVT Liberty tables (``INVBUF``,
slow and typical corners) with the input transition at the limit and from
the platform's wire capacitance per micron.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Rule
   * - Data transition
     - 100 ps
     - A tenth of the shortest period (``clk_bus``)
   * - Clock transition
     - 90 ps
     - The slow-corner image of 60 ps at the typical corner
   * - Fanout
     - 32
     - The loads that an x12 buffer drives within the data transition

The fft takes a fifth of its shortest period (500 ps). The ldpc's periods
are twice as long or more, and a fifth of 1000 ps would allow 200 ps
edges, past the Liberty tables' 160 ps point, where delays are
extrapolated. A tenth keeps an edge to a small part of every cycle and
gives the fft's 100 ps. At the slow corner an x2 buffer reaches 100 ps
with 13 fF of load and an x12 buffer with 71 fF, so the limit binds on
long or heavily loaded nets only. The limit stays at 100 ps wherever the
core period is steered, because the bus period sets it.

Clock pins must see at most 60 ps at the typical corner, which is
sign-off's clock-slew limit for ASAP7. The clock-tree buffers (x4, x8 and
x12) reach 60 ps at the typical corner with 24, 46 and 65 fF, and at those
loads the slow corner gives 92 to 95 ps. The SDC limit of 90 ps therefore
holds the tree to the typical limit at the slow corner, where the tree is
built and repaired.

A load of a spread register group costs about 2 fF (a pin of about 0.6 fF
and 8 um of wire at 0.17 fF/um). An x12 buffer within 100 ps at the slow
corner drives about 35 such loads, and the fanout limit is set to 32.
Capacitance is checked against the Liberty limits, as for the fft, since
every driver meets the transition limit well below its own capacitance
limit (13 fF against 92 fF for an x2 buffer).

The decoder's control fans out widely (the position, offset and
first-position signals reach every lane, and the rotator selects reach
7Z muxes), so the fanout and transition limits bind on many nets of this
block and the flow buffers them.

Resets
------

Each reset input is asserted asynchronously and released through a two-flop
reset synchronizer in every domain that it clears, so release is synchronous
to each domain clock. A reset pulse can be shorter than a clock period, but
must meet the flip-flops' minimum pulse width. A reset of the io domain or
of the core domain clears the whole stream path, because a FIFO or a frame
that is cut on one side only could not be resumed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
   * - ``rst_io_n``
     - Both FIFOs at both ends, the input buffer, the decoder with its
       frame, the decoder's copy of the settings, both ends of the settings
       handshake and the three counters
     - The clock select, the registers
   * - ``rst_core_n``
     - The same. The clock select loads CONTROL.sync
     - The registers
   * - ``rst_bus_n``
     - CONTROL, SCRATCH and the bus outputs. The decoder then receives the
       default settings
     - The stream path, the counters, the settings handshake and the clock
       select in effect

While a reset is asserted, no port behind it accepts a transfer:
``in_ready`` and ``out_valid`` are low during an io or core reset, and
``bus_ready`` and ``bus_read_valid`` are low during a bus reset. After a
release, ``in_ready`` rises only once the decoder end of the input FIFO
has left reset too, and the words of frames dropped by the reset are never
delivered. The first beat accepted after a stream reset starts a new
frame.

After a stream reset the decoder starts no copy until it has received
the settings again. The register block sends them after every write of
CONTROL, after its own reset, and whenever the decoder asks for them, which
it does from its reset until they arrive. A frame that has fully arrived
waits for them, which takes up to 4 bus cycles plus 4 decoder cycles
after both resets are released, and 3 ``clk_core`` cycles more after a core
reset.

Registers
---------

An access is presented with ``bus_valid`` high and ``bus_write``,
``bus_address`` and ``bus_write_data`` stable. The block raises
``bus_ready`` for one cycle, the cycle after it first sees ``bus_valid``,
and the access completes in that cycle. A write takes effect at its end.
A read returns ``bus_read_data`` in that cycle, with ``bus_read_valid``
high. ``bus_read_data`` is 0 in every other cycle. You must drop
``bus_valid`` after the ``bus_ready`` cycle, or the next cycle starts
another access. The protocol is the fft's, with 16-bit data, other port
names and the added ``bus_read_valid``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - IDENTITY
     - read
     - 0x4C44
     - Constant 0x4C44
   * - 1
     - CONTROL
     - read, write
     - 0x0018
     - Bits 3:0 ``max_iterations`` (reads back as written, and 0 acts as
       1), bits 5:4
       ``offset``, bit 8 ``sync`` (the decoder clock select for the next
       core reset). Other bits read 0
   * - 2
     - STATUS
     - read
     - 0
     - Bit 0 ``running`` (the decoder is out of reset), bit 1 ``sync``
       (the select in effect), bit 2 ``busy`` (a frame is between the
       start of its copy and the write of its last word into the output
       FIFO), bit 3 ``waiting`` (a whole frame is in the input buffer and
       its copy has not started). Other bits read 0
   * - 3
     - FRAMES
     - read
     - 0
     - Frames whose last word has entered the output FIFO, modulo 65536
   * - 4
     - ITERATIONS
     - read
     - 0
     - Iterations completed, modulo 65536
   * - 5
     - FAILURES
     - read
     - 0
     - Frames with ``out_pass`` 0 whose last word has entered the output
       FIFO, modulo 65536
   * - 6
     - SCRATCH
     - read, write
     - 0
     - 16 bits with no effect, for bus tests
   * - 7
     - CONFIG
     - read
     - Z
     - Bits 7:0 Z
   * - 8 to 15
     -
     - read
     -
     - Read as 0, writes are ignored

The counters live in the decoder domain and are cleared by a stream
reset, not by a bus reset. They cross in Gray code, so they lag the
decoder by up to three ``clk_bus`` cycles, and during the first three
``clk_bus`` cycles of a stream reset they can read any value. STATUS
passes through two-flop synchronizers and lags by as much.

The decoder takes ``max_iterations`` and ``offset`` from its own copy of
CONTROL at the start of each frame's copy. A write of CONTROL reaches
that copy within 10 ``clk_bus`` cycles plus 10 decoder cycles, so to
decode a frame with new settings, write CONTROL, wait that long, and only
then send the frame or let the previous one finish. A frame that is
already decoding keeps its settings.

Implementation
--------------

Units. The decoder (``decoder``) holds the memories, a read and a write
sequencer, the magnitude-memory sequencer and Z check-node units
(``decoder.lane[r].node``). A check-node unit holds its lane's pipeline
registers, its Q delay line, its running search and the write-back record.
The two old records are held in the decoder beside the magnitude memory,
because they are loaded a fold at a time across lanes. The rotators are
ceil(log2 Z) stages of 2:1 muxes, one before the check-node units and one,
by Z - s, after them.

Pending columns are tracked by a 16-bit vector in which a read of column c
sets bit c and the write of column c clears it, so the pending-column rule
is a lookup of one bit. The bank rule compares the bank of the next read
with that of the write in stage W2.

Stored Q. Every lane passes Q and the hard decision of the APP value read
through a delay line of 15 registers, from R2 to W1. The reads of a layer
issue in 14 consecutive cycles, so W1 of position k comes exactly 15
cycles after its R2, and the delay line needs no address or enable. Note
that this holds only while no read inside a layer waits, which the
schedule guarantees for the base matrix with ``BANK_BIT`` = 0 or 3. A
stall before a layer's first read shifts the whole layer and does no
harm. A base matrix or bank map whose reads could wait inside a layer
would need an addressed store.

Cycle count. A testbench can count C(n) in decoder clock cycles from the
cycle in which ``decoder.copy_first`` is high to the cycle in which
``decoder.frame_done`` is high, both included. ``decoder.frame_done`` is
high in the cycle of a frame's last output FIFO write. The project's
testbench reads these signals and the APP macro ports only when it is
built with ``LDPC_PROBES`` defined, as ``make ldpc-bench`` builds it.
Sign-off builds it without the define, around the flat netlists as
well, and the bench then checks every frame at the ports alone.

Cell count. The full-size block synthesizes to 25,295 standard cells and
28 SRAMs with the flow's own synthesis (Yosys with the slang frontend, RVT
cells, ABC at the core period of 660 ps) on the frozen start's sources.
That is 1% above the 25,000 that the block was planned at. Nothing was cut
or added to move it.

.. list-table::
   :header-rows: 1

   * - Cells
     - After synthesis
   * - Registers
     - 5,933
   * - Other logic
     - 15,278
   * - Inverters
     - 2,178
   * - Buffers
     - 1,904
   * - Tie cells
     - 2
   * - Standard cells in all
     - 25,295
   * - Standard-cell area
     - 3,949 um²

The Q delay lines hold 2,760 of the registers and the two old records 552.
Z = 31 gave 33,228 standard cells (7,783 registers) with ABC at 1250 ps,
before the settings handshake gained its own reset and send sequence.

The Verilog files in ``blocks/ldpc/sim`` are behavioural models for
simulation only, and the testbench takes the three standard cells that the
RTL instantiates (the clock mux, its select inverter and a kept buffer)
from the fft's ``blocks/fft/sim``. Note that the model of ``fakeram7_64x21`` that comes with
the platform ORs a write into the old word, so a testbench must use the
one in ``blocks/ldpc/sim``, which writes the word and returns the old
word on a read in the same cycle.

Names for constraints
---------------------

These instance, pin and net names are fixed in the RTL and survive the
flow's synthesis with the slang frontend.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - Clock mux (AO22x2_ASAP7_75t_R), output
     - ``clk_mux/Y``, net ``clk_decoder``
   * - Clock mux inputs
     - ``clk_mux/A1`` (``clk_core``), ``clk_mux/A2`` (select low),
       ``clk_mux/B1`` (``clk_io``), ``clk_mux/B2`` (select high)
   * - Mux select register, and its inverter
     - ``clock_select$_DFFE_PN_`` (net ``clock_select``),
       ``clk_select_inverter`` (INVx1_ASAP7_75t_R)
   * - Synchronizer flip-flops
     - ``*_sync.sync_ff1*`` and ``*_sync.synced*``, for example
       ``output_fifo.read_pointer_sync.sync_ff1[4]$_DFF_PN0_``. Synthesis
       names the second stage after the output that it drives (``synced``,
       or ``synced_n`` in a reset synchronizer)
   * - Dont-touch datapath net, and its buffer (BUFx2_ASAP7_75t_R)
     - ``decoder.lane[0].node.keep.sum_sign``,
       ``decoder.lane[0].node.keep.sum_buffer``
   * - SRAM macros
     - ``decoder.app_bank[B].part[M].sram``,
       ``decoder.sign_bank[B].part[M].sram``,
       ``decoder.magnitude_part[M].sram``,
       ``input_buffer.part[M].sram``

The dont-touch net is the sign bit of Q + R_new in lane 0, before the
saturation, at the end of the write-back path.

Constraints
-----------

Each mode has its own SDC (``blocks/ldpc/sdc/ldpc_func.sdc`` and
``ldpc_sync.sdc``) that names the mode and sources ``ldpc_common.sdc``.
Times are in ps and capacitances in fF. Sign-off and ecofix read both
modes, and the flow reads mode ``func``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode ``func``
     - Mode ``sync``
   * - ``clk_io``
     - Port ``clk_io``
     - 1500
     - 1500
   * - ``clk_bus``
     - Port ``clk_bus``
     - 1000
     - 1000
   * - ``clk_core``
     - Port ``clk_core``
     - Core period
     - Core period
   * - ``clk_decoder``
     - ``clk_mux/Y``, once the tree is built
     - From ``clk_core``
     - From ``clk_io``

Case analysis on ``clk_mux/A2`` and ``clk_mux/B2`` selects the decoder
clock of each mode. The generated clock ``clk_decoder`` is created only
when the SDC is read with ``::clock_tree_built`` set, because the tree
builder stops on a generated clock at a mux (CTS-0114). Before that, the
decoder registers are clocked by the selected port clock through the mux.

Every stream and bus port has a budget against the mean clock arrival at
its clock's registers (``at_mean_arrival`` of the sign-off helper): 10 to
40% of the period for inputs and 0 to 40% for outputs. Inputs are driven
by ``BUFx2_ASAP7_75t_R`` and outputs are loaded with 2 fF. The clock
uncertainty is 20 ps for setup and 10 ps for hold. The derates are 5%
early and late on cells and nets, and 10% on ``fakeram7_64x21``, whose
Liberty file has a typical view only. The transition and fanout limits
are those of Electrical limits.

Every path between asynchronous clocks is bounded with
``set_max_delay -ignore_clock_latency`` by the shorter of the two periods,
and its hold check is cut. The FIFOs are bounded the same way in both
modes. In mode ``sync`` their two ends share ``clk_io`` as the master, but
the pointers still pass synchronizers and the words are still qualified,
so any phase between the ends is safe. Timed as ordinary paths, they would
carry the skew between the io tree and the decoder tree, which the flow
never balances because it builds the tree in mode ``func``. A first
routed start timed them so and missed hold by up to 397 ps on 124 FIFO
endpoints in mode ``sync``. In mode ``sync`` the core clock's registers
also cross into the decoder.

.. list-table::
   :header-rows: 1

   * - Paths
     - Modes
     - Bound
     - Reason
   * - From ``rst_io_n``, ``rst_core_n``, ``rst_bus_n``
     - Both
     - The shortest period
     - Asynchronous inputs that reach only reset synchronizers
   * - Between ``clk_io`` and ``clk_core`` or ``clk_decoder``
     - ``func``
     - Core period
     - FIFO pointers and ``read_alive`` through synchronizers, and FIFO
       words read only after their pointer has crossed
   * - Between ``clk_io`` and ``clk_decoder``
     - ``sync``
     - 1500 ps
     - The same FIFO paths, once the tree is built
   * - From the output FIFO's words to the stream outputs
     - Both
     - 1500 ps, against the 600 ps output budget
     - The words have stood for two io cycles when the read mux selects
       them, and the core period would leave them less than 100 ps
   * - From ``clk_core`` to ``clk_io`` or ``clk_decoder``
     - ``sync``
     - Core period
     - ``clock_hold`` releases the decoder's reset synchronizer
   * - Between ``clk_bus`` and the decoder's clocks
     - Both
     - The shorter of 1000 ps and the decoder's period
     - Settings request, acknowledge and word, status and Gray counters
   * - Between ``clk_bus`` and ``clk_core``
     - ``sync``
     - Core period
     - CONTROL.sync into the clock select, and the select into STATUS

In mode ``func`` the path from ``clock_hold`` to the decoder's reset
synchronizer stays in one clock family and is timed as recovery and
removal. The synchronizer flip-flops and the net
``decoder.lane[0].node.keep.sum_sign`` are dont-touch.

The committed core period is ``core_period`` in ``ldpc_common.sdc``. It
must agree with ``clk_core`` in ``signoff/ldpc.limits.toml`` and in
``blocks/ldpc/design.json`` with its bench runs. The flow configuration
reads it from the SDC. A probe run gives another period in the
environment variable ``LDPC_CORE_PS``, which the SDC reads in place of its
own, and sign-off takes it as ``-D core_ps=PS``. Sign-off sets the
variable in its sessions from ``core_ps``, empty by default, so a value
left in your shell cannot reach the judgement of the frozen start. ecofix
reads the SDCs in its own processes, so you must not have
``LDPC_CORE_PS`` set when you run it.

Flow
----

The block is taken through the stock OpenROAD flow (OpenROAD-flow-scripts,
platform asap7) with every repair step on at the slow and the fast corner.
The routed database is the start on which ecofix is run and judged. You
build and judge it from the repository root:

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make ldpc-start``
     - The flow from synthesis to GDS, then the settings send ECO, into
       ``build/ldpc``
   * - ``make ldpc-signoff``
     - Sign-off's timing, layout and logic checks on the start, the frozen
       check aside, into ``build/ldpc/signoff``
   * - ``make ldpc-decks``
     - Sign-off's drc, lvs and antenna checks on the start, into
       ``build/ldpc/decks``

``LDPC_DIR`` names another work folder, ``LDPC_CORES`` the cores (6 by
default) and ``LDPC_CORE_PS`` a probe's core period, for example
``make ldpc-start LDPC_DIR=build/ldpc_runs/p780 LDPC_CORE_PS=780``. The
sign-off targets take the same variables and judge that folder's layout at
that period. ``FLOW_HOME`` must point at the flow's ``flow`` folder.

The start rules are in ``blocks/ldpc/flow/start.mk``. They copy the RTL,
the SDCs, the flow folder and the fft hooks that the configuration uses
into ``src`` below the work folder, with the repository's layout, and run
the flow on that copy, so that edits made during a run do not reach it.
The SHA-1 of the sources and of a probe's period is kept beside the copy.
When either changes, the next run discards every stage and starts again
from synthesis, and a finished start is left as it is. Every stage's
database is in ``results/asap7/ldpc/base``, with the flow's
``6_final.odb``, ``6_final.gds`` and synthesized netlist ``1_2_yosys.v``.

The start is the flow's layout of commit 74a08a0 with the register block of
commit 52cabc9 carried in by an ECO (``blocks/ldpc/flow/settings_eco.tcl``).
The ECO removes three of the send machine's four state flops
and the logic in front of the settings request, word and sent flops, and
adds 23 cells for the shortened send. They are placed in free sites beside
those flops with every other cell held, and ``settings_eco_route.tcl``
routes the nets that the ECO touched with ecofix's own ECO route, holding
the wires of every clock and dont-touch net that it does not reroute. The
flow's stream step then writes the GDS. The make rules synthesize the
sources of commit 52cabc9 in ``build/ldpc/settings/synth``, and sign-off
proves the ECO's netlist against that synthesis (equiv) and against the
RTL (rtl). The ECO's scripts and the ecofix route that they call are
taken from commit 82d396d, so later changes to the tool leave the start
alone. The ECO runs again when the layout, those sources or the frozen
scripts change. The start is ``build/ldpc/settings/6_final.odb``, with
``6_final.gds`` and the synthesized netlist ``1_2_yosys.v`` beside it. A
probe's run gets no ECO, and its targets judge the flow's own layout.

Settings by stage
~~~~~~~~~~~~~~~~~

The settings are in ``blocks/ldpc/flow/config.mk`` and follow the fft's.
The generic hooks of ``blocks/fft/flow`` are used from there by path, and
only the macro placement is the block's own.

Synthesis. The make rules run synthesis alone with ``ASAP7_USE_VT=RVT``
and the rest of the flow with RVT, LVT and SLVT, so the netlist is RVT and
every repair step may swap threshold voltage. Synthesis reads the slow
corner, with ABC's delay target at the core period.

Constraints. The flow reads mode ``func`` through the fft's ``flow.sdc``,
which reads the file that ``FFT_SDC`` names where it stands.

Corners. The flow times the slow (SS) and the fast (FF) corner at once,
each with the SRAM's own Liberty file.

Floorplan. The core is square and sized by utilisation, and
``macro_place.tcl`` places the SRAMs (see below). The fft's
``free_dont_touch.tcl`` clears the dont-touch flags of the synchronizers
before the first repair, because ``repair_design`` stops with RSZ-3006 on
a net that needs buffers and has a load on a dont-touch instance.

Clock tree. The fft's ``pre_cts.tcl`` estimates clock wires on M5 and
takes the SRAM clock pins off their nets, so that the tree builder gives
the SRAMs no macro tree of their own. The block's own ``post_cts.tcl``
hangs each SRAM clock pin on the nearest leaf of the decoder clock's tree
that holds no other SRAM. The SRAMs of a column stand so close that the
nearest leaf is often shared, and two SRAM clock pins of 25 fF on one leaf
put its registers' clock pins at up to 96 ps at the typical corner,
against sign-off's 60 ps. It then sources the fft's ``post_cts.tcl``,
which reads the SDC again with the tree built and only then repairs setup
and hold to a hold margin of 10 ps.

Global route and final database. The fft's ``pre_grt.tcl`` routes every
net again after an incremental route that ends with congestion, and its
``final.tcl`` connects the supply pins of the freed instances and sets
their dont-touch flags again.

SRAM placement
~~~~~~~~~~~~~~

The pins of a ``fakeram7_64x21`` are all on its left edge, on M4, 51 of
them along 11.2 um. The 28 SRAMs are stacked in four columns, which stand
in two back-to-back pairs, and split the rows into three regions of equal
width. Every column faces its pins to a region: the input buffer to the
left one, both APP banks to the middle one, where the rotators and the
check-node units are placed, and the sign and magnitude memories to the
right one. A right-facing column is mirrored (MY). The columns are
centred in height, and the longest holds 8 SRAMs.

Each SRAM is placed so that its first pin's centre lies on an M4 track and
an M5 track, because the router cannot always reach a pin that lies off
them (DRT-0255). The SRAMs of a column are 11.232 um apart, 234 M4 tracks,
so that every pin of every SRAM is on a track, and the two columns of a
pair stand up to 48 nm apart for the same reason.

Sizes and margins
~~~~~~~~~~~~~~~~~

Utilisation. Sign-off's utilisation counts cells, taps and macros over the
core, and the start must come out at about 65%. At the floorplan the
block holds 4,031 um² of standard cells and 1,728 um² of SRAMs (LEF
outlines), and ``CORE_UTILIZATION`` of 60% gives a core of 9,516 um², 97.6
um square.
Placement adds its buffers and the taps (62.3%), and the clock tree, the
hold buffers and the repairs add a few points more.

Row density. The rows outside the SRAMs must also be about 65% full, so
that the tool meets crowded SRAM pin edges. With both figures at 65%, the
rows must lose about half the macro area again to the halos around the
columns, since (0.65 A - M) / (A - M - H) = 0.65 needs H = 0.54 M for a
core of area A with macros of area M. Rows stop 2 um short of every SRAM
(``MACRO_ROWS_HALO_X`` and ``_Y``), which in this arrangement costs
H = 870 um² (0.50 M) and leaves 6,919 um² of rows. At 65% utilisation the
rows are then 64.4% full. A halo of 3 um costs 0.76 M and would put them
near 69%.

SRAM hold room. Every SRAM input must be held 50 ps after the clock at
every corner. A register that drives an SRAM input directly has about
50 ps of clock-to-output at the fast corner, against the 50 ps of hold,
10 ps of uncertainty and the flow's 10 ps margin, so such an input needs
two ``BUFx2`` of about 15 ps and 0.073 um² each, and more where the SRAM's
clock arrives late. At five buffers an input, the 588 data inputs would
need 215 um², or 7.7 um² beside the 11.2 um pin edge of each SRAM, which
the rows of its region hold within about 1 um of the halo. The address,
enable and write-enable nets are shared by every SRAM of a group and are
delayed once at their driver.

Hold margin. The flow repairs hold to 10 ps, because its parasitics are
estimates and sign-off extracts the routed wires afresh.
