# ldpc decoder, second release run

`make release RELEASE_BLOCK=ldpc` ran from a clean clone of commit 5d02c78
with an empty HOME and only PATH, FLOW_HOME, PYTHON_EXE and LANG set. Its
tool code is that of cd66b29, which split the noise figure into
`noise_ps` for setup and `hold_noise_ps` for the hold guard band. The build
folder held the frozen start (`ldpc-start-1.md`) and the stages through
noise-ps that a clean clone of 63dfbaf had run (`noise-ps-split-1.md`);
their content keys matched, so the release skipped them and began at the
eco stage. The fft's release (`fft-release-2.md`) ran beside it the whole
time, and unit test runs took four to nine more cores for the first
two hours (load average 17 to 25 on 15 cores). Both releases ran at nice
-5.

This is the second attempt on the func/slow TNS bar, which the first
release missed (`ldpc-release-1.md`). It was planned on the start first,
one round with no route, with the measured 21.3 and 10.1 ps: 54 edits,
func/slow TNS predicted -138.76 ps, no electrical violation, in 34 minutes
and 1.4 GB. The 21 endpoints left in that plan were all in one path group,
the decoder lanes' `app_new`, `app_read` and `search_magnitude` registers
on `clk_decoder`. The hold pass made 22 edits there against the first
release's 1,692, so the release was routed as planned.

## Result

Judged in fresh processes on sign-off's SPEF of the result (release stage
eco-judge), against the start judged the same way:

| Bar | Start | After | Limit | Met |
| --- | --- | --- | --- | --- |
| Slew and capacitance, every scene | 0 | 0 | 0 | yes |
| Hold, fast corner | 0, WNS +8.40 ps | 0, WNS +10.12 ps | 0 | yes |
| Setup TNS, func/slow | -3,875.31 ps | -147.32 ps, 96.2% removed | -1,550.12 ps | yes |
| Setup TNS, sync/slow | 0 | 0 | 0 | yes |
| Setup WNS, func/slow | -54.93 ps | -14.64 ps | no worse | yes |
| Area | 4,454.45 um2 | +2.57 um2 (0.06%) | +133.63 um2 (3%) | yes |

    scene           setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap fanout
    func/slow          -14.64      -147.32     26      23.65         0.00      0      0      0      0
    func/fast          192.61         0.00      0      10.12         0.00      0      0      0      0
    sync/slow          133.01         0.00      0      23.65         0.00      0      0      0      0
    sync/fast          357.88         0.00      0      10.12         0.00      0      0      0      0

The summary reads `release: every bar met (60 bars)`. The tool's own
figures after round 1's route are the judge's to the hundredth of a ps.
Sign-off's slew and capacitance items pass at both corners, and every ECO
group passes but slack, which stays open by design (26 of 6,602 endpoints).

The noise reference, the same nets rerouted on the start with no edit,
moved func/slow's TNS from -3,875.31 to -3,889.46 ps, so measured from it
the edits removed 96.2% as well.

## Decks

| Check | Start | Result | Noise reference |
| --- | --- | --- | --- |
| drc | pass, 12,166 stock markers | pass, 12,164 | pass, 12,172 |
| lvs | pass | pass | pass |
| antenna | not applicable | not applicable | not applicable |

Every drc rule's count on the result is at or below the noise reference's
(M4.S.5: 243 against 251), on the same 36 of 121 windows.

## Rounds

| Round | Edits | Plan | Route | func/slow TNS predicted, measured |
| --- | --- | --- | --- | --- |
| 1 | 54 (22 electrical, 10 setup, 22 hold) | 1,693 s | 3,626 s | -138.76, -147.32 ps |
| 2 | 49 (47 electrical, 0 setup, 2 hold) | 1,779 s | 1,553 s | -140.03, -165.76 ps |

Round 2 ranked below round 1 (its route lost 25.74 ps of TNS), no bar
moved, and ecofix fell back to round 1. Round 1's held route stalled at 3
markers after 30 iterations (1,533 s), the release attempt at 2 after 30
(1,081 s), and the guarded route finished clean in 618 s. Round 2's held
attempt stalled at 2 after 20 iterations (909 s) and its release attempt
finished clean in 371 s. The estimate error on round 1's 101 edited nets
was 4.95 ps of slew and 0.5% of capacitance (90th percentiles), and 0.39
ps of endpoint slack.

![The result's placement, its edits in red](ldpc-release-2.png)

## Violations left

The 26 func/slow endpoints left (worst -14.64 ps) are all `unimproved`:
their candidates cost WNS elsewhere on the shared lane paths or gained
less than `noise_ps` of TNS, and no round ran out of time or area. The bar
needs none of them.

## Time and memory

| Stage | Time |
| --- | --- |
| eco | 8,907 s |
| eco-signoff, eco-judge, eco-stream, eco-decks | 209, 25, 10, 287 s |
| noise, noise-signoff, noise-judge, noise-stream, noise-decks | 1,113, 186, 28, 11, 220 s |
| compare | 2,759 s |
| whole release, stored stages skipped | 3 h 15 min |

| Process | Peak |
| --- | --- |
| Controller | 725 MB |
| Scene worker | 1,371 MB |
| Clock checker | 1,293 MB |
| Route | 9,147 MB |
| Route check | 7,208 MB |
| Noise route | 9.4 GB |
| Release's largest child (GNU time) | 10.2 GB |

## Comparison run

OpenROAD's `repair_timing` on the start's own parasitics ended, as in the
first release, at func/slow WNS -51.77 ps and TNS -2,940.45 ps (24.1% cut).

## What changed since the first release

Only the hold guard band: 10.1 ps measured for hold against the 21.3 ps of
setup, so the hold pass padded 22 endpoints instead of 1,441, and no pin
missed its slew limit after either round's route. A trial is still held
to zero slew slack rather than to the electrical band, so the failure of
the first release is rarer now but not ruled out.

Not run: sign-off's groups other than timing, placement, routing, frozen
and equivalence on the result (bench, coverage, power, IR drop and the
rest), and a timing of the release on an idle machine.
