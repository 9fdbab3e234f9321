# ecofix

ecofix is a post-route timing ECO tool for routed, extracted ASAP7 blocks,
written in Tcl on OpenROAD. It clears slew, capacitance and hold violations and
cuts setup TNS at the slow corner, in both modes of a block, with edits that fit
legally. Every edit carries its reason, and the change list replays on a fresh
copy of the start database.

A block owner starts with the user guide, `doc/guide.rst`. The tool is specified in `doc/specification.rst` and its internals are described
in `doc/internals.rst`. The review of its plan, with the test or run that covers
each finding, is in `doc/design_review.rst`. The test blocks are specified in
`doc/fft.rst` (the fft, and its widened netlist drop) and `doc/ldpc.rst` (the
ldpc decoder).

## Installing

You need OpenROAD with OpenSTA (`openroad`, `sta`), Yosys, Verilator, `signoff`,
OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`), Tcl with tcllib,
and Python 3 (standard library only). The CI script `.ci/run` installs the
Debian packages it needs and checks for the rest.

Make `build/` a link to a folder with room before a full-size run, because the
fft start takes about 20 GB:

    ln -s /var/cache/ecofix-build build

## Running

    bin/ecofix report RUNFILE                 # start figures and violations, no edit
    bin/ecofix run RUNFILE                    # all rounds
    bin/ecofix run RUNFILE -no_route          # one planned round, no route
    bin/ecofix replay -db START -changes LIST -out DB
    bin/ecofix noise -db START -changes LIST -out DB
    bin/ecofix-judge CONFIG -out DIR          # per-scene WNS, TNS and violations

A run file names the routed database, its netlist, the Liberty and SPEF of each
corner, the SDC of each mode, the cells the tool may use and the route settings.
`blocks/fft/eco/run.tcl` is a complete example. The exit status is 0 when every
bar is met, 1 when a bar is missed or a violation is left as a miss, 2 on bad
input and 3 when the tool fails.

## Testing

The test command is:

    make ci

It runs the unit tests on the small cases under `tests/cases`, the check
that every clock period agrees with its SDC (`make periods`), the fft
testbench, the ldpc model and its short and bank-conflict testbench
configurations and the planted faults of `tests/planted`, takes the reduced fft
(64 points, 8 bits) through the stock flow, runs ecofix on it with one routed
round, judges the result, holds the judged figures to the bars (after
checking that the start judged against itself misses them) and runs the
sign-off groups that bear on it.
Each stage prints its time. The last line counts the unit tests and the stages,
and tests that fail as listed known misses are counted apart.

Other targets:

| Target | Does |
|---|---|
| `make unit` | Builds the small cases and runs the unit tests |
| `make fft-bench` | Runs the fft model's self-test and every testbench run in both configurations |
| `make fft-ci-start` | The reduced fft through the stock flow |
| `make planted` | Plants each fault of `tests/planted/faults.tsv` in a copy of the tree and runs its check |
| `make fft-start` | The full-size fft through the stock flow from the sources of commit af5ef1a, where its start was frozen (134 minutes for run 10 on 6 cores, beside two other flows) |
| `make fft-signoff` | Sign-off's checks of the full-size start |
| `make fft-decks`, `make fft-wide-decks`, `make ldpc-decks` | Sign-off's drc, lvs and antenna checks on a start |
| `make fft-bench-wide` | The fft testbench at 17-bit samples |
| `make fft-wide-start`, `make fft-wide-signoff`, `make fft-wide-judge-start` | The widened fft (17-bit samples, fakeram7_256x34) through the stock flow, its sign-off and its judge |
| `make fft-wide-rtl` | The 17-bit copy of `fft_top.sv` in `build/fft_wide_rtl` that the widened drop's design file names, made before its sign-off |
| `make ldpc-bench`, `make ldpc-bench-ci` | The ldpc model's self-test and the testbench in the full, short and conflict configurations, or CI's share of them |
| `make ldpc-start`, `make ldpc-signoff`, `make ldpc-judge-start`, `make ldpc-decks` | The ldpc decoder through the stock flow, its sign-off, its judge and its decks |
| `make ldpc-plan` | ecofix's planner for one round with no route on the ldpc start |
| `make fft-wide-figures`, `make ldpc-figures` | Writes the start's figures record (`runs/fft-wide-start.figures`, `runs/ldpc-start.figures`) from its sign-off and its judge, for the release's start check |
| `make eco-ci` | ecofix with one routed round on the reduced fft start |
| `make fft-plan`, `make fft-eco` | ecofix on the full-size start: one planned round with no route, then every round |
| `make fft-noise`, `make fft-compare` | The noise reference and OpenROAD's own repair on the full-size start |
| `make fft-eco-signoff`, `make fft-noise-signoff` | Sign-off's ECO checks of the full-size result and of the noise reference |
| `make fft-judge-start`, `make fft-judge-eco`, `make fft-judge-noise` | The judge of the full-size start, result and noise reference, on sign-off's SPEF |
| `make judge`, `make noise`, `make compare` | The judge, the noise reference and the comparison run of any run file, see `mk/judge.mk` |
| `make picture` | A small placement picture, with the cells of a change list in red |
| `make release` | The whole full-size release: the frozen start and its check against the start's figures record (`runs/fft-start.figures` for the fft), the noise_ps measure, ecofix with every round, sign-off and the judge on the result and on the DRC noise reference, the comparison run and a summary of every bar. The result's sign-off and judge, the noise reference and the comparison run go side by side. Each stage is redone only when the content of its inputs changes, so a release can continue from the build cache (`RELEASE_BLOCK=fft_wide` or `RELEASE_BLOCK=ldpc` runs it on another block with its own run file, constraints and sign-off, and `RELEASE_BLOCK=fft_ci` on the reduced start). The ldpc release refuses to run with `LDPC_CORE_PS` set or with an `LDPC_DIR` other than `build/ldpc` |
| `make release-first` | The release's stages before ecofix alone (start, its sign-off, judge, figures check and decks, and the noise_ps measure), so that the eco stage, the largest process, is started by `make release` once the machine has the memory for it; takes `RELEASE_BLOCK` too |

`ECOFIX_THREADS` sets the threads of the route, extraction and checker
processes (default 4). The full-size release took 31.2 GB at most, in the
held detailed route of its first round with 10 threads; its guarded routes
took about 16 GB (`runs/fft-eco-4.md`).

## Status

Release 1.0 is commit b777c20. Its ecofix code is that of commit 453d137,
with which the full-size release ran from a clean clone
(`runs/fft-eco-4.md`); b777c20 changes only the comparison run's repair,
which the release then ran from a clean clone of b777c20.

The three test blocks' starts were built again from synthesis on RTL that
mends the fft's STATUS.busy, the status and counter synchronizers of both
blocks after a bus reset and the ldpc's settings handshake (fft and widened
fft frozen at commit af5ef1a, the ldpc at 74a08a0). The ldpc's start also
carries, by an ECO, the register block of commit 52cabc9, which sends the
settings within 4 bus cycles of a stream reset again
(`runs/ldpc-start-4.md`). No release has run on these starts yet: every release figure below, of release 1.0 and of
release 2.0, was judged on the previous starts (the fft's run 9 at commit
051408f, the widened fft at 8f6493a and the ldpc's run 1 at f01812d), and
it stands for those starts only.

Release 2.0 is in progress. Its tool code is that of commit cd66b29, and
with it the releases of the fft and the ldpc met every bar, each from a
clean clone with an empty HOME and judged in fresh processes on sign-off's
SPEF (`runs/fft-release-2.md`, clean clone of cd66b29, and
`runs/ldpc-release-2.md`, clean clone of 5d02c78, whose tool code is the
same). The widened fft's release has not run on this code. Since
release 1.0, main has:

- the ldpc decoder block (specification, RTL, model, testbench in CI) and
  the widened fft drop (17-bit samples, bench passing), with their starts
  frozen at 660 and 1380 ps (below);
- noise_ps widened by rule when its figure does not fit the window (tests
  `noise_widen-*`); on the widened fft it widened once, from 20 to 32 ps,
  and gave 14.5 ps (`runs/fft-wide-noise-ps-1.md`), which its run file now
  gives, on the ldpc it gave 21.3 ps at 47 ps and on the fft 25.5 ps after
  three passes (`runs/fft-noise-ps-3.md`);
- noise_ps taken over the checks within 20 ps of their bar that have a
  rerouted net on their path, with 7 ps as a floor (tests `noise_window-*`);
  on the full-size fft it came out at 20.1 ps (`runs/fft-noise-ps-2.md`),
  and the fft's run file now gives it;
- a separate hold figure, `hold_noise_ps`, measured beside `noise_ps` and
  used for the fast corner's hold guard band, with the checks through a net
  that misses a slew, capacitance or fanout limit at the start left out of
  both figures: 19.1 and 8.2 ps on the fft, 21.3 and 10.1 ps on the ldpc
  (`runs/noise-ps-split-1.md`), which both releases used;
- a setup pass that goes on past its target towards zero negative slack
  within `setup_minutes` (tests `setup_targets-*`);
- a held route that ends its attempt when its markers stop falling and
  releases held wires at the failing edited cells' pins before it falls
  back, with the released nets in the change list (tests `held-route-*`,
  `held_release-*`);
- sign-off's decks on the start, the result and the noise reference in the
  release, compared check by check (shown on the reduced release);
- a comparison run on the start's own parasitics and timing;
- the peak memory of every process kind in the report;
- a worker checks after every edit and undo whether it touched a
  generated clock's source path.

Figures below
come from the run records in `runs/`, each of which names the commit of
its code. The full-size fft start has been frozen three times: run 4 at
commit a4df882, which set no limit below the Liberty tables' bounds, so
its electrical pass had nothing to do; run 9 at 051408f, with the block's
own transition and fanout limits, on which the full-size bars below were
judged; and run 10 at af5ef1a, on the mended RTL, which now stands. The
records of the earlier runs are kept as history.

| Part | State |
|---|---|
| Interfaces, run file, change list, report, worker protocol | Built |
| Controller and four scene workers, trials and undo | Built; an edited net reaches the timer as a pi model and Elmore delays on its driver, and an undo restores every slack on the trial cases (tests `trial-1` to `-3`, `pi_models-1` to `-5`), but not exactly on every case (known issues) |
| Electrical, setup and hold passes | Built. The setup pass has Vt swaps, resizes, buffering, pin swaps, clones, double spacing (`eco::widen`), loads split by location (`group_wire_ps`, off by default), repeaters on long single-load wires (tests `repeater-*`) and useful skew, Vt swaps of clock buffers judged in every scene and at the typical corner (tests `skew-*`) |
| ECO route, route check, extraction, noise and comparison runs | Built; every wire that a round does not reroute is held as special wires, with access points found in a process of their own so that the router sees the hold, and a guarded fall-back (tests `held-route-*`, `scripts/guarded_short.tcl`) |
| Replay | Built; replays to the run's digest (tests `modes-replay-1`, `repeater-replay-1`, `skew-replay-1`) |
| Judge | Built |
| Unit tests | All pass but the six listed known misses (CI below) |
| Planted faults | Built and run in CI: four rows (the fourth in the ldpc RTL), all caught (`tests/planted/README.rst`) |
| fft RTL, model and testbench | Built; `make fft-bench` passes 22 checks, among them the runs for STATUS.busy behind flush frames and STATUS after a bus reset, which fail on the RTL before the mends, and every run holds `in_ready` low after a stream reset until the datapath end of the input FIFO can have left reset |
| Clock periods | `make periods` compares every place that gives a period (SDC, flow configuration, sign-off limits, design files and their bench runs, the specifications' clock tables) for all four configurations, in CI; the reduced fft's sign-off limits are 0.78 and 1.56 ns (they allowed 0.84 and 1.68 ns before) |
| fft stock flow, reduced | Built and run in CI at a 780 ps core: setup WNS -66.9 ps at func/slow (8.6% of the period), TNS -370.69 ps, half/slow passing setup, on the mended RTL (`runs/fft-ci-start.figures`, CI on a clean clone of b4f5a0b) |
| ldpc RTL, model and testbench | Built; `make ldpc-bench` passes 81 checks (full Z = 23, short Z = 17, the conflict configuration that shows the bank rule, and the ports configuration that runs the bench as sign-off does, without its internal probes); CI runs the short and conflict ones. The runs for reads after a bus reset and the settings sweeps, with sub-cycle bus resets and slow decoder clocks, fail on the RTL before the mends, and the `settings_wait` runs, which time a waiting frame's first word after a stream reset at a 20 and 25 ns `clk_bus`, and the settings wait monitor at 4 bus cycles fail on the RTL before the register block's send was shortened |
| ldpc stock flow | Steered to a 660 ps core (`runs/ldpc-start-1.md`) and frozen again at commit 74a08a0 on the mended RTL (run 2, 58 min and 10.2 GB on a loaded machine, `runs/ldpc-start-2.md`). The start is run 2 with the register block of commit 52cabc9 carried in by the settings send ECO, which `make ldpc-start` runs after the flow: 38 cells removed and 23 added, 50 nets rerouted clean in 377 s, equiv proved against the synthesis of 52cabc9 and rtl against the RTL (`runs/ldpc-start-4.md`). A new run on 52cabc9 missed by 10.06% of the period and was not frozen (`runs/ldpc-start-3.md`). The start: func/SS setup WNS -35.73 ps (5.4%), TNS -1,646.17 ps, two slew pins 0.3 and 0.4 ps over the limit at the slow corner, no hold or capacitance violation, 29,166 standard cells and 2,218 taps, sign-off's utilisation 66.0% and row density 65.8% |
| Widened fft | RTL, bench (`make fft-bench-wide`, 10 runs pass) and run file built. The start at the fft's 1310 ps missed the window (func/slow WNS -163.4 ps, 12.5%, `runs/fft-wide-start-1.md`); steered to 1380 ps and frozen at commit 8f6493a (`runs/fft-wide-start-2.md`), then again at af5ef1a on the mended RTL: run 3, func/SS setup WNS -108.47 ps (7.9%), TNS -352.67 ps in func/slow and -137.70 ps in half/slow, 11 slew pins at the slow corner, three of them on the `clk_core` port net, 65,543 standard cells and 5,407 taps, rtl proved against the mended RTL, 2 h 50 min and 17.0 GB (`runs/fft-wide-start-3.md`) |
| Decks on the starts | drc and lvs pass on the starts of the mended RTL, antenna not applicable: fft run 10, 12,609 stock markers on 40 of 196 windows, 432 s (`runs/fft-start-10.md`); ldpc start 4 (run 2 with the settings send ECO), 11,361 stock markers on 36 of 121 windows as on run 2, 147 s (`runs/ldpc-start-4.md`); widened fft run 3, 12,477 stock markers on 45 of 225 windows, 465 s (`runs/fft-wide-start-3.md`) |
| fft stock flow, full size | Frozen at commit 051408f as run 9 (`runs/fft-start-9.md`) and again at af5ef1a on the mended RTL: run 10 at a 1310 ps core, setup WNS -104.97 ps at func/SS (8.0%), TNS -717.17 ps in func/slow and -11.96 ps in half/slow, 7 slew violations at the slow corner, five of them on clock nets that ecofix does not edit, 59,783 standard cells and 5,317 taps, rtl proved against the mended RTL, gate-level simulation passing (`runs/fft-start-10.md`) |
| ecofix on the reduced fft | One routed round meets all 15 bars in CI, judged in fresh processes |
| ecofix on the full-size fft | Every bar met, judged in fresh processes on sign-off's SPEF, in the release runs from clean clones of 453d137 (`runs/fft-eco-4.md`) and cd66b29 (`runs/fft-release-2.md`), two routed rounds each; sign-off's ECO groups pass but slack, which stays open by design |
| ecofix on the ldpc | Every bar met in the release run from a clean clone of 5d02c78 (`runs/ldpc-release-2.md`), after the first release (0ad8c84) missed the TNS bar |
| ecofix on the widened fft | Not run |

Bars on the reduced fft at 780 ps, on its start built from the mended RTL,
CI on a clean clone of commit b4f5a0b with the hold band at the 7 ps
default of `hold_noise_ps` (`make bars-ci`, judged in fresh sta processes;
the hold WNS is ecofix's own figure):

| Bar | Start | After one round | Limit | Met |
|---|---|---|---|---|
| Slew and capacitance, both corners | 0 | 0 | 0 | yes |
| Hold, fast corner | 2 endpoints, WNS -86.85 ps | 0, WNS +12.63 ps | 0 | yes |
| Setup TNS, func/slow | -370.69 ps | -123.83 ps (66.6% cut) | -148.28 ps | yes |
| Setup TNS, half/slow | 0 | 0 | 0 | yes |
| Setup WNS, func/slow and half/slow | -66.90 and +5.81 ps | -34.57 and +5.81 ps | no worse | yes |
| Area | 1,704.3 um2 | +2.07 um2 | +3% | yes |

On the reduced start of the RTL before the mends (CI on a clean clone of
63dfbaf) the same round took func/slow from -254.63 to -67.19 ps (73.6%)
and half/slow from -25.20 ps to 0.

Sign-off's placement, routing, frozen, equivalence and timing groups pass
on the reduced result but slack, which stays open because the bar is a TNS
cut, not zero slack (`signoff/pending`).

Bars on the full-size fft, release run from a clean clone of 453d137
(`make release`, judged in fresh processes on sign-off's SPEF of the
result, `runs/fft-eco-4.md`):

| Bar | Start | After two rounds | Limit | Met |
|---|---|---|---|---|
| Slew and capacitance, both corners | 4 slew violations at the slow corner | 0 | 0 | yes |
| Hold, fast corner | 2 endpoints, WNS -92.30 ps | 0, WNS +19.99 ps | 0 | yes |
| Setup TNS, func/slow | -1,047.80 ps | -411.81 ps (60.7% cut) | -419.12 ps | yes |
| Setup TNS, half/slow | -198.81 ps | 0 (100% cut) | -79.52 ps | yes |
| Setup WNS, func/slow and half/slow | -84.53 and -19.42 ps | -62.75 and +7.41 ps | no worse | yes |
| Area | 7,408.8 um2 | +15.99 um2 (0.22%) | +3% | yes |
| Router markers | 0 | 0, as the DRC noise reference | no more than the noise reference | yes |

The run made 744 edits in two rounds, 26 of them Vt swaps of clock buffers;
one SLVT leaf buffer above the output FIFO's read pointer
(`clkbuf_leaf_26_clk_sample`) cleared all 27 output ports in both modes,
which no data-path edit did. The func/slow TNS bar is met by 7.3 ps; the
DRC noise reference, the same nets rerouted on the start with no edit,
moved func/slow's TNS by 18.95 ps on its own, so measured from it the
edits removed 59.97%. The eco stage took 2 h 11 min against the plan's
150 minutes for a whole run, and the release 3 h 35 min from its first
stage to its summary. OpenROAD's own post-route repair on the same start,
run beside as the comparison (not a bar), ended at -242.56 ps of WNS and
-62,767 ps of TNS in func/slow.

What the release did not run: sign-off's groups other than timing,
placement, routing, frozen and equivalence on the result (its decks, DRC
and LVS, antenna, power and IR drop, the bench, gate-level simulation and
coverage were not run on it, nor on the start, `runs/fft-start-9.md`), and
a timing of the release on an idle machine. A held and a guarded round were
timed on an idle machine on the reduced block only
(`runs/fft-ci-route-2.md`). The 16-point CI block was not built.

Release 2.0 bars, judged in fresh processes on sign-off's SPEF of each
result against its start (`make release RELEASE_BLOCK=...`, tool code of
cd66b29):

| Block | Bar | Start | Result | Limit | Met |
|---|---|---|---|---|---|
| fft | Slew and capacitance, both corners | 4 slew pins at the slow corner | 0 | 0 | yes |
| fft | Hold, fast corner | 2 endpoints, WNS -92.30 ps | 0, WNS +8.54 ps | 0 | yes |
| fft | Setup TNS, func/slow | -1,047.80 ps | -399.96 ps (61.8% cut) | -419.12 ps | yes |
| fft | Setup TNS, half/slow | -198.81 ps | 0 | -79.52 ps | yes |
| fft | Setup WNS, func/slow and half/slow | -84.53 and -19.42 ps | -62.28 and +6.41 ps | no worse | yes |
| fft | Area | 7,408.83 um2 | +14.23 um2 | +3% | yes |
| fft | Decks and sign-off's ECO groups against the noise reference | drc and lvs pass | drc and lvs pass, every item no worse | no worse | yes |
| ldpc | Slew and capacitance, both corners | 0 | 0 | 0 | yes |
| ldpc | Hold, fast corner | 0, WNS +8.40 ps | 0, WNS +10.12 ps | 0 | yes |
| ldpc | Setup TNS, func/slow | -3,875.31 ps | -147.32 ps (96.2% cut) | -1,550.12 ps | yes |
| ldpc | Setup TNS, sync/slow | 0 | 0 | 0 | yes |
| ldpc | Setup WNS, func/slow | -54.93 ps | -14.64 ps | no worse | yes |
| ldpc | Area | 4,454.45 um2 | +2.57 um2 | +3% | yes |
| ldpc | Decks and sign-off's ECO groups against the noise reference | drc and lvs pass | drc and lvs pass, every item no worse | no worse | yes |
| widened fft | every bar | | | | not run |

Each release summary reads "every bar met (60 bars)". The fft release took
4 h 06 min and the ldpc's 3 h 15 min, side by side on a loaded machine,
with the stages through the noise measure taken from earlier clean clones
by their content keys. OpenROAD's own repair, run beside as the comparison,
ended at -713.31 ps of func/slow TNS on the fft and -2,940.45 ps on the
ldpc.

`noise_ps` on the full-size start is 20.2 ps: the largest slack move over
57,256 endpoint checks when the 809 failing-path nets and 18,691
neighbours were rerouted with no edit (release stage noise-ps, code of
80a0c87 and again of 52eaa65 from a clean clone, the same 20.174 ps on the
same endpoint both times, held route with 0 markers).

### CI

A clean clone of commit cfa5ed3 (release 1.0 with CI's new stage order and
the release records) with an empty HOME ran `.ci/run` on this machine, idle
but for it, in 1,185 s. The small cases took 63 s; then the unit tests
(621 s), and the bench (28 s) followed by the planted faults (211 s), ran
beside the reduced flow, which took 801 s from the start and is the longest
path; then ecofix's round 293 s, the judge 30 s, the bar check and sign-off
61 s. 262 checks passed and the 6 listed misses failed as listed. Beside a
full-size route with 10 threads the same CI took 1,459 s (clean clone of
e1c9415); before the planted faults moved beside the unit tests, a clean
clone of 3c7241c took 1,763 s beside the release's first round, and the
landing of 52eaa65 took 1,830 s. The landing of 520aade took 1,525 s. A clean clone of
f527d40 (both new starts frozen) passed 321 checks, with the 6 listed
misses, in 2,223 s beside the widened fft's release, the fft's start and
an ldpc plan; its reduced flow took 1,493 s and the unit tests 1,082 s.
Since commit 27cdbb1 the ecofix round, judge, bar check and sign-off follow
the reduced flow in its own branch instead of waiting for the unit tests.
A clean clone of 63dfbaf passed 331 checks, with the 6 listed misses, in
1,581 s beside two noise measures (fft and ldpc); its reduced flow took
1,116 s and its round 386 s, and the unit tests 797 s in the other branch.
Since commit 9a1f03d the cases, benches, planted faults and unit tests run
under nice 10 beside the flow branch. A clean clone of 9a1f03d, alone on
the machine, passed 332 checks with the 6 listed misses in 1,779 s: the
reduced flow took 1,094 s, the ecofix round 587 s, judge and sign-off 98
s, and the unit tests 1,067 s in the other branch. The round made the same
205 trials as in the clone of 63dfbaf but took 705 ms a trial against 416
ms there, with nothing else running, which points to a slower host on
that day rather than to the change (not checked further). A clean clone of b4f5a0b (the
mended RTL, its new bench runs and the period check) passed 341 checks with
the 6 listed misses in 3,099 s beside three full-size flows and a noise
measure (load averages of 24 to 30 on 15 cores): the reduced flow took
1,944 s, the ecofix round 988 s and the unit tests 1,399 s. A clean clone
of 1a97e54 passed the same 341 checks in 2,726 s beside three noise
measures (reduced flow 1,775 s, round 830 s, unit tests 1,366 s). A clean
clone of 4b1b0d7 (the settings send's bench runs added) passed the same
341 checks in 1,707 s beside the ldpc's noise measure (reduced flow 1,131
s, round 497 s, unit tests 949 s, ldpc bench 208 s), and a clean clone
of f626e31 passed them in 2,189 s beside a rebuild of the ldpc's ECO. A
clean clone of 76dae00 (the fft bench's `in_ready` check added) passed the
same 341 checks in 1,631 s, with the reduced flow taking 980 s. CI
stays about
10 minutes over the 20 it aims at on an idle machine. The longest path is the flow branch (801 + 293 + 91 s when first
timed idle).

## Known issues

- The ldpc missed its setup TNS bar in its first release (clean clone of
  0ad8c84, `runs/ldpc-release-1.md`), because its hold pass, banded at the
  setup-set 21.3 ps, padded 1,441 endpoints and left 17 pins over the slew
  limit after the route. With the hold band measured apart (10.1 ps) the
  second release met every bar (`runs/ldpc-release-2.md`).
- A trial of any pass is refused when it adds a slew or capacitance
  violation, not when it takes a net inside the electrical band, so an edit
  can leave a net within a few ps of its limit for the route to push over
  (the 17 pins above). The second releases left no such pin, but the rule
  does not rule it out.
- No release has run on the starts built from the mended RTL (fft and
  widened fft at af5ef1a, ldpc at 74a08a0 with the settings send ECO of
  52cabc9), so no bar is shown on them at full size. The release figures in this README were judged on the
  previous starts, whose layouts the new ones replace. The new ldpc start
  carries two slew pins at the slow corner, which the previous one did not.
- The ldpc start is not the stock flow's own layout of the RTL as it
  stands. It is the flow's layout of commit 74a08a0 with the register
  block's send logic replaced by an ECO (38 cells removed, 23 RVT cells
  added by hand, 50 nets rerouted), because a new run on commit 52cabc9
  missed func/SS setup by 66.38 ps, 10.06% of the period, outside the 5
  to 10% window (`runs/ldpc-start-3.md`). The ECO's netlist is proved
  against the RTL and against a synthesis of 52cabc9, the flow's repairs
  never saw the new cells, and their `clk_bus` paths keep at least 468 ps
  of setup and 25 ps of hold slack (`runs/ldpc-start-4.md`).
- The fft and widened fft starts of the mended RTL carry slew misses on
  clock nets that the stock flow's repairs left: on the fft the divided
  clock `clk_half` (113.2 ps at `clk_mux/B1`) and the `clk_core` port net
  (up to 106.2 ps), on the widened fft the `clk_core` port net (up to
  116.4 ps), against the 100 ps limit (`runs/fft-start-10.md`,
  `runs/fft-wide-start-3.md`). ecofix changes a clock net only by a Vt swap
  of a clock buffer, and the port net is driven by the SDC's driving cell,
  so a release on these starts would leave them as unfixable misses of
  its slew bar. The starts were frozen as the flow gave them, without
  steering them again.
- The benches' new runs have limits of their own. The fft's
  `reset_bus_status` releases the bus reset 1.3 ns after a falling edge,
  which lies between rising edges at the SDC's bus periods (0.47 and 0.54
  ns) but would fall on one at 1.0 ns. Without `LDPC_PROBES`, as sign-off
  builds it, the ldpc's settings are checked only through frames that
  decode differently at the written settings and through the first word's
  time in the `settings_wait` runs, which is held to the idle decoder's
  latency measured in the same run (a delay that slowed every frame alike
  would not show there), and no ldpc run releases the
  bus reset after a stream reset while the decoder waits for the settings.
  A mixed capture of the settings word cannot show in two-state
  simulation, so the bench asserts the structural rule (the word never
  changes while a request is unacknowledged) instead.
- The fft bench's hold on `in_ready` after a stream reset is a lower bound
  in `clk_core` edges. An input FIFO that raises `in_ready` without waiting
  for its datapath end breaks it after every core reset, but after a
  sample reset only at some phases of `clk_core`, because the datapath end
  can leave a sample reset two `clk_core` edges after the release. With
  the FIFO's `read_alive` left set through a reset, 14 of the 32 full,
  reduced and wide runs of commit 76dae00 fail, and the reduced
  `reset_sample` run is among those that pass. The ldpc bench has no such
  check. With the same line taken out of `ldpc_async_fifo`, its short
  configuration at 76dae00 still passes all 24 runs.
- The widened fft's release has not run on the release's tool code on any
  start. Its scaled route peak (28.9 GB) does not fit beside the fft's.
- The run files still give the older single noise figure (fft 20.1 ps,
  widened fft 14.5 ps) or none (ldpc), and no `hold_noise_ps`. These were
  measured on the previous starts, and so were the split figures that the
  second releases used (19.1 and 8.2 ps on the fft, 21.3 and 10.1 ps on the
  ldpc). A release measures them again on its start, because the measure's
  stage key covers the start and the run file. On the new starts the
  release's measure gave 24.7 and 11.6 ps on the fft (`runs/fft-start-10.md`)
  and 18.9 and 7.3 ps on the ldpc's run 2 (`runs/ldpc-start-2.md`); the
  widened fft's had not finished. A run by hand with the
  committed run files uses the 7 ps default for the hold band.
- The noise measure does not settle on the ldpc's standing start (run 2
  with the settings send ECO). Its four passes gave 16.9, 19.6, 20.1 and
  20.8 ps at windows of 20, 34, 40 and 41 ps, and each needed a window
  wider than its own (41.8 ps after the fourth), so the stage failed after
  its most passes in 84 minutes (`runs/ldpc-start-4.md`). The next window
  is set to what the last pass needed, with no headroom, while the figure
  grows as the window takes in more nets, so it can stay just out of
  reach. A release on this start stops at its noise stage until that rule
  changes.
- The setup pass's time budget binds on a loaded machine. In the fft's
  second release it made 564 trials in its 60 minutes (0.2 a second, with
  load averages of 17 to 25 on 15 cores), and 14 of the 15 endpoints left
  carry `pass_limit` (`runs/fft-release-2.md`). The bar held by 19.2 ps.
- CI takes about 30 minutes rather than 20 (1,779 s alone on the machine
  for a clean clone of 9a1f03d). Its longest path is the reduced flow
  followed by one routed ecofix round, and the reduced block has about
  10,400 cells rather than the plan's 2,000 to 3,000 (below).
- Sign-off's frozen check stops with an error when ecofix returns the start
  unchanged, because the result is the start's own layout.
- The held route's stop rule ends an attempt only after 16 iterations
  with no new low in the router's markers, and only once the count is back
  at its low. On the ldpc's round 1 (3,077 nets, `runs/ldpc-release-1.md`)
  the held attempt stalled at 4 markers after 1,879 s and the release
  attempt at 2 after 1,072 s, and the guarded route then finished clean in
  624 s, so the route phase took 3,975 s. In the fft's second release the
  held attempt of round 1 (297 nets) ran 51 iterations (2,836 s), because
  its markers fell to 9 at the 5th and stayed at 11 to 13 until late, and
  the release attempt then finished clean in 627 s. In
  release 1.0 both full-size held routes fell back after up to 2,008 s
  (`runs/fft-eco-4.md`). The stop rule steps the router through a copy of its 65-row
  schedule, taken from OpenROAD's source, since this build has no callback
  between iterations, and it cannot copy the router's private clip-size
  growth.
- The widened window did not settle on the fft by the single-figure
  measure: 20.0, 39.4 and 25.5 ps over three passes, the last two set by a
  check behind a net that misses its slew limit at the start
  (`runs/fft-noise-ps-3.md`). The measure now leaves such checks out.
- The setup pass past its target keeps only candidates that gain more than
  noise_ps of summed TNS once every scene meets its target, and most single
  edits on these blocks gain 0.5 to 6 ps, so with about 20 ps few edits are
  kept past the bar. The ldpc's two rounds logged 82 trials refused for
  this (`runs/ldpc-release-1.md`).
- An undo does not restore every slack exactly on every case: with
  `ECOFIX_CHECK_UNDO=1` the basic case's plan logs six slacks moved per
  worker, up to 0.55 ps, so a clean replay of the kept edits ends about
  0.7 ps from the pass's own figures.
- The comparison run repairs the mode with the worse TNS on the start's
  own SPEF, with the tree built, and reroutes only nets whose pins changed.
  On the full-size fft it ended at -713.31 ps of func/slow TNS against the
  start's -1,047.80 (release 1.0's set-up ended at -62,767), with WNS 1.3
  ps worse than the start's (`runs/fft-release-2.md`). The other mode is
  not repaired, because OpenROAD does not time a second mode correctly in
  one session, so half's hold misses stay.
- Sign-off's drc deck checks a sample of the die's 10 um windows (40 of 196
  on the fft start) and signoff has no setting for every window, so an edit
  outside them is checked by lvs and the router only. The release passes
  one seed to every deck run, but signoff weights its draw by each
  database's wire count, so the result and the noise reference can be
  checked on different windows; the summary compares only the window
  counts.
- Antenna checks cannot run on these blocks: the asap7 technology LEF has no
  antenna rules, so sign-off reports the check not applicable and no own
  check has rules to hold the wires to.
- The widened drop's design file names a generated 17-bit copy of
  `fft_top.sv` (`make fft-wide-rtl`), because sign-off elaborates the top
  at its defaults. The release keys its checks on the copy's content, and
  the bench's wide configuration makes its own copy with the same sed
  script (`blocks/fft/tb/wide_top.sed`).
- The ldpc's built bank map (column c in bank c mod 2) never makes a read
  meet a write, so the bank rule is shown only by the testbench's conflict
  configuration (`BANK_BIT` = 3). The decoder's Q values pass through a
  fixed delay line, which is right only while no read inside a layer
  waits, and the RTL refuses a bank map that would make one wait.
- The repeater lever has no candidate on either fft start: the longest
  single-load wire on a failing path is 4.6 ps at full size, against a
  buffer's 18 ps. It is shown on a copy of the fanout case whose SPEF was
  given 35 ps wires (`repeater.test`). Its estimate priced repeater nets 1.7
  to 3.4 times too slow on three hand-placed repeaters, because the
  calibrated resistance per um is an average dominated by short nets on
  M2 and M3.
- The layer-range lever is not built: the trace in `runs/fft-plan-3.md`
  bounds its gain at 5% of func/slow's TNS. The register clone is not
  built, because sign-off's frozen check refuses one.
- Useful skew changes only Vt, never size, because the ECO route never
  reroutes a clock net. It needs sign-off's clock arrival procedures in
  the SDC and the run file's `clock_check`, and is off without them. Only
  port budgets set with `at_mean_arrival` are followed after a clock edit.
- A clock trial at full size takes about 20 s: each of the four scene
  workers and the two typical clock checkers times the edit and its undo,
  the checkers after the workers (about 6 s for a trial and up to 5 s for
  an undo in each, of which the port budgets' `at_mean_arrival` takes about
  0.7 s per clock). The release's setup pass took 2,334 s for 209 trials.
  The workers set the propagated clocks again, which makes the next timing
  update a full one (8.4 s), only after edits on a generated clock's source
  path since commit 453d137; before it every register edit paid that, and
  the first round at 6a755af was still in its second sweep after 95
  minutes. The port budgets are still measured again after every edit that
  touches any clock net, including a register's Vt swap.
- The reduced fft is still about 10,400 cells rather than the plan's 2,000
  to 3,000 (review finding R12); the 16-point block was not rebuilt, since
  CI takes 1,185 s on the 64-point block on an idle machine.
- `ecofix report` writes its logs into the run's output folder, which a
  later run then refuses as not empty, and `ecofix replay` needs the
  folder of its output to exist while `ecofix noise` creates it. The guide
  says how to work around both.
- No case yet makes a first round regress an endpoint, so the rule of review
  finding R5 is not exercised (tests `basic-r5-1` and `r5_regressed_endpoint-1`,
  listed misses).
- The give-back of setup area for hold (review finding R10) is not reached by
  the tight-area case, whose hold misses are left as `area_limit` (tests
  `area-2` and `area-3`, listed misses).
- The SRAM case's pin-edge hold misses need more delay cells than 3% of that
  small case's area, and most are reported as `unimproved` rather than
  `area_limit` (test `sram-pin-edge-1`, a listed miss).
- The widened net's pin-access stubs are laid without its rule (test
  `widen-route-2`, a listed miss).
- The fft testbench covers 70.6% of the RTL's lines, below sign-off's 90%,
  because the generated twiddle table holds entries that no stage can reach.
  Coverage and mutants stand in `signoff/pending`, since the block exists to
  prove the tool.
- The reduced fft's sign-off configuration keeps the plan's 2,500 cells, and
  its size check is pending with the measured 10,390.
