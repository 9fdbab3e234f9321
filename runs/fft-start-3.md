# Full-size fft start, run 3

The third routed run of the full-size fft at the settings of run 2 (core
period 1350 ps, `CORE_UTILIZATION` 62%), with the SRAMs placed on the M4 and
M5 tracks after run 2's DRT-0255. Its purpose was the same: a start whose
setup WNS at the slow corner lies at 5 to 10% of the core period, here -68 to
-135 ps. It routed, and missed the window.

## Global route

Synthesis to the clock tree ran in one go on 12 cores. The stage at global
route then stopped twice before it passed:

1. The incremental route after the repair at global route ended with
   GRT-0116 (congestion), although the stage's full route of the same core
   had no overflow at 15.24% of its resources, and the legaliser after the
   repair moved no cell by more than 4.5 um.
2. With congestion allowed on the incremental routes, the stage went on but
   a congested route leaves no routes, and the flow's next parasitic estimate
   stopped with EST-0005.

The hook `blocks/fft/flow/pre_grt.tcl` now lets an incremental route end
with congestion and then routes every net again from scratch with the stock
arguments. On this run the full route after the repair's incremental route
found no overflow at all:

    [WARNING GRT-0115] Global routing finished with congestion.
    fft: the incremental route ended with congestion, routing every net again
    Total          2329361        355277           15.25%             0 /  0 /  0

So the congestion was in the incremental route's own account, not in the
layout. Both stops re-ran the stage from the kept clock-tree database (45
and 46 minutes each). The hook reached this run's snapshot of the flow
sources before the third attempt; the stages before global route read none
of it.

## Result

`signoff run signoff/fft.toml --only timing` and `--only placement` on the
routed database (commit 2f742df for the flow, sign-off 1.6d):

    fail setup/func/SS: -0.15335 ns, core.stage[7].twiddle.rotator.cosine_q[5]$_DFFE_PP_/Q to
         core.stage[7].twiddle.rotator.product_im_cos_q[30]$_DFFE_PP_/D; 14 of 6747 endpoints miss, by 0.6608 ns in all
    fail output_setup/func/SS: -0.016694 ns, output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_re[13]; 32 of 68 endpoints miss
    fail removal/half/SS: -0.092292 ns, clock_hold$_DFF_PN0_/QN to datapath_reset_sync.sync_ff1$_DFF_PN0_/RESETN; 2 of 356 endpoints miss
    PASS  placement, electrical, parasitics, corners, constrained, exceptions, clocks, sdc

| Figure | Run 3 | Window or target |
| --- | --- | --- |
| Setup WNS, core clock, func/SS | -153.4 ps (11.4% of 1350 ps) | -68 to -135 ps |
| Utilisation | 65.5% | about 65% |
| Cell area | 7,156 um2 | |
| Placed cells by Vt | RVT 79.6%, LVT 5.6%, SLVT 14.8% | mostly RVT |
| Detailed route markers | 0 | 0 |

The flow's own estimates of the worst slack were -202 ps after the repair at
the clock tree and -204 ps after the repair at global route. Sign-off gave
51 ps better, in line with run 1 (38 ps better than the estimate at global
route).

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 4.6 | 0.8 |
| Floorplan and SRAM placement | 14.5 | 0.9 |
| Placement | 14.7 | 1.5 |
| Clock tree and repair | 99.5 | 1.9 |
| Global route and repair (third attempt) | 52.4 | 2.4 |
| Detailed route | 53.8 | 15.6 |
| Fill, final report and GDS | 5.0 | 2.4 |

![Placement of run 3](fft-start-3.png)

## Next

The zero-slack period from this run is 1350 + 153 = 1503 ps, and the middle
of the window is reached at 1503 / 1.075 = 1398 ps. Run 1 had given 1458 ps,
so the repair's outcome differs by some 50 ps from run to run at nearly the
same settings (run 2, at the settings of run 3 with the SRAMs 18 nm away,
ended the clock-tree repair at -96 ps, run 3 at -202 ps). For that reason
two runs had been started from synthesis beside this run's global route,
before its sign-off figure was known: 1380 ps, near the middle of the window
by run 1, and 1410 ps, near it by this run's estimate at global route. They
bracket the 1398 ps above, and each is recorded in its own file.

## Not checked

Only the timing and placement groups ran. The start was not frozen, so the
logic checks, routing, power and the decks were not run on it.
