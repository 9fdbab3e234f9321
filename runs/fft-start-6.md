# Full-size fft start, runs 6 and 7: the block's own limits

The first two full-size starts built with the fft's own electrical limits
(data transition 100 ps, clock transition 90 ps, fanout 32) and the busy
status registered in the datapath domain, commit 9181b31. They were started
together from synthesis at a core period of 1370 ps (run 6) and 1390 ps
(run 7), on either side of run 4's 1380 ps, each on 7 cores with
`make fft-start FFT_FROZEN=<commit>` from a worktree whose only change was
the period (commits 636eda2 and 3a37cb1 on their own branches).

## Result

Both starts came out far better than run 4 at nearly the same period, so
both missed the window of 5 to 10% of the period.

| Figure | Run 6, 1370 ps | Run 7, 1390 ps | Run 4, 1380 ps |
| --- | --- | --- | --- |
| Setup WNS, func/SS | -29.7 ps (2.2%) | -11.9 ps (0.9%) | -101.7 ps (7.4%) |
| Setup TNS, func/SS | -324.7 ps | -71.0 ps | -811.1 ps |
| Setup TNS, half/SS | -262.2 ps | -46.6 ps | -470.8 ps |
| Slew violations, slow corner | 0 | 15 pins | 0 |
| Placed cells | 59,583 | 59,518 | 57,445 |
| Standard-cell area | 7,357.8 um2 | 7,350.3 um2 | 7,158.4 um2 |
| Utilisation | 66.7% | 66.6% | 65.5% |
| Flow time | 99 min | 91 min | 233 min |

Sign-off (`make fft-signoff`, sign-off 1.6d) on run 6:

    fail setup/func/SS: -0.029735 ns, core.stage[7].twiddle.rotator.cosine_q[1]$_DFFE_PP_/Q to
         core.stage[7].twiddle.rotator.product_re_cos_q[30]$_DFFE_PP_/D; 3 of 6748 endpoints miss
    fail output_setup/func/SS: -0.018537 ns, output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_im[5]; 28 of 68 endpoints miss
    fail removal/half/SS: -0.12547 ns, clock_hold$_DFF_PN0_/QN to datapath_reset_sync.sync_ff1$_DFF_PN0_/RESETN; 2 of 357 endpoints miss
    FAIL  crossings    7 of 9 items passed
          fail unlisted/func: 1 crossings with no [[crossing]] entry: clock_select (clk_core) to status_sync.sync_ff1[1] (clk_bus)

and on run 7 also:

    fail slew/func/SS: 15 pins over; worst _065084_/A 0.1159 ns (at most 0.1), _098589_/CON 0.1159 ns (at most 0.1)

The judge (`make fft-judge-start`, one fresh sta process a scene on
sign-off's SPEF), in ps:

| Scene | Run 6 setup WNS | Run 6 setup TNS | Run 6 hold WNS | Run 7 setup WNS | Run 7 setup TNS | Run 7 hold WNS | Run 7 slew |
| --- | --- | --- | --- | --- | --- | --- | --- |
| func/slow | -29.73 | -324.68 | 42.37 | -11.93 | -71.02 | 34.83 | 15 |
| func/fast | 108.15 | 0 | 6.41 | 113.47 | 0 | 5.60 | 0 |
| half/slow | -18.54 | -262.23 | -125.47 | -8.75 | -46.57 | -153.99 | 15 |
| half/fast | 108.15 | 0 | -82.73 | 113.47 | 0 | -96.70 | 0 |

## Cause and next step

The repair after the clock tree and at global route took 55 and 43 minutes
against run 4's 136, on another machine, and left the core paths at -30 and
-12 ps. Why the repair reached so much more than in run 4 was not traced.
The new limits change what it starts from (no net above 100 ps of
transition, no fanout above 32) and the netlist gained one register. The
two runs put the zero-slack period near 1340 ps with a slope of about 0.9
ps of WNS per ps of period, close to the reduced block's 0.95 (840 to 780
ps). The middle of the window is then about 1300 ps, so runs 8 and 9 were
started together at 1290 and 1310 ps.

Run 7 also shows that the stock flow's repairs, which work on estimated
parasitics, can leave slew violations after the route: 15 pins of one net
reach 115.9 ps at the slow corner against the 100 ps limit.

The crossing that sign-off found unlisted (the clock select in effect into
the status synchronizer) had been covered by the old entry for the
unregistered busy bit, which named the whole status synchronizer. It is now
listed with the other single-bit levels, and the check passes 9 of 9 on run
6.

## Stage times

| Stage | Run 6 (min) | Run 7 (min) | Peak memory (GB) |
| --- | --- | --- | --- |
| Synthesis | 2.1 | 2.0 | 0.8 |
| Floorplan and SRAM placement | 5.4 | 5.3 | 0.9 |
| Placement | 8.5 | 8.4 | 1.5 |
| Clock tree and repair | 30.8 | 23.4 | 1.8 |
| Global route and repair | 24.8 | 19.7 | 2.3 |
| Detailed route | 26.7 | 29.8 | 15.8 |
| Fill, final report and GDS | 2.5 | 2.7 | 2.4 |

Both flows ran side by side on a 15-core machine.

## Not checked

The databases are kept in the build cache only. Neither run was drawn, and
the decks (drc, lvs), the bench and gate-level simulation were not run on
them.
