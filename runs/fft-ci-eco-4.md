# Reduced fft, trials through pi models

Run with `make eco-ci` (one routed round) on the reduced fft start, with the
code of commit 580f6fb, in which a worker sets each edited net's pi model and
Elmore delays on its driver instead of reading a SPEF fragment. The machine
also ran the full-size flow and a planner run on the full-size layout.

## Why

A SPEF fragment makes the timer recompute every delay in the block. On the
reduced fft that cost 4.7 s a trial, and on the full-size layout of run 1
(57,184 cells) the electrical pass took 16 trials in 329 s, and a resize with
moving pins took about 20 s. With the models, the timer recomputes only the
delays behind the edited drivers. A net put back to its start text gets back
the timer's own model, kept from before its first edit, and the trial tests
find every slack unchanged after an undo.

## Result

Every bar is met, as in `fft-ci-eco-3.md`, and the plan took 25 s instead of
492 s:

| Scene | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|
| func/slow, start | -10.00 | -26.27 | 34.49 | 0 |
| func/slow, after | -2.06 | -2.38 | 34.49 | 0 |
| half/slow, start | -0.69 | -1.27 | -104.47 | -208.95 |
| half/slow, after | -0.18 | -0.18 | 34.49 | 0 |
| half/fast, start | 110.56 | 0 | -64.44 | -128.89 |
| half/fast, after | 110.38 | 0 | 7.03 | 0 |

    ecofix: setup: 7 edits kept, 67 trials in 17.5 s (3.8 trials/s), 0.09 um2 added
    ecofix: hold: 12 edits kept, 27 trials in 7.0 s (3.8 trials/s), 0.12 um2 added
    ecofix: round 1: estimate error on 29 edited nets: slew 1.92 ps (90%), 0.57 ps mean,
            cap 0.3% of its limit (90%), endpoint slack lost 8.73 ps (90%, worst scene) on 12 endpoints
    ecofix: round 1: 8 of 8 bars met, 0 hard violations, WNS lost 0.00 ps, slow TNS -2.6 ps

The round kept 19 edits (3 Vt swaps, 12 resizes, 1 pin swap, 3 delay cells)
for 0.20 um2. The trials took 107 ms each.

## Time

| Phase | Time (s) |
|---|---|
| Plan | 25.0 |
| Check | 2.4 |
| Route | 1,641.5 |
| Measure | 36.0 |

The route phase is now nearly all of the run. Of its 27 minutes, 13 went to
the pin-access check on the edited database, which ran on one thread, and 13
to the router itself on 4 threads. The check now runs on the route's threads
(`ECOFIX_THREADS`), and CI gives the route the reduced flow's 10 cores; neither
change was measured in this run.

## Not checked

The judge and sign-off were not run on this result. The reduced fft's pin
models use the range of each pin's capacitance over rise and fall, and were
compared with the timer's own reduction only on the basic case.

![Placement of the result, edited cells in red](fft-ci-eco-4.png)

The picture was drawn with `make picture` from the result and its change list.
