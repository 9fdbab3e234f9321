# Reduced fft, every bar met in one routed round

Run on the reduced fft start with `make eco-ci` (one routed round) on the code
of commit 7c17c84, whose setup pass offers the capturing register's Vt and
resizes in both directions. The machine was shared with the full-size flow and
a CI rehearsal.

## Why the previous round missed setup

On the start, every combinational cell and launch register of the three
failing func/slow paths was already SLVT, put there by the stock flow's repair
steps. Only the capture registers (`DFFHQx4_ASAP7_75t_R`) were still RVT, and
the setup pass built candidates only from driver pins, so it had nothing to
try but pin swaps, whose Liberty estimate (15 to 17 ps) was far above what the
timer gave (about 1 ps). The pass now offers Vt swaps of both registers of a
path and every size of a cell, and lets the gain estimate choose.

## Result

| Scene | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Bars |
|---|---|---|---|---|---|
| func/slow, start | -10.00 | -26.27 | 34.49 | 0 | |
| func/slow, after | -2.06 | -2.06 | 34.50 | 0 | met (TNS target -10.5) |
| half/slow, start | -0.69 | -1.27 | -104.47 | -208.95 | |
| half/slow, after | +0.75 | 0 | 34.50 | 0 | met |
| half/fast, start | 110.56 | 0 | -64.44 | -128.89 | |
| half/fast, after | 110.16 | 0 | 7.03 | 0 | met |

    ecofix: route: routed in 746 s, 0 unrouted, 0 router markers, 0 retried, 1 other nets changed
    ecofix: round 1: estimate error on 31 edited nets: slew 1.26 ps (90%), cap 0.1% of its limit (90%),
            endpoint slack lost 7.15 ps (90%, worst scene) on 19 endpoints
    ecofix: round 1: 8 of 8 bars met, 0 hard violations, WNS lost 0.00 ps, slow TNS -2.1 ps

The round kept 21 edits (3 Vt swaps, 15 resizes, 3 delay cells) for 0.44 um2,
0.9% of the 49 um2 limit. func/slow's TNS fell by 92%, half/slow's by 100%, and
hold is clean in every scene. One endpoint is left at -2.06 ps, within the
setup bars. The plan took 492 s at 4.4 s a trial, and the route phase 1,597 s.

The slack error of 7.15 ps is hold slack lost against the prediction at the
slow corner, where hold has 34 ps to spare; setup lost nothing against its
prediction.

## Judge and sign-off

The judge, on a fresh extraction in one sta process per scene, gives func/slow
-2.06 / -2.06, half/slow +0.30 / 0, and hold WNS 34.50 (slow) and 7.03 (fast)
with no hold violation. `make signoff-ci` on the result:

    PASS  placement, parasitics, electrical, corners, frozen, equiv, routing,
          constrained, clocks, exceptions, sdc
    OPEN  slack        setup_slack_ns=-0.00206 hold_slack_ns=0.007032

The one setup endpoint left at -2.06 ps is the open slack item. The frozen
check confirms that only sizes, buffers and Vt changed, and equivalence is
proved.
