# Full-size fft start, run 5

One of two runs started together from synthesis, at 1380 ps (run 4) and at
1410 ps (this one), because the stock repair's outcome had varied by some
50 ps between runs at nearly the same settings (`fft-start-3.md`). 1410 ps
was the middle of the window by run 3's estimate at global route. The
settings were those of run 4 but for the core period: `CORE_UTILIZATION`
62%, SRAMs on the M4 and M5 tracks, and the global-route hook that routes
every net again after a congested incremental route (not needed here). It
ran beside run 4 on a worktree of commit bd49e93 with its period changed and
the hook of commit 2f742df, each flow on 7 cores.

## Result

`signoff run signoff/fft.toml --only slack,placement`, with the limits set to
the run's periods:

    fail setup/func/SS: -0.062618 ns (at least 0), core.stage[7].butterfly.y[3]$_DFFE_PP_/Q to
         core.stage[7].twiddle.rotator.product_re_cos_q[30]$_DFFE_PP_/D; 4 of 6747 endpoints miss, by 0.1018 ns in all
    fail output_setup/func/SS: -0.023201 ns, output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_im[4]; 33 of 68 endpoints miss
    fail removal/half/SS: -0.069506 ns, clock_hold$_DFF_PN0_/QN to datapath_reset_sync.sync_ff1$_DFF_PN0_/RESETN; 2 of 356 endpoints miss
    PASS  placement    4 of 4 items passed

| Figure | Run 5 | Window or target |
| --- | --- | --- |
| Setup WNS, core clock, func/SS | -62.6 ps (4.4% of 1410 ps) | -70.5 to -141 ps |
| Utilisation | 65.4% | about 65% |
| Cell area | 7,145 um2 | |
| Placed cells by Vt | RVT 81.9%, LVT 5.8%, SLVT 12.3% of 57,271 | mostly RVT |
| Detailed route markers | 0 | 0 |

The worst slack was -102 ps after the repair at the clock tree and -121 ps
after the repair at global route, by the flow's own estimates. Setup missed
by less than the window asks, so this run is not the start. Run 4 at 1380 ps
came out at 7.4% of its period and was frozen.

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 4.9 | 0.8 |
| Floorplan and SRAM placement | 12.8 | 0.9 |
| Placement | 9.5 | 1.5 |
| Clock tree and repair | 73.5 | 1.9 |
| Global route and repair | 48.7 | 2.3 |
| Detailed route, beside run 4's | 68.1 | 15.4 |
| Fill, final report and GDS | 4.9 | 2.4 |

![Placement of run 5](fft-start-5.png)

## Not checked

Only the slack and placement checks ran.
