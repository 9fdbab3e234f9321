# Reduced fft, with the SPEF read before the SDC

Run with `make eco-ci` (one routed round, 6 route threads) on the reduced fft
start, with the code of commit 59d3940. The workers now read each scene's SPEF
before its SDC, as sign-off and the judge do, and reduce edited nets with each
edge's pin capacitance from Liberty. The machine also ran the full-size flow
and two full-size routes.

## Why

The block's SDC sets its port budgets against the register whose clock
arrival is nearest the mean, timed while the SDC is read. Read before the
SPEF, the workers chose that register from arrivals without wire parasitics
and timed the output ports up to 1.5 ps worse than the judge. In
`fft-ci-eco-4.md` the tool's start TNS of func/slow was -26.27 ps where the
judge read -27.16 ps.

## Result

The tool's figures and the judge's now agree to the hundredth of a ps, at the
start and after the round:

| Scene | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|
| func/slow, start | -10.00 | -27.16 | 34.49 | 0 |
| func/slow, after | -2.06 | -2.89 | 34.49 | 0 |
| half/slow, start | -1.13 | -2.16 | -104.47 | -208.95 |
| half/slow, after | -0.41 | -0.64 | 34.49 | 0 |
| half/fast, start | 109.84 | 0 | -64.44 | -128.89 |
| half/fast, after | 109.46 | 0 | 7.03 | 0 |

    ecofix: round 1: estimate error on 31 edited nets: slew 1.28 ps (90%), 0.40 ps mean,
            cap 0.2% of its limit (90%), endpoint slack lost 7.15 ps (90%, worst scene) on 12 endpoints
    ecofix: round 1: 8 of 8 bars met, 0 hard violations, WNS lost 0.00 ps, slow TNS -3.5 ps

Every bar is met: func/slow's TNS fell by 89%, half/slow's by 70%, hold is
clean in every scene and no slew or capacitance limit is crossed. The round
kept 20 edits (3 Vt swaps, 13 resizes, 1 pin swap, 3 delay cells).

    judge: func/slow  -2.06  -2.89  4   34.49  0.00  0
    judge: half/slow  -0.41  -0.64  2   34.49  0.00  0
    judge: half/fast 109.46   0.00  0    7.03  0.00  0

| Phase | Time (s) |
|---|---|
| Plan | 72.6 |
| Check | 7.8 |
| Route | 1,287.1 |
| Measure | 51.3 |

The plan took 119 trials at 287 ms each, slower than in `fft-ci-eco-4.md`
because the machine's load averaged over 20 on 15 cores during this run.

![Placement of the result, edited cells in red](fft-ci-eco-5.png)

## Sign-off

`make signoff-ci` on the result passed placement, parasitics, electrical,
corners, frozen, equivalence, routing, clocks, constraints, exceptions and
SDC. Slack stays open with 45 of 48 items passed: the setup endpoints left at
-2.06 ps (func/slow) and -0.41 ps (half/slow), which the bars allow.

    OPEN  slack        45 of 48 items passed, 58 s
    PASS  frozen       3 of 3 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  routing      4 of 4 items passed, 122 s

## Not checked

The noise reference and the comparison run were not run on this result.
