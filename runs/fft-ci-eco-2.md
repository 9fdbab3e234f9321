# Reduced fft, routed ECO round with clock wires held

Run on the rebuilt reduced fft start with `make eco-ci` (one routed round), on
the code of commit b5d0e61, then judged with `make judge-ci` on the code of the
next commit. The machine was shared with the full-size flow, so times are
longer than an idle machine gives.

## Start and result

The rebuilt start misses setup at the slow corner in both modes and misses
hold in mode half on the datapath reset synchronizer.

| Scene | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Hold count |
|---|---|---|---|---|---|
| func/slow, start | -10.00 | -26.27 | 34.49 | 0 | 0 |
| func/slow, after | -9.08 | -22.84 | 34.49 | 0 | 0 |
| half/slow, start | -0.69 | -1.27 | -104.47 | -208.95 | 2 |
| half/slow, after | -0.69 | -1.27 | 34.49 | 0 | 0 |
| half/fast, start | 110.56 | 0 | -64.44 | -128.89 | 2 |
| half/fast, after | 110.56 | 0 | 7.03 | 0 | 0 |

The judge, timing each scene of the result in its own sta process on a fresh
extraction, gives func/slow -9.08 / -23.73, half/slow -1.13 / -2.16, and hold
WNS 34.49 (slow) and 7.03 (fast) with no hold violation.

## What happened

    ecofix: route: routed in 681 s, 0 unrouted, 0 router markers, 0 retried, 0 other nets changed
    ecofix: route check: ok, 12803 nets, 0 unrouted, 0 missing from the SPEF, 0 markers (start 0)
    ecofix: round 1: estimate error on 27 edited nets: slew 1.89 ps (90%), cap 0.3% of its limit (90%),
            endpoint slack lost 0.95 ps (90%, worst scene) on 25 endpoints
    ecofix: round 1: kept as the best so far

The hold pass kept 12 edits (delay cells and resizes ahead of the reset
synchronizer, 0.12 um2). No net outside the edits changed its wires, so the
clock-wire hold of the route worked here. The prediction matched the
measurement within about 1 ps.

The setup pass kept only two pin swaps from 38 trials and removed 13% of
func/slow's TNS against a target of 60%. Both slow scenes miss the TNS bar.
The route phase took 1,399 s, of which the detailed route was 681 s and the
marker audits at three tile sizes most of the rest. The plan took 338 s at
about 4.3 s a trial, because most trials read a SPEF fragment.

## Not checked

Sign-off was not run on this result. The cause of the weak setup pass is not
yet known.
