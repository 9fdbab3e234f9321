# ecofix

ecofix is a post-route timing ECO tool for routed, extracted ASAP7 blocks,
written in Tcl on OpenROAD. It clears slew, capacitance and hold violations and
cuts setup TNS at the slow corner, in both modes of a block, with edits that fit
legally. Every edit carries its reason, and the change list replays on a fresh
copy of the start database.

A block owner starts with the user guide, `doc/guide.rst`. The tool is specified in `doc/specification.rst` and its internals are described
in `doc/internals.rst`. The review of its plan, with the test or run that covers
each finding, is in `doc/design_review.rst`. The fft test block is specified in
`doc/fft.rst`.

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

It runs the unit tests on the small cases under `tests/cases`, the fft
testbench and the planted faults of `tests/planted`, takes the reduced fft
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
| `make fft-start` | The full-size fft through the stock flow from the sources of commit 051408f, where its start was frozen (112 minutes for run 9 on 7 cores) |
| `make fft-signoff` | Sign-off's checks of the full-size start |
| `make eco-ci` | ecofix with one routed round on the reduced fft start |
| `make fft-plan`, `make fft-eco` | ecofix on the full-size start: one planned round with no route, then every round |
| `make fft-noise`, `make fft-compare` | The noise reference and OpenROAD's own repair on the full-size start |
| `make fft-eco-signoff`, `make fft-noise-signoff` | Sign-off's ECO checks of the full-size result and of the noise reference |
| `make fft-judge-start`, `make fft-judge-eco`, `make fft-judge-noise` | The judge of the full-size start, result and noise reference, on sign-off's SPEF |
| `make judge`, `make noise`, `make compare` | The judge, the noise reference and the comparison run of any run file, see `mk/judge.mk` |
| `make picture` | A small placement picture, with the cells of a change list in red |
| `make release` | The whole full-size release: the frozen start and its check against `runs/fft-start.figures`, the noise_ps measure, ecofix with every round, sign-off and the judge on the result and on the DRC noise reference, the comparison run and a summary of every bar. Each stage is redone only when the content of its inputs changes, so a release can continue from the build cache (`RELEASE_BLOCK=fft_ci` runs it on the reduced start) |

`ECOFIX_THREADS` sets the threads of the route, extraction and checker
processes (default 4). The full-size runs took 17.5 GB at most, in the router.

## Status

Figures below come from the run records in `runs/`, each of which names the
commit of its code. The unit-test count is from commit 794beae. The
full-size start was frozen again at commit 051408f, with the block's own
transition and fanout limits (runs 6 to 9), and ecofix has not yet run on
it. The bars below were judged on the earlier start, run 4 of commit
a4df882, whose SDCs set no limit below the Liberty tables' bounds, so that
the electrical pass had nothing to do there.

| Part | State |
|---|---|
| Interfaces, run file, change list, report, worker protocol | Built |
| Controller and four scene workers, trials and undo | Built; an edited net reaches the timer as a pi model and Elmore delays on its driver, and an undo restores every slack exactly (tests `trial-1` to `-3`, `pi_models-1` to `-5`) |
| Electrical, setup and hold passes | Built; shown on the small cases, the reduced fft and the frozen full-size start. The setup pass can give a long net on a failing path double spacing (`eco::widen`, tests `widen-*`), and can split a wide net's loads by location (`group_wire_ps`, off by default, `runs/fft-plan-2.md`) |
| ECO route, route check, extraction, noise and comparison runs | Built; every wire that a round does not reroute is held as special wires and comes back unchanged, with a guarded fall-back (`hold_all_wires`, tests `held-route-1` to `-18`) |
| Replay | Built; replays to the run's digest (test `modes-replay-1`) |
| Judge | Built |
| Unit tests | 192 passed, 6 failed, the six listed as known misses |
| Planted faults | Built and run in CI: three rows drawn before any run (one in the tool, one in the fft RTL, one in a case's constraints), all three caught after two tests were added for the two that the first run missed (`tests/planted/README.rst`) |
| fft RTL, model and testbench | Built; `make fft-bench` passes 18 checks |
| fft stock flow, reduced | Built and run in CI, with the block's own limits (`runs/fft-ci-start-2.md`) |
| fft stock flow, full size | Frozen at commit 051408f: run 9 at a 1310 ps core, setup WNS -84.5 ps at func/SS (6.5% of the period, window 5 to 10%), TNS -1,047.8 ps in func/slow and -198.8 ps in half/slow, 4 slew violations at the slow corner, 67.0% utilisation, 60,121 standard cells and 5,321 taps; sign-off passes every group run but slack and electrical (`runs/fft-start-9.md`). Runs 6 and 7 missed the window (`runs/fft-start-6.md`). Run 4 (commit a4df882) is kept as history |
| ecofix on the reduced fft | One routed round meets every bar, and the judge's figures equal the tool's (`runs/fft-ci-eco-5.md`, code of 59d3940) |
| ecofix on the full-size fft | Run end to end on the frozen start with three rounds (`runs/fft-eco-1.md`, code of 1c3c37a): every bar met but setup TNS, which fell by 56.5% in func/slow and 46.0% in half/slow against 60%. The judge on sign-off's SPEF equals the tool, and sign-off's placement, routing, frozen, equivalence, electrical and constraint groups pass |

| Bar (full-size fft, run 4's start, `runs/fft-eco-1.md`) | Start | After | Met |
|---|---|---|---|
| Slew and capacitance, both corners | 0 | 0 | yes |
| Hold, fast corner | 2 endpoints, WNS -71.8 ps | 0, WNS +8.6 ps | yes |
| Setup TNS, func/slow | -811.1 ps | -352.9 ps (56.5% cut) | no, 60% needed |
| Setup TNS, half/slow | -470.8 ps | -254.1 ps (46.0% cut) | no, 60% needed |
| Setup WNS, slow | -101.7 and -26.8 ps | -59.7 and -11.7 ps | yes |
| Area | 7,158.4 um2 | +3.54 um2 (0.05%) | yes |
| Other checks and DRC, against a reroute with no edits | noise reference: 1 short, sign-off's routing fails | 0 router markers, sign-off's groups pass but slack | yes |

| Bar (reduced fft before its own limits, `runs/fft-ci-eco-5.md`) | Start | After | Met |
|---|---|---|---|
| Slew and capacitance, both corners | 0 | 0 | yes |
| Hold, fast corner | 2 endpoints, WNS -64.4 ps | 0, WNS +7.0 ps | yes |
| Setup TNS, func/slow | -27.2 ps | -2.9 ps (89% cut) | yes |
| Setup TNS, half/slow | -2.2 ps | -0.6 ps (70% cut) | yes |
| Setup WNS, slow | -10.0 ps | -2.1 ps | yes |
| Area | 1,634 um2 | +0.3 um2 (0.02%) | yes |

The judge, in one fresh sta process per scene, gives the same figures to the
hundredth of a ps. Sign-off's placement, parasitics, electrical, frozen,
equivalence, routing, clocks and constraint checks pass on the result, with
slack open at the -2.06 ps left in func/slow.

An earlier rehearsal of one routed round on run 1's full-size layout, before
the start was frozen, is in `runs/fft-rehearsal-1.md`.

## Known issues

- ecofix has not yet run on the new frozen start (run 9, commit 051408f),
  so none of the bars is judged on it. Its noise_ps has not been measured,
  the full run with all its rounds, its judge, sign-off's ECO groups, the
  DRC noise reference and the comparison run are still to do, and so are
  the release run from a clean checkout (`make release`) and the rebuild
  of the start from a clean checkout that its figures would be compared
  with.
- The setup TNS bar was not met on the earlier start (run 4). There the full run
  removed 56.5% of func/slow's TNS and 46.0% of half/slow's, where the bar
  needs 60% in each (`runs/fft-eco-1.md`). Three levers were tried and
  measured: the setup pass's Vt swaps, resizes, buffering, pin swaps and
  clones (the planner predicts 40.2% and 27.5% with 20 sweeps,
  `runs/fft-plan-1.md`), double spacing for long nets (kept on 4 nets), and
  loads split by location (`runs/fft-plan-2.md`, which lowered the planner's
  prediction to 36.5% and is off by default). What is left is 4 core
  endpoints (98.8 ps) and 31 output ports of `clk_sample` (254.1 ps in each
  slow scene). The ports are reached through the output FIFO's read pointer,
  whose register the run file's dont-use list keeps, and a 45-load net of
  14.9 fF and 6.4 kOhm that no split shortened, and the core paths are about
  1,300 ps of cells that are mostly SLVT. Useful skew at the capture
  registers needs clock-net edits, which the plan rules out. On the new
  start the further levers of the revised plan (a layer range for long
  nets, a repeater on long single-load wires, useful skew at a clock buffer
  that is not dont-touch) are not built yet. A register clone is not built
  at all, because sign-off's frozen check refuses one (18 logic changes)
  while it accepts a clone of the first gate after the register
  (`runs/fft-ci-clone-1.md`).
- The noise reference at full size (`runs/fft-eco-1.md`) moved func/slow's
  setup WNS by 11.0 ps, more than the 7 ps of `noise_ps`, and lowered both
  slow scenes' TNS by about 100 ps with no edit, so part of the run's TNS
  gain comes from the route itself. Why was not traced. Its route also left
  one short against a held clock net, which sign-off fails; the run's own
  result has none.
- With three rounds only two plan setup, because the last round plans no
  setup. In the full run round 2 still removed 11% of func/slow's start TNS
  and round 3 routed nothing. The fft's run file now asks for four rounds.
  With them (`runs/fft-eco-2.md`, the tool's own figures, not yet judged or
  signed off) round 3 took func/slow to -332.8 ps (59.0% removed) and
  half/slow to -253.7 ps (46.1%), in 3 hours, so the bar stays missed.
- The rehearsal's figures in `runs/fft-rehearsal-1.md` come from workers that
  read the SDC before the SPEF, so the SDC's port budgets took their reference
  register from arrivals without wire parasitics, and the tool timed the
  output ports of `clk_sample` 1.5 ps worse than the judge and sign-off (48.6
  ps of TNS in each slow scene). The workers now read the SPEF first, and on
  the reduced fft the two agree (`runs/fft-ci-eco-5.md`); the full-size
  rehearsal was not repeated.
- A routed round at full size takes about an hour: on the frozen start, 54
  and 60 minutes, 32 to 34 of them in the route (`runs/fft-eco-1.md`). The
  detailed router's first two passes cover the whole die however few nets
  change (10.3 and 11.1 minutes for 257 nets), so more than two routed
  rounds exceed the plan's 150 minutes (review finding R11 is open). A trial
  took 500 ms.
- The held route has not been timed on an idle machine or run at full
  size. On the reduced fft, with the machine loaded by two full-size flows,
  a held round took 354 s of route phase against 396 s guarded, and changed
  no other net where the guarded route changed 3. Each held route also runs
  the router's checker once more (22 s there), and a round that falls back
  routes twice, so its effect on the full-size round time (review finding
  R11) is not known.
- CI is at about the plan's 20 minutes but not under it: a clean clone of
  commit e9ccf98 with an empty HOME ran `.ci/run` in 1,219 s on a 15-core
  machine of the CI kind (reduced flow 771 s on 10 cores beside the unit
  tests 563 s, the bench 34 s and the planted faults 249 s, then ecofix's
  held round 288 s, the judge 27 s, the bar check and sign-off 58 s), all
  199 checks passing and the 6 listed misses failing as listed. The reduced
  fft is still about 10,400 cells rather than the plan's 2,000 to 3,000
  (review finding R12); the 16-point block was not rebuilt on main.
- The reduced start no longer misses setup by 5 to 10% of its core period:
  with the new limits it misses by 1.37 ps at 840 ps. At 780 ps it misses by
  58.6 ps (7.5%), but one routed round there removes only 55% and 33% of the
  slow scenes' TNS, so the bar check would fail CI (`runs/fft-ci-start-2.md`).
  CI keeps 840 ps until it runs more rounds or holds the reduced block to
  its recorded figures.
- The guarded ECO route used to rewrite clock and dont-touch wires as FIXED
  paths and put them back after the route. The detailed router ignores the
  FIXED type and reroutes those wires, so putting the old wires back made
  shorts. Rerouting the 154 signal nets of the
  `basic` case this way changed 8 held clock wires, and the router's
  checker then found 2 shorts (`_065_` against `clknet_1_0__leaf_clk_mux`
  on M2, `_103_` against `clknet_1_0__leaf_clk_core_regs` on M3) where the
  start had none. The shorts against held clock wires seen at full size and
  on the 16-point block fit this cause, but their databases are gone, so it
  was not confirmed on them. The case is `scripts/guarded_short.tcl`. Both
  routes now hold wires as special wires, and no held wire changes on that
  case, but the same 2 shorts remain: the router lays the two nets over held
  clock shapes and does not report it. Why was not found. The router's
  checker, run afresh after each held route and in every route check, finds
  them, so such a route falls back or fails its check and is never kept.
- No case yet makes a first round regress an endpoint, so the rule of review
  finding R5 is not exercised (tests `basic-r5-1` and `r5_regressed_endpoint-1`,
  listed misses).
- The give-back of setup area for hold (review finding R10) is not reached by
  the tight-area case, whose hold misses are left as `area_limit` (tests
  `area-2` and `area-3`, listed misses).
- The SRAM case's pin-edge hold misses need more delay cells than 3% of that
  small case's area, and most are reported as `unimproved` rather than
  `area_limit` (test `sram-pin-edge-1`, a listed miss).
- The fft testbench covers 70.6% of the RTL's lines, below sign-off's 90%,
  because the generated twiddle table holds entries that no stage can reach.
  Coverage and mutants stand in `signoff/pending`, since the block exists to
  prove the tool.
- The reduced fft's sign-off configuration keeps the plan's 2,500 cells, and
  its size check is pending with the measured 10,390.
