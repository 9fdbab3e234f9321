# Full-size fft, second release run

`make release` ran on the frozen full-size start (`fft-start-9.md`, core
clock 1310 ps, commit 051408f) from a clean clone of commit cd66b29, with
an empty HOME and only PATH, FLOW_HOME, PYTHON_EXE and LANG set. It is the
fft's first release on the tool code of the second release: the setup pass
goes on past its target within `setup_minutes`, the noise figure is taken
over the checks near their bar and split into `noise_ps` (setup) and
`hold_noise_ps` (hold band), the held route stops on a stall and releases
held wires, and the decks run on the result and the noise reference. The
build folder held the start's stages through noise-ps from a clean clone
of 63dfbaf (`noise-ps-split-1.md`, 19.1 and 8.2 ps); their keys matched,
so the release began at the eco stage.

The ldpc's release (`ldpc-release-2.md`) ran beside it, as X5 allows (the
two routes' scaled peaks add to 39.3 GB), and unit test runs took four to
nine more cores during the setup pass (load average 17 to 25 on 15
cores). The release ran at nice -5 from its 27th minute. The setup pass
made 564 trials in its 60 minutes (0.2 a second), where release 1.0
reached the bar in 39.

## Result

Judged in fresh processes on sign-off's SPEF of the result (release stage
eco-judge), against the start judged the same way:

| Bar | Start | After | Limit | Met |
| --- | --- | --- | --- | --- |
| Slew violations, every scene | 4 in func/slow and half/slow | 0 | 0 | yes |
| Capacitance violations, every scene | 0 | 0 | 0 | yes |
| Hold, fast corner | half/fast 2 endpoints, WNS -92.30 ps; func/fast WNS +4.64 ps | 0, WNS +8.54 ps in both modes | 0 | yes |
| Setup TNS, func/slow | -1,047.80 ps | -399.96 ps, 61.8% removed | -419.12 ps | yes |
| Setup TNS, half/slow | -198.81 ps | 0, 100% removed | -79.52 ps | yes |
| Setup WNS, func/slow | -84.53 ps | -62.28 ps | no worse | yes |
| Setup WNS, half/slow | -19.42 ps | +6.41 ps | no worse | yes |
| Area | 7,408.83 um2 | +14.23 um2 (0.19%) | +222.26 um2 (3%) | yes |

    scene           setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap fanout
    func/slow          -62.28      -399.96     15      29.54         0.00      0      0      0      0
    func/fast          114.26         0.00      0       8.54         0.00      0      0      0      0
    half/slow            6.41         0.00      0      29.54         0.00      0      0      0      0
    half/fast          114.26         0.00      0       8.54         0.00      0      0      0      0

The func/slow TNS bar is met by 19.2 ps, against 7.3 ps in release 1.0.
The noise reference moved func/slow's TNS from -1,047.80 to -1,025.63 ps
and half/slow's from -198.81 to -196.29 ps; measured from it the edits
removed 61.0% of func/slow's TNS (release 1.0: 59.97%). The tool's own
figures after round 2's route are the judge's to the hundredth of a ps.
Sign-off's slew and capacitance items pass at both corners, and every ECO
group passes but slack, which stays open by design (15 of 6,748
endpoints).

The summary reads `release: every bar met (60 bars)`.

## Decks

| Check | Start | Result | Noise reference |
| --- | --- | --- | --- |
| drc | pass, 12,861 stock markers | pass, 12,856 | pass, 12,859 |
| lvs | pass | pass | pass |
| antenna | not applicable | not applicable | not applicable |

All three ran on the same 40 of 196 windows.

## Rounds

| Round | Edits | Plan | Route | func/slow TNS predicted, measured |
| --- | --- | --- | --- | --- |
| 1 | 185 (108 electrical, 53 setup, 24 hold) | 3,943 s | 3,922 s | -398.86, -405.75 ps |
| 2 | 96 (95 electrical, 1 hold) | 412 s | 2,297 s | -402.94, -399.96 ps |

Round 2 had no setup time left and repaired the nets inside the electrical
band that round 1's route had left (slew band 23.0 ps after the measured
error). It ranked above round 1, no bar moved by more than 1% of the
start's TNS, and the rounds ended. Of the 281 edits, 203 have a slew
reason (the electrical band), 53 setup and 25 hold; 28 are Vt swaps of
clock buffers.

Round 1's held attempt ran 51 iterations (2,836 s): its markers fell to 9
at the 5th iteration, rose to 11 to 13, and the stop rule ended it only
when they came back to 9. The release attempt (34 nets released) then
finished clean in 627 s. Round 2's held attempt stalled at 3 markers after
20 iterations (1,336 s) and its release attempt (13 nets) finished clean
in 495 s. The estimate error on the edited nets was 3.87 and 3.82 ps of
slew and 0.5 and 0.4% of capacitance (90th percentiles), and 0.33 and
0.05 ps of endpoint slack.

![The result's placement, its edits in red](fft-release-2.png)

## Violations left

Of the 15 func/slow endpoints left (worst -62.28 ps, all `product_*_q`
registers of the twiddle rotators in stages 1, 3, 5 and 7), 14 carry
`pass_limit`: the setup pass spent its 60 minutes with candidates still
untried for them. One (-0.31 ps) is `unimproved`. The bar needs none of
them.

## Time and memory

| Stage | Time |
| --- | --- |
| eco | 10,998 s |
| eco-signoff, eco-judge, eco-stream, eco-decks | 377, 64, 13, 383 s |
| noise, noise-signoff, noise-judge, noise-stream, noise-decks | 2,240, 328, 43, 13, 245 s |
| compare | 3,773 s |
| whole release, stored stages skipped | 4 h 06 min |

| Process | Peak |
| --- | --- |
| Controller | 1,054 MB |
| Scene worker | 2,090 MB |
| Clock checker | 1,964 MB |
| Route | 19,792 MB |
| Route check | 12,682 MB |
| Noise route | 11.7 GB |
| eco stage (GNU time) | 20.3 GB |

The route's 19.8 GB is below the 26.4 GB that X5 scaled from the ldpc.

## Comparison run

OpenROAD's `repair_timing` on the start's own parasitics repaired mode func
with the tree built (38 buffers added, 585 cells resized, 11 removed) and
rerouted the nets whose pins changed. This is its first full-size run with
the set-up that finding L11 fixed; release 1.0's ended at -62,767 ps. Judged
like the result:

| Scene | Start | Comparison run | ecofix |
| --- | --- | --- | --- |
| func/slow TNS, WNS | -1,047.80, -84.53 ps | -713.31, -85.82 ps | -399.96, -62.28 ps |
| half/slow TNS, WNS | -198.81, -19.42 ps | -167.67, -17.17 ps | 0, +6.41 ps |
| Hold, fast corner | 2 endpoints | 2 endpoints | 0 |
| Slew, slow corner | 4 | 2 | 0 |

It cut func/slow's TNS by 31.9% and left half's hold misses, which it does
not repair.

Not run: sign-off's groups other than timing, placement, routing, frozen
and equivalence on the result (bench, coverage, power, IR drop and the
rest), and a timing of the release on an idle machine.
