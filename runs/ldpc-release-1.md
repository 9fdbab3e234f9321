# ldpc release, run 1

`make release RELEASE_BLOCK=ldpc` from a clean clone of commit 0ad8c84 with
an empty HOME, on the frozen start of commit f01812d (copied into the
clone's `build/ldpc`, where the start rules reported it up to date). The
machine ran the fft's start and its noise measure and a CI rehearsal beside
it. The run returned the start unchanged: its first round cut func/slow's
TNS by 95.9% but added 17 slew violations, and its second round was dropped
by its own prediction check. The setup TNS bar is missed.

## Stages

| Stage | Time | Result |
| --- | --- | --- |
| start-signoff, start-judge, start-check | 204 s, 28 s, 0 s | all 31 figures agree with `runs/ldpc-start.figures` |
| start-decks | 175 s | drc and lvs pass, 12,166 stock markers on 36 of 121 windows, antenna not applicable |
| noise-ps | 2,648 s | pass 1 at 20 ps: 23.2 ps, does not fit; pass 2 at 47 ps over 17,965 nets: 21.3 ps, fits |
| eco | 8,201 s | result is the start, status 1 |
| eco-signoff, eco-judge, eco-stream, eco-decks | 150 s, 22 s, 11 s, 199 s | sign-off's frozen check could not run (below); decks as on the start |
| noise | failed at once | `ecofix noise` refused the change list, which holds no `eco::route` line |
| compare | 2,144 s | func/slow TNS -3,875.31 to -2,940.45 ps |
| summary | not run | the noise reference is missing |

The release process's largest child took 13.2 GB (GNU time), and the whole
release 3 h 43 min.

Both noise_ps passes were set by the same setup check,
`decoder.lane[1].node.write_record[3]$_SDFFCE_PP0P_/D` in func/slow (8.06 ps
at the start, -15.07 and then -13.22 ps after the noise routes).

## Rounds

Round 1 (plan 2,710 s, check 6 s, route 3,975 s, measure 47 s) kept 1,724
edits and added 74.50 um2 of the 133.63 um2 limit:

| Pass | Edits | Trials | Time |
| --- | --- | --- | --- |
| Electrical | 22 (slew band 21.3 ps) | 85 | 75 s |
| Setup | 10, predicted func/slow TNS -3,871.4 to -138.8 ps | 793 | 1,737 s |
| Hold | 1,692 (72.86 um2), guard band 21.3 ps | 3,484 | 898 s |

Six of the ten setup edits are Vt swaps of `clk_decoder` buffers (useful
skew), which carried most of the gain. The hold pass found 1,441 func/fast
endpoints below its 21.3 ps guard band, against a start hold WNS of 8.40 ps,
and padded them with 1,300 delay cells and 356 resizes, many of them
downsizes of drivers (`BUFx2` to `HB1xp67`, `NAND2x2` to `NAND2x1`,
`INVx1` to `INVxp33`).

Measured after the route, func/slow TNS was -159.80 ps (21.04 ps lost to
the route) and WNS -14.7 ps, with no hold violation, but 17 pins missed the
100 ps slew limit in both slow scenes:

    _30098_/B                             100.00  112.84  -12.84 (VIOLATED)
    place8539/Y                           100.00  112.51  -12.51 (VIOLATED)
    place7941/A                           100.00  101.75   -1.75 (VIOLATED)
    ...
    _30098_/Y                             100.00  100.42   -0.42 (VIOLATED)

Each of them sits on a net whose driver the hold pass had downsized. A hold
trial is refused only when it adds a slew violation, so these nets were
left within a few ps of the limit, and the route pushed them over. Round 1
therefore met 6 of 8 bars with 34 hard violations and ranked below the start
(7 of 8, none). Round 2 (plan 1,298 s) repaired 28 of those nets, kept no
setup edit and added 399 hold edits at a 23.8 ps band, and its prediction
still had 4 slew pins in each slow scene against the start's 0, so the check
dropped it and the rounds ended. ecofix fell back to round 0.

![Round 1's routed placement, its edits in red](ldpc-release-1.png)

The picture is of round 1's routed database, which the run did not keep.

## Held route at full size

| Attempt | Iterations | Ended | Markers on rerouted nets | Time |
| --- | --- | --- | --- | --- |
| Held | 28 | stalled, no new low for 16 iterations | 4 router, 3 checker | 1,879 s |
| Release (10 nets released) | 28 | stalled | 2 router, 1 checker | 1,072 s |
| Guarded | 6 | clean | 0 | 624 s |

The stop rule ended both attempts, but 16 iterations without a new low
still cost 31 and 18 minutes, so the route phase took 3,975 s where the
guarded attempt alone took 624 s. Release 1.0's round 1 on the fft took
2,898 s for 952 nets; this one routed 3,077.

## Memory

| Process | Peak |
| --- | --- |
| Controller | 746 MB |
| Scene worker | 1,516 MB |
| Clock checker | 1,293 MB |
| Route | 12,939 MB |
| Route check | 7,302 MB |
| noise_ps route (each pass) | 9,401 MB |

Scaled by standard cells (29,434 here), the route's 12.9 GB gives 26.4 GB
for the fft (60,121) and 28.9 GB for the widened fft (65,846), so those two
cannot run side by side under 40 GB, and either can run beside the ldpc.

## Sign-off and decks on the result

The result is the start's database, so sign-off's frozen check stopped with
`frozen.start is the final layout itself`. Every other ECO group passed but
slack (162 of 6,602 endpoints, the start's own), and the decks gave the
start's figures. The noise stage then failed, because `ecofix noise` refused
a change list with no round; it now takes such a list as the start itself.

## Comparison run

OpenROAD's `repair_timing` on the start's own parasitics, in mode func with
the tree built, rerouted 453 nets and ended at func/slow WNS -51.77 ps and
TNS -2,940.45 ps (135 endpoints), a cut of 24.1%, with no hold, slew or
capacitance violation.

## Causes and what changed

The hold guard band was set to noise_ps, which a setup check set, and the
setup moves of a reroute are two to four times the hold moves on every
start measured (hold 4.96 and 10.09 ps, setup 23.13 and 21.27 ps on this
one). The measure now gives a hold figure of its own, `hold_noise_ps`, for
the hold guard band. On this start's pass-2 tables it would be 10.1 ps
(`decoder.lane[15].node.q_delay[0][14]$_DFF_P_/D`), and 75 func/fast hold
checks of the start lie below 12.6 ps, against the 1,441 below round 1's
21.3 ps. That is not yet run. A hold or setup trial is still held to zero slew slack
rather than to the electrical band, so fewer hold edits make the same
failure rarer but do not rule it out.

Not run: the noise reference, its sign-off, judge and decks, and the
summary.
