# Full-size fft start, run 1

The first routed run of the full-size fft (1024 points, 16 bits, 12 SRAMs)
through the stock flow, with `make fft-start` on 8 cores. Its purpose was to
find the period at which the core clock has zero slack at the slow corner. The
start was judged with `signoff run signoff/fft.toml --only timing,placement`.

## Settings

| Setting | Value |
| --- | --- |
| Periods | sample 500 ps, core 1400 ps, bus 550 ps |
| Synthesis | RVT alone, 53,630 cells, 10,819 um2 with the SRAMs |
| Repair steps | RVT, LVT and SLVT, slow and fast corner, hold margin 10 ps |
| `CORE_UTILIZATION` | 58%, a core of 137 by 137 um |
| SRAM channel | 10 um on the pin edge |

The flow's own figures after each repair show where it stopped. The repair
after the clock tree took the worst slack from -235 ps (460 failing endpoints)
to -60 ps in 79 minutes, and the repair at global route went from -121 ps to
-96 ps with its own parasitics:

    4_1_cts  final | 23 | 2961 | 424 | 17 | 934 | +0.4% |  -59.956 | -1843.6 | -976.3 | 40 | core.stage\[7\].twiddle.rotator.p...
    5_1_grt  final | 16 |  996 | 149 |  6 | 687 | +0.1% |  -96.433 | -6874.2 | -1287.1 | 41 | core.stage\[7\].twiddle.rotator.p...

## Result

| Scene | Setup WNS (ps) | Setup TNS (ps) | Failing | Hold WNS (ps) | Hold TNS (ps) | Failing |
| --- | --- | --- | --- | --- | --- | --- |
| func/SS | -57.6 | -398.8 | 38 | 41.1 | 0 | 0 |
| func/TT | 64.7 | 0 | 0 | 24.3 | 0 | 0 |
| func/FF | 104.4 | 0 | 0 | 6.5 | 0 | 0 |
| half/SS | -13.7 | -270.8 | 33 | 41.1 | 0 | 0 |
| half/TT | 64.7 | 0 | 0 | 24.3 | 0 | 0 |
| half/FF | 104.4 | 0 | 0 | 6.5 | 0 | 0 |

    fail setup/func/SS: -0.057581 ns (at least 0), core.stage[7].butterfly.y[19]$_DFFE_PP_/Q to core.stage[7].twiddle.rotator.product_im_cos_q[30]$_DFFE_PP_/D; 5 of 6747 endpoints miss, by 0.128 ns in all
    fail output_setup/func/SS: -0.013661 ns (at least 0), output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_im[0]; 33 of 68 endpoints miss, by 0.2708 ns in all

The worst slack of each clock at the slow corner was -57.6 ps for
`clk_core_mux`, -13.7 ps for `clk_sample` (the output ports) and +10.3 ps for
`clk_bus`. The core clock missed by 4.1% of its period, short of the window.

| Figure | Value |
| --- | --- |
| Placed cells | 57,172 |
| Cell area | 7,131 um2, SRAMs 4,213 um2 |
| Utilisation | 61.1% |
| Vt mix of the placed cells | RVT 81.8%, LVT 5.2%, SLVT 13.0% |
| Clock slew at the registers, typical | 51.2 ps |
| Clock skew | 54 ps |

| Stage | Time (min) |
| --- | --- |
| Synthesis | 4 |
| Floorplan and SRAM placement | 11 |
| Placement | 12 |
| Clock tree and repair | 79 |
| Global route and repair | 41 |
| Detailed route | 50 |
| Fill, final report and GDS | 5 |
| Total | 203 |

![Placement of run 1](fft-start-1.png)

Sign-off also found 129 pins over the slew limit of 320 ps in every scene.
Sixty-one are loads of `net5375`, a placement buffer (BUFx10_ASAP7_75t_L) with
115 loads, which the flow's repair left at 388 ps. That is work for ecofix.
The other 68 are the SETN and D pins of the synchronizers, all on one TIEHI
cell with 86 loads (724 ps):

    fail slew/func/SS: 129 pins over; worst output_fifo.write_pointer_sync.sync_ff1[3]$_DFF_PN0_/SETN 0.7265 ns (at most 0.32)

The synchronizers were still dont-touch when the floorplan step split the tie
nets, so they were left on a single tie cell, and as dont-touch instances in the
start ecofix could not mend them either.

## Changes for run 2

The dont-touch instances are now freed before the floorplan step, so that the
tie nets are split like the others. The zero-slack period of the core clock is
1400 + 57.6 = 1458 ps. The worst path stayed near -60 ps from the clock tree
on, so the repair steps had no more to give on it, and a shorter period moves
its slack by the whole cut. The middle of the window, 7.5% of the period, is
reached at 1458 / 1.075 = 1356 ps, and run 2 takes a core period of 1350 ps,
which gives a window of -68 to -135 ps. The sample clock stays at 500 ps, just
past its limit, and the bus clock goes from 550 to 540 ps, about its zero-slack
period. `CORE_UTILIZATION` goes from 58 to 62%, so that sign-off's utilisation
comes out near 65%.

## Not checked

Only the timing and placement checks were run. Logic, routing, power and the
decks were not, and this start is not the one that ecofix is run on.
