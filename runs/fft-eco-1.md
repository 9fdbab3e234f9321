# Full-size fft, ecofix end to end on the frozen start

This is the first run of ecofix with all its rounds on the frozen full-size
start (`fft-start-4.md`: 57,445 cells, 1380 ps core, setup WNS -101.7 ps at
func/SS). It ran with `make fft-eco` and `ECOFIX_THREADS=12`, code of commit
1c3c37a and the fft run file of 85116b8 (20 setup sweeps, the default three
rounds). The machine also ran the planner experiments of `fft-plan-2.md` and
the work of other engineers during the run.

## Result

| Bar | Start | After | Met |
| --- | --- | --- | --- |
| Slew and capacitance, both corners | 0 | 0 | yes |
| Hold, fast corner (removal included) | half/fast 2 endpoints, WNS -71.8 ps | 0, WNS +8.6 ps | yes |
| Hold, slow corner | half/slow 2 endpoints, WNS -103.8 ps | 0, WNS +1.8 ps | yes |
| Setup TNS, func/slow | -811.1 ps | -352.9 ps, 56.5% removed | no, bar -324.4 ps |
| Setup TNS, half/slow | -470.8 ps | -254.1 ps, 46.0% removed | no, bar -188.3 ps |
| Setup WNS, func/slow | -101.7 ps | -59.7 ps | yes |
| Setup WNS, half/slow | -26.8 ps | -11.7 ps | yes |
| Area | 7,158.4 um2 | +3.54 um2 (0.05%) | yes, limit 214.75 um2 |
| Router markers | 0 | 0 | yes |

The figures are the tool's, measured on its own extraction after each
route. The judge, in one fresh sta process per scene on sign-off's SPEF of the
result, gives the same figures to the hundredth of a ps:

    scene           setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap fanout
    func/slow          -59.73      -352.94     35       1.80         0.00      0      0      0      0
    func/fast           92.02         0.00      0       8.62         0.00      0      0      0      0
    half/slow          -11.70      -254.12     31       1.80         0.00      0      0      0      0
    half/fast           92.02         0.00      0       8.62         0.00      0      0      0      0

Sign-off 1.6d (`make fft-eco-signoff`, groups timing, placement, routing,
frozen and equivalence) passes every group but slack, which stays open by
design with the setup misses above. The removal misses of the start are gone:

    PASS  placement    4 of 4 items passed
    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        45 of 48 items passed
          fail setup/func/SS: -0.059734 ns ... 4 of 6747 endpoints miss, by 0.09882 ns in all
          fail output_setup/func/SS: -0.011697 ns ... to out_re[8]; 31 of 68 endpoints miss, by 0.2541 ns in all
          fail output_setup/half/SS: the same 31 ports
    PASS  routing      4 of 4 items passed
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Sign-off's routing check does not hold the four widened nets to their rule's
double spacing; the router checker of the ECO route does, and found no
marker.

## Rounds

| Round | Edits | Predicted func/slow TNS | Measured func/slow TNS | Measured half/slow TNS | Routed nets | Other nets changed |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 119 | -485.2 ps | -442.4 ps | -292.0 ps | 257 | 50 |
| 2 | 20 | -386.3 ps | -352.9 ps | -254.1 ps | 49 | 12 |
| 3 | 0 | | | | | |

Round 1 kept 105 setup edits and 14 hold edits, which cleared the two
removal misses of mode half with delay cells and resizes in front of them.
Round 2 kept 11 setup edits and 9 hold edits that raised the fast corner's
hold WNS from 7.2 to 8.7 ps, past the guard band. Over both rounds the 139
edits are 83 resizes, 27 pin swaps, 15 Vt swaps, 4 clones, 4 widenings, 3
buffers and 3 delay cells. Round 3, the last, plans no setup by rule, found
no hold or electrical work and routed nothing, so the run fell back to round
2, its best. The route measured more gain than the plan predicted in both rounds (43 and 33 ps of func/slow TNS).

## Time and memory

| Phase | Round 1 | Round 2 | Round 3 |
| --- | --- | --- | --- |
| Plan | 1,130 s | 478 s | 3 s |
| Check | 11 s | 14 s | 16 s |
| Route | 2,033 s | 1,935 s | |
| Measure | 101 s | 108 s | |

The whole run took 1 h 42 min (wall clock of `make fft-eco`), within the plan's
150 minutes for three rounds because round 3 routed nothing. A trial took
500 ms on average over 2,220 trials. In round 1's route the access points
took 5 minutes and the detailed router 25.7 minutes, of which its first two
passes over the whole die took 10.3 and 11.1 minutes for 257 nets. The largest
process was the router at 17.1 GB (17.5 GB maximum resident size of the run).

## Estimate error

| Round | Nets | Slew error (90%) | Capacitance error (90%) | Endpoint slack lost (90%, worst scene) |
| --- | --- | --- | --- | --- |
| 1 | 257 | 1.56 ps | 0.2% of the limit | 1.68 ps on 332 endpoints |
| 2 | 49 | 8.35 ps | 1.2% of the limit | 0.69 ps on 256 endpoints |

## What limits it

After round 2 the misses are 4 core endpoints (98.8 ps of func/slow's TNS)
and 31 output ports of `clk_sample` (254.1 ps in each slow scene), all marked
`unimproved`. The port paths run through the output FIFO's read pointer and
the 45-load net `net8297`, whose wire the planner could not shorten
(`fft-plan-2.md`). A third round of setup edits was not tried in this run,
because the last of three rounds plans no setup; the run file now asks for
four rounds.

## Picture

`make picture PICTURE_DB=build/fft/eco/out/final.odb PICTURE_CHANGES=build/fft/eco/out/changes.tcl`,
edited cells in red (the clusters at the lower left are the output FIFO and
its port paths):

![placement](fft-eco-1.png)

## Noise reference

The noise reference (`make fft-noise`, `ECOFIX_THREADS=6`) routed the same
nets on a copy of the start, round by round and with no netlist change: 250
nets in round 1 and 46 in round 2, the run's 10 new nets left out. It took
1 h 40 min beside other runs (routes of 3,121 and 2,497 s), 15.8 GB at most.
It was judged like the result, with sign-off's SPEF:

| Scene | Start setup WNS / TNS | Noise setup WNS / TNS | Start hold WNS | Noise hold WNS |
| --- | --- | --- | --- | --- |
| func/slow | -101.67 / -811.11 ps | -112.63 / -713.94 ps | 2.85 ps | 1.91 ps |
| func/fast | 82.34 / 0 ps | 89.60 / 0 ps | 5.02 ps | 4.03 ps |
| half/slow | -26.80 / -470.84 ps | -18.36 / -363.46 ps | -103.76 ps | -104.50 ps |
| half/fast | 82.34 / 0 ps | 89.60 / 0 ps | -71.81 ps | -72.13 ps |

The reroute alone moved func/slow's WNS by 11.0 ps, more than the 7 ps that
`noise_ps` assumes, and lowered both slow scenes' TNS by about 100 ps (12%
and 23% of the start's). Why the route alone improves TNS this much was not
traced (the total wire length hardly moved, 203,400 to 203,370 um by
sign-off), but it means that part of the result's gain comes from the route
rather than from the edits.
The result's WNS (-59.7 ps) is still 42 ps better than the start's, and its
TNS is 361 ps (func/slow) and 109 ps (half/slow) better than the noise
reference's.

The router's checker found 1 marker on the noise reference and none on the
result. Sign-off agrees: its routing check fails the noise reference on one
short on M2 between `_039765_` and the held clock net `clk_core_regs`, and
passes the result.

    FAIL  routing      2 of 4 items passed
          fail shorts: 1 shorts: _039765_ to clk_core_regs on M2 at 8.523 20.745 um

So the result's DRC is no worse than a reroute with no edits. The same kind
of short, a rerouted net against held clock wires, was seen on a 16-point
reduced block in both its ECO and its noise route; the route check passes it
there because it compares with the noise, and the router's own checker on
the full-size result reports none.
