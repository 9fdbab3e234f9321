# Full-size fft, the release run from a clean clone

`make release` ran on the frozen full-size start (`fft-start-9.md`, core
clock 1310 ps, commit 051408f) from a clean clone of commit 453d137, with
an empty HOME, only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and
`ECOFIX_THREADS=10` set, and `FFT_FULL_CORES=8`:

    env -i HOME=... PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... ECOFIX_THREADS=10 \
        make release FFT_FULL_CORES=8

Its build folder held the start that a clean clone of fad5c56 rebuilt from
the block's sources (`fft-start-9.md`, section on the rebuild). A clean clone
of 52eaa65 began the same release 26 minutes earlier: it signed off and
judged the start, measured `noise_ps` and started the eco stage, and was
then stopped for the fix of 453d137 (setting the clocks again only after
edits on a generated clock's path). The clone of 453d137 found the keys of
the start, its sign-off, the figures check and noise-ps matching and
skipped them, judged the start again (its key holds lib/ecofix), and ran
everything after but the comparison run, which stopped on an error of
OpenROAD's repair (below) and ran again from a clean clone of b777c20,
whose `make release` then found every other key and wrote the summary.
The machine ran a CI rehearsal and a reduced ecofix run beside the first
hour of the eco stage, and a second CI rehearsal beside the comparison
run's route.

## Result

Judged in fresh processes on sign-off's SPEF of the result (release stage
eco-judge), against the start judged the same way:

| Bar | Start | After | Limit | Met |
| --- | --- | --- | --- | --- |
| Slew violations, every scene | 4 in func/slow and half/slow, 0 at the fast corner | 0 | 0 | yes |
| Capacitance violations, every scene | 0 | 0 | 0 | yes |
| Hold, fast corner | half/fast 2 endpoints, WNS -92.30 ps; func/fast WNS +4.64 ps | 0, WNS +19.99 ps in both modes | 0 | yes |
| Setup TNS, func/slow | -1,047.80 ps | -411.81 ps, 60.7% removed | -419.12 ps | yes |
| Setup TNS, half/slow | -198.81 ps | 0, 100% removed | -79.52 ps | yes |
| Setup WNS, func/slow | -84.53 ps | -62.75 ps | no worse | yes |
| Setup WNS, half/slow | -19.42 ps | +7.41 ps | no worse | yes |
| Area | 7,408.83 um2 | +15.99 um2 (0.22%) | +222.26 um2 (3%) | yes |

    scene           setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap fanout
    func/slow          -62.75      -411.81     15      40.42         0.00      0      0      0      0
    func/fast          114.31         0.00      0      19.99         0.00      0      0      0      0
    half/slow            7.41         0.00      0      40.42         0.00      0      0      0      0
    half/fast          114.31         0.00      0      19.99         0.00      0      0      0      0

The tool's own figures, measured on its extraction after round 2's route,
are the same to the hundredth of a ps. The removal misses of mode half at
the slow corner (-148.57 ps) are cleared as well (+40.42 ps).

The TNS bar in func/slow is met by 7.3 ps. Part of the cut is the route's:
the DRC noise reference (below), which reroutes the same nets on the start
with no edit, moved func/slow's TNS from -1,047.80 to -1,028.85 ps and
half/slow's from -198.81 to -178.31 ps. Measured from the noise reference
instead of the start, the edits removed 59.97% of func/slow's TNS (411.81
of 1,028.85 ps left), 0.03 percentage points short of 60%, and 100% of
half/slow's. The bar is set on the start, as the requirements give it, and
is met there; the margin that the edits alone bring is that thin.

## noise_ps

The noise-ps stage (code of 52eaa65, 923 s) found the 71 failing endpoints
of the two slow scenes, 836 nets on their paths, and routed 19,500 nets
with no edit (809 on failing paths, 18,691 neighbours within 1 um; 204
clock nets and 4 nets on dont-touch pins left out), every other wire held.
The route left 0 router markers. Over 57,256 endpoint checks the largest
move was again 20.174 ps, the figure of the earlier measure at 80a0c87
(`fft-eco-3.md`), on the same endpoint:

    release: worst move 20.174 ps: setup at core.stage[7].twiddle.rotator.product_re_cos_q[11]$_DFFE_PP_/D
             in half/slow, 1464.089 ps at the start and 1484.263 ps after the noise route of 19500 nets

The release's run file takes `option noise_ps 20.2` from this stage.

## Rounds

The tool's start figures equal the judge's. The run file gives four
rounds; the second met no further bar, so the rounds ended there and the
run kept round 2, its best.

| Round | Edits | func/slow TNS | half/slow TNS | func/slow WNS | Hold WNS, fast | Routed nets | Other nets changed |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Start | | -1,047.8 ps | -198.8 ps | -84.5 ps | -92.3 ps | | |
| 1, predicted | 649 | -415.7 ps (60.3%) | 0 (100%) | -63.1 ps | 20.2 ps | | |
| 1, measured | 649 | -416.3 ps (60.3%) | 0 | -62.7 ps | 19.3 ps | 952 | 18 |
| 2, measured | 95 | -411.8 ps (60.7%) | 0 | -62.7 ps | 20.0 ps | 179 | 4 |

Round 1 planned, in order:

- Electrical: with the band at noise_ps, 149 nets had less than 20.2 ps of
  slew slack at a corner; 133 were repaired (the 4 slew violations of the
  start among them), mostly by buffering, in 237 trials and 314 s.
- Setup: 41 edits in 2 sweeps, after which both slow scenes were at their
  targets and the pass stopped: 26 clock Vt swaps on 24 cells (the leaf
  `clkbuf_leaf_26_clk_sample` above the output FIFO's read pointer, which
  cleared all 27 output ports, and 23 branches and leaves of
  `clk_datapath` above the rotators' operand registers), and 15 data-path
  edits on the rotators' product registers. 209 trials in 2,334 s.
- Hold: 475 edits, 2.36 um2, planned to raise every fast-corner hold
  slack to the guard band of 20.2 ps (19.3 ps measured after the route): the two removal misses of mode half
  (`datapath_reset_sync`, -92.3 and -148.6 ps at the start) and the near
  misses, most of them at SRAM data and address pins.

Round 2 found 98 nets inside the electrical band, now 22.5 ps with round
1's measured estimate error, and repaired 68 of them, and raised 30 hold
endpoints under the band of 20.4 ps with 27 edits. It planned no setup,
since both scenes were at their targets.

Over both rounds the 744 edits are 390 resizes, 172 buffers, 115 delay
cells, 64 Vt swaps, 2 clones and 1 pin swap, adding 15.99 um2 (0.22% of
the start's 7,408.8 um2): 13.15 um2 by the electrical band, 2.65 um2 by
hold and 0.19 um2 by setup.

Estimate error after each route (the tool's own measure against its
extraction): round 1, on 952 rerouted nets, 2.33 ps of slew and 0.4% of
the capacitance limit (90th percentile), 0.17 ps of endpoint slack lost on
13,201 endpoints; round 2, on 179 nets, 3.55 ps, 0.6% and 0.02 ps.

![Placement of the result, edited cells in red](fft-eco-4.png)

## Violations left

The 15 setup endpoints left, all in func/slow, are the rotators' product
registers of stages 1, 3, 5 and 7 (worst
`core.stage[5].twiddle.rotator.product_im_sin_q[30]$_DFFE_PP_/D` at
-62.75 ps). The report gives each as `unimproved`: the setup pass stops
once every slow scene is at its target, so they were not worked after
sweep 2. None is unfixable by a figure that the run measured; the bar is a
cut of TNS, not zero slack. No hold, slew, capacitance or fanout violation
is left in any scene.

## Time and memory

| Phase | Round 1 | Round 2 |
| --- | --- | --- |
| Plan | 3,083 s (electrical 314 s, setup 2,334 s, hold 435 s) | 237 s |
| Check | 9 s | 7 s |
| Route | 2,898 s | 1,317 s |
| Measure | 59 s | 49 s |

The eco stage took 7,835 s (2 h 11 min), against the plan's 150 minutes
for a whole run; 2,103 trials at 747 ms on average. Its largest process
was round 1's held detailed route at 30.5 GB (GNU time's maximum resident
set of the stage: 31.2 GB). The guarded routes peaked at 16.1 and 16.2 GB,
round 2's held route at 11.8 GB, the controller at about 1 GB while the
routes ran. The workers' and clock checkers' memory was not recorded.

Each round's route was held first and fell back to guarded:

| Round | Held detailed route | Held result | Guarded detailed route | Route phase |
| --- | --- | --- | --- | --- |
| 1 (952 nets) | 2,008 s | 13 markers on rerouted nets | 339 s, 0 markers, 18 other nets changed | 2,898 s |
| 2 (179 nets) | 474 s | 3 markers on rerouted nets | 323 s, 0 markers, 4 other nets changed | 1,317 s |

Every marker of the held route was an M2 short between a net that the
round rerouted (mostly the output nets of its new buffers,
`ecofix_r1_net_*`) and a held wire of a net that it did not; the guarded
route resolved each by moving that held wire, which is why 18 and 4 other
nets changed. The router's marker count reached 13 at its 5th iteration
and never fell below it; the remaining iterations, most of the 33 minutes
of its 64, could not remove a short against a wire that it was not allowed
to move (10 of the 13 shorts were on a new buffer's output net).

A setup trial took 11.2 s on average (209 trials in 2,334 s), since a
clock trial times the edit and its undo in every scene worker and both
typical checkers in turn (about 6 s for a worker's or checker's trial and
up to 5 s for each undo, from the workers' request logs). The earlier run
at 6a755af, where the workers set the clocks again after every edit that
touched a clock net, was still in its second sweep after 95 minutes
(`fft-eco-3.md`); its register trials took about 9 s each.

## After ecofix

Sign-off 1.6d on the result (release stage eco-signoff, groups timing,
placement, routing, frozen and equivalence, 285 s):

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  slack        47 of 48 items passed
          fail setup/func/SS: -0.062747 ns ... 15 of 6748 endpoints miss, by 0.4118 ns in all
    PASS  routing      4 of 4 items passed
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

with parasitics, corners, constrained, exceptions, clocks and sdc passing
too. Slack stays open by design (`signoff/pending`), since the bar is a cut
of TNS. The run widened no net, so the routing note does not bear on it.

The DRC noise reference (release stage noise, 1,140 s, 16.5 GB) replayed
the change list's routes on the start with no netlist change: round 1's 723
nets and round 2's 118, each with the hold that the run kept (guarded),
leaving out the 229 and 61 nets that only the run's new cells have. It
ended with 0 router markers, the result's count as well. Its sign-off
fails electrical with 2 slew pins over 100 ps (`_056230_/A` and
`_099303_/SN`, 109.5 ps), which are the start's own violations left by a
reroute with no edit; the result has none.

The comparison run (release stage compare, not a bar) first stopped on
GRT-0013 inside OpenROAD's `repair_timing` after seven minutes, when the
resizer removed a buffer whose two nets the incremental global router
could not merge. From a clean clone of b777c20, which repairs without
buffer removal, it ran in 2,965 s: `repair_design` and `repair_timing`
(setup, then hold) on the start with global-route parasitics in mode func
added 199 cells and resized 942, and the ECO route rerouted 4,110 nets
(held, 1,782 s of detailed route and 8 markers, then guarded, 360 s, 0
markers, 22 other nets changed). Judged like the result:

    scene           setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap fanout
    func/slow         -242.56    -62766.93    374      29.13         0.00      0      2      0      0
    func/fast           17.50         0.00      0       4.64         0.00      0      0      0      0
    half/slow         -242.56    -62162.32    360    -148.59      -294.62      2      2      0      0
    half/fast           17.50         0.00      0     -92.31      -183.46      2      0      0      0

The stock repair, working on global-route estimates, made both slow scenes
far worse once routed, and left the removal misses of mode half, which it
does not see from mode func.

## Summary

`make release` from the clean clone of b777c20 then found every stage's
key and wrote the summary:

    stage summary: stored key 4e648c9115f03dbc75266eb2f0cd3c24a0170d2e
    release: every bar met (32 bars)

The 32 bars are the judge's slew, capacitance, hold, setup TNS and WNS of
every scene and the area, sign-off's slew and capacitance at both corners,
the router markers and every sign-off check against the noise reference,
and equivalence and frozen logic; all are met. The summary's own lines:

    start figures agree with the committed record (start-check)
    noise_ps measured on the start: 20.2 ps (noise-ps)
    sign-off verdicts: start FAIL, result PARTIAL, noise reference FAIL
    comparison run func/slow: setup WNS -242.56 ps, TNS -62766.93 ps; ecofix -62.75 ps, -411.81 ps (compare, not a bar)

## Stage times

| Stage | Clone | Started | Time |
| --- | --- | --- | --- |
| start-signoff, start-judge, start-check | 52eaa65 | 05:48 | 334 s for the sign-off (again, since the reduced block's period line in the shared SDC had changed), about 1 min for the rest |
| noise-ps | 52eaa65 | 05:55 | 923 s |
| start-judge | 453d137 | 06:14 | about 1 min |
| eco | 453d137 | 06:15 | 7,835 s |
| eco-signoff, eco-judge | 453d137 | 08:26 | 285 s, 35 s |
| noise, noise-signoff, noise-judge | 453d137 | 08:26 | 1,140 s, 266 s, 34 s |
| compare (first, stopped on GRT-0013) | 453d137 | 08:26 | about 7 min |
| compare | b777c20 | 08:33 | 2,965 s |
| summary | b777c20 | 09:23 | under 1 s |

From the first stage to the summary the release took 3 h 35 min of wall
clock, of which about 4 minutes went to the eco stage of the clone of
52eaa65 that was stopped for 453d137, and 7 minutes to the first
comparison run.

## Not checked

The decks (DRC, LVS), antenna, power and IR drop, the bench and gate-level
simulation were not run on the result; sign-off ran its ECO groups only.
Round times were not taken on an idle machine: a CI rehearsal ran beside
the first hour of the eco stage.
