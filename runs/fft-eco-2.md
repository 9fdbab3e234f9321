# Full-size fft, ecofix with four rounds

The first full run (`fft-eco-1.md`) planned setup in two of its three rounds,
because the last round plans none, and its second round still removed 11% of
func/slow's start TNS. This run repeats it with the fft run file of aa44a1d
(four rounds, 20 sweeps), code of 996b2cc (the location split off), with
`make fft-eco FFT_ECO_DIR=build/fft/eco2` and `ECOFIX_THREADS=8`, beside the
noise reference, a CI rehearsal and other work.

Rounds 1 and 2 gave exactly the figures of the first run, so the plan is
repeatable. Round 3 kept 10 setup edits and round 4 found nothing to do.

| Scene | Start setup WNS / TNS | After round 2 | After round 3 | TNS removed |
| --- | --- | --- | --- | --- |
| func/slow | -101.67 / -811.11 ps | -59.73 / -352.94 ps | -52.18 / -332.77 ps | 59.0%, bar 60% |
| half/slow | -26.80 / -470.84 ps | -11.70 / -254.12 ps | -11.63 / -253.66 ps | 46.1%, bar 60% |

Hold stays cleared (fast-corner WNS +8.6 ps), no slew or capacitance
violation, 3.79 um2 added, 0 router markers. Round 3 took 480 s to plan and
2,181 s to route; the estimate error on its 23 edited nets was 1.96 ps slew
and 0.22 ps endpoint slack (90%). The whole run took 3 h 3 min on 8 route
threads with the machine shared, over the plan's 150 minutes.

Round 3 gained 20.2 ps of func/slow's TNS and almost nothing in half/slow,
whose misses are the 31 output ports of `fft-eco-1.md`. The TNS bar stays
missed in both slow scenes.

Not run: these figures are the tool's own, measured on its extraction after
each route. The judge and sign-off were not run on this result before the
session ended, and no noise reference was run for its third round.
