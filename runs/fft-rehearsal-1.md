# Full-size fft, a routed round on run 1's layout

The full-size start is not yet frozen, so the tool was first run on the
routed database of run 1 (`fft-start-1.md`), read with the block's current
constraints (core period 1350 ps). That layout was built for 1400 ps and still
has run 1's synchronizer tie net, so its figures are not the start's and no
bar is judged on them. The run measures what the full size costs: time per
phase and per trial, memory, the estimate error, and the gain that the
planner predicts (review finding R15). The code was that of commit 580f6fb
with the access check of the following commit; the route had 6 threads and
ran beside the full-size flow.

## Planner alone

`ecofix run -no_route` first took 16 trials in 329 s for the electrical pass,
with each edited net read as a SPEF fragment. With pi models set on the
drivers the same pass took 41 s, and the whole plan 881 s:

    ecofix: setup: func/slow TNS -810.7 -> -632.2 ps predicted, 22.0% of the start's TNS removed, WNS -84.0 ps
    ecofix: setup: half/slow TNS -319.4 -> -268.9 ps predicted, 15.8% of the start's TNS removed, WNS -12.1 ps
    ecofix: setup: 112 edits kept, 952 trials in 813.8 s (1.2 trials/s), 3.12 um2 added

The planner predicts 22% of the 60% that the TNS bar needs, and it used 3 of
the 214 um2 left. Most sweeps after the third kept under ten edits. The failing
paths are already fast: of the pins on the 200 worst paths, 1,680 are SLVT,
130 RVT and 72 LVT, because the stock flow's repair steps had LVT and SLVT
open. The 33 output ports of `clk_sample` miss by 10 to 15 ps through a mux
of SLVT cells, and the product registers of the twiddle rotators sit behind
16-bit multipliers. The lever that the flow lacked and that would still act on
these paths is useful skew at the capture registers. It needs edits of clock
nets, which the tool's rules leave alone with their figures, so it was not
added.

## Routed round

| Scene | Setup WNS | Setup TNS | Hold WNS | Slew pins over |
|---|---|---|---|---|
| func/slow, start | -107.58 | -810.67 | 41.10 | 129 |
| func/slow, after | -83.49 | -625.59 | 41.10 | 68 |
| half/slow, start | -15.13 | -319.37 | 41.10 | 129 |
| half/slow, after | -11.23 | -261.08 | 41.10 | 68 |
| func/fast, start | 103.81 | 0 | 6.48 | 131 |
| func/fast, after | 103.94 | 0 | 7.44 | 68 |

    ecofix: route: routed in 2640 s, 0 unrouted, 0 router markers, 0 retried, 2 other nets changed
    ecofix: round 1: estimate error on 250 edited nets: slew 1.28 ps (90%), 0.72 ps mean,
            cap 0.2% of its limit (90%), endpoint slack lost 2.55 ps (90%, worst scene) on 720 endpoints

The measured TNS after the route, -625.6 ps, lies within 7 ps of the
predicted -632.2 ps. The round kept 114 edits (54 resizes, 31 pin swaps, 22 Vt
swaps, 5 clones, 2 buffers) for 3.31 um2. The 61 slew violations on `net5375`
were gone after the round, which cloned the net's driver and rerouted it; the
noise reference below shows that the reroute alone clears them. The 68 left are run 1's tie net on
dont-touch synchronizers, reported as `at_max_drive`, which run 2's flow no
longer builds.

| Phase | Time (s) |
|---|---|
| Plan | 965 |
| Check | 14 |
| Route (access check, router, audit, extraction) | 3,512 |
| Measure | 120 |
| Whole run, with loading | 4,919 |

A trial took 661 ms, a little under half of it in the workers and the rest in the controller's candidate and placement search. The
router took 44 minutes of the route phase, and its pin access ran twice, once
in the access check on the edited database (10 minutes on 6 threads) and once
in the router. The largest process was the router at 15.8 GB.

![Placement after the round, edited cells in red](fft-rehearsal-1.png)

## Judge and sign-off

The judge, in one fresh sta process per scene, read the start with sign-off's
own SPEF of run 1, and the result with a fresh extraction:

| Scene | Start WNS | Start TNS | After WNS | After TNS | TNS removed |
|---|---|---|---|---|---|
| func/slow | -107.58 | -762.11 | -83.49 | -577.02 | 24% |
| half/slow | -13.66 | -270.80 | -9.76 | -212.51 | 22% |
| func/fast hold | 6.48 | 0 | 7.44 | 0 | |

The judge's setup WNS of the core clock equals the tool's, but its TNS is
48.6 ps less negative in both slow scenes, at the start and after. The
difference lies on the 33 output ports of `clk_sample`, each about 1.5 ps
better in the judge and in sign-off (`output_setup` of run 1 gave -13.66 ps
and -270.8 ps, as the judge does) than in the tool's workers. The cause was
found after this run. The block's SDC sets its port budgets against the
register whose clock arrival is nearest the mean, and the workers read the
SDC before the SPEF, so they chose that register from arrivals without wire
parasitics. The workers now read the SPEF first, as sign-off and the judge
do, and on the reduced fft's start the tool's figures then equal the judge's
(func/slow -10.00 and -27.16 ps, half/slow -1.13 and -2.16 ps).

`signoff run signoff/fft.toml -D odb=... --only placement,routing` passed both
groups on the result (placement 4 of 4, routing 4 of 4 in 476 s). The frozen
check could not run, because run 1's database is no longer at the path that
the configuration names.

## Noise reference

`ecofix noise` routed the same 243 nets on the start with no netlist change
(the 7 new nets of the round left out) in 3,213 s, with no router marker. The
judge read the start and the noise database with fresh extractions:

| Scene | Start WNS | Start TNS | Noise WNS | Noise TNS |
|---|---|---|---|---|
| func/slow | -107.58 | -762.11 | -108.17 | -770.47 |
| half/slow | -13.66 | -270.80 | -14.82 | -274.77 |
| func/fast hold | 6.48 | 0 | 5.28 | 0 |

The reroute alone moved a worst slack by up to 1.2 ps and the slow TNS by 4
to 8 ps, against the round's 185 ps of TNS. It also cleared the 61 slew
violations of `net5375`, which the round had rerouted after cloning its
driver, so that net's old wire, not only its driver, caused them. The start's
judge figures from a fresh extraction equal those from sign-off's SPEF. The
noise run was started before its exit status was fixed and ended with status
1 after writing its database.

## Comparison run

`make compare` ran OpenROAD's own `repair_design` and `repair_timing` on the
same layout, with global-route parasitics as the stock flow's last repair
has, then routed the changed nets as ecofix does (the clock nets that the
repair changed included). The repair added 172 cells, resized 1,097 and
changed 4,977 nets, four of them clock leaf nets. The route took 3,868 s and
left no marker. The judge, on a fresh extraction:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS |
|---|---|---|---|---|
| func/slow | -246.61 | -60,144.44 | 373 | 41.28 |
| half/slow | -246.61 | -59,812.47 | 366 | 41.28 |
| func/fast | 21.92 | 0 | 0 | 6.45 |

The stock commands made every scene worse than the start. Setup at the fast
corner fell from 104 to 22 ps as well, which points at the rerouted clock leaf
nets rather than at the data paths; the cause was not traced further.

## Not checked

Only one round was routed. Timing, electrical and equivalence were not run
through sign-off on the result, and the comparison run's result was judged
but not signed off.
