# ecofix

ecofix is a post-route timing ECO tool for routed, extracted ASAP7 blocks,
written in Tcl on OpenROAD. It clears slew, capacitance and hold violations and
cuts setup TNS at the slow corner, in both modes of a block, with edits that fit
legally. Every edit carries its reason, and the change list replays on a fresh
copy of the start database.

The tool is specified in `doc/specification.rst` and its internals are described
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

It runs the unit tests on the small cases under `tests/cases` and the fft testbench, takes the reduced
fft (64 points, 8 bits) through the stock flow, runs ecofix on it with one
routed round, judges the result and runs the sign-off groups that bear on it.
Each stage prints its time. The last line counts the unit tests and the stages,
and tests that fail as listed known misses are counted apart.

Other targets:

| Target | Does |
|---|---|
| `make unit` | Builds the small cases and runs the unit tests |
| `make fft-bench` | Runs the fft model's self-test and every testbench run in both configurations |
| `make fft-ci-start` | The reduced fft through the stock flow |
| `make fft-start` | The full-size fft through the stock flow (about three and a half hours on 12 cores) |
| `make fft-signoff` | Sign-off's checks of the full-size start |
| `make eco-ci` | ecofix with one routed round on the reduced fft start |
| `make fft-plan`, `make fft-eco` | ecofix on the full-size start: one planned round with no route, then every round |
| `make fft-noise`, `make fft-compare` | The noise reference and OpenROAD's own repair on the full-size start |
| `make fft-judge-start`, `make fft-judge-eco`, `make fft-eco-signoff` | The judge of the full-size start and result, and sign-off's ECO checks |
| `make judge`, `make noise`, `make compare` | The judge, the noise reference and the comparison run of any run file, see `mk/judge.mk` |
| `make picture` | A small placement picture, with the cells of a change list in red |

`ECOFIX_THREADS` sets the threads of the route, extraction and checker
processes (default 4). The full-size runs took 15.8 GB at most, in the router.

## Status

Figures below come from the run records in `runs/`, each of which names the
commit of its code. The unit-test count is from commit b856162.

| Part | State |
|---|---|
| Interfaces, run file, change list, report, worker protocol | Built |
| Controller and four scene workers, trials and undo | Built; an edited net reaches the timer as a pi model and Elmore delays on its driver, and an undo restores every slack exactly (tests `trial-1` to `-3`, `pi_models-1` to `-5`) |
| Electrical, setup and hold passes | Built; shown on the small cases, the reduced fft and run 1's full-size layout. The setup pass can give a long net on a failing path double spacing (`eco::widen`, tests `widen-*`) |
| ECO route, route check, extraction, noise and comparison runs | Built; clock wires are held unchanged through the route |
| Replay | Built; replays to the run's digest (test `modes-replay-1`) |
| Judge | Built |
| Unit tests | 141 passed, 6 failed, the six listed as known misses |
| fft RTL, model and testbench | Built; `make fft-bench` passes 18 checks |
| fft stock flow, reduced | Built and run in CI (`runs/fft-ci-start.md`) |
| fft stock flow, full size | Frozen at commit a4df882: run 4 at a 1380 ps core, setup WNS -101.7 ps at func/SS (7.4% of the period, window 5 to 10%), 65.5% utilisation, 57,445 cells, every sign-off group run passing but slack (`runs/fft-start-4.md`). Runs 1, 3 and 5 missed the window and run 2 stopped in detailed routing (`runs/fft-start-1.md` to `-5.md`) |
| ecofix on the reduced fft | One routed round meets every bar, and the judge's figures equal the tool's (`runs/fft-ci-eco-5.md`, code of 59d3940) |
| ecofix on the full-size fft | On the frozen start the planner predicts 33.0% of func/slow's TNS and 27.5% of half/slow's removed, hold cleared, 2.8 um2 (`runs/fft-plan-1.md`, code of a4df882). The run with all its rounds is not yet done; one routed round ran on run 1's layout (`runs/fft-rehearsal-1.md`) |

| Bar (reduced fft, `runs/fft-ci-eco-5.md`) | Start | After | Met |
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

On run 1's full-size layout, read at the current 1350 ps core period, one
routed round took func/slow TNS from -810.7 to -625.6 ps (23%) and half/slow
from -319.4 to -261.1 ps (18%), cleared the 61 slew violations that the
layout's repair left, and added 3.3 um2. The planner had predicted -632.2 ps.
The round took 82 minutes, 58 of them in the route phase. The judge gives
24% and 22% for the same round, and sign-off's placement and routing checks
pass on its result.

## Known issues

- ecofix has not yet run end to end on the frozen full-size start. The start
  was frozen late in the session that built it (run 4, `runs/fft-start-4.md`),
  after runs 1, 3 and 5 missed the WNS window and run 2 stopped in detailed
  routing; the stock repair's outcome varied by some 50 ps between runs at
  nearly the same settings. Only the planner has run on it
  (`runs/fft-plan-1.md`). The run with all its rounds (about 80 minutes a
  round by the rehearsal), its noise and comparison runs, the judge and
  sign-off on its result are not recorded, and no bar has been judged on a
  routed result at full size.
- The TNS bar is not met by the planner at full size. On the frozen start it
  predicts 33.0% of func/slow's TNS and 27.5% of half/slow's removed, where
  the bar needs 60% in each, using 2.8 of the 214.8 um2 allowed
  (`runs/fft-plan-1.md`). The setup pass stopped at its eighth sweep while
  still keeping edits. With 20 sweeps (`setup_sweeps`) it converged at 40.2%
  and 27.5%, so the sweep limit costs some 7 points and the levers the rest. The
  failing core paths are about 1,300 ps of cells, mostly SLVT after the stock
  repair. The 32 failing output ports carry about 40 ps of wire each, and
  with no wire delay at all func/slow's TNS would fall by 70% at most
  (`scripts/wire_share.tcl`). The plan's lever for wires, `eco::widen`, can
  only double the spacing on ASAP7 (a doubled width breaks the kit's DRC deck
  and extracts with the same resistance), and it was kept on 2 nets. A
  repeater on a long single-load net would act on the output ports, and the
  setup pass has none. Useful skew at the capture registers needs clock-net
  edits, which the plan rules out.
- The rehearsal's figures in `runs/fft-rehearsal-1.md` come from workers that
  read the SDC before the SPEF, so the SDC's port budgets took their reference
  register from arrivals without wire parasitics, and the tool timed the
  output ports of `clk_sample` 1.5 ps worse than the judge and sign-off (48.6
  ps of TNS in each slow scene). The workers now read the SPEF first, and on
  the reduced fft the two agree (`runs/fft-ci-eco-5.md`); the full-size
  rehearsal was not repeated.
- A routed round at full size took 82 minutes on run 1's layout, 58 of them in
  the route phase (the router 44, its pin access twice, once in the access
  check and once in the router). The route process now finds access points
  once and hands them to the router, which saved a quarter of the route phase
  on the reduced fft (1,179 to 947 s); the full-size saving is not measured.
  Three rounds would still exceed the plan's 150 minutes (review finding R11
  is open), because the detailed router's first two passes cover the whole
  die however few nets change. A trial took 661 ms, a little under half of it
  in the workers.
- CI takes far longer than the plan's 20 minutes: 45 minutes (2,677 s) at the
  last landed stop, commit 96337ee. The reduced fft synthesizes to about
  10,400 cells rather than the 2,000 to 3,000 that the plan estimated, and
  its flow alone takes about 50 minutes on 4 cores (the stock repair at
  global route 28, detailed routing 22), which CI shortens with 10 cores. The
  stock repair is kept whole, since the start must be the best the flow gives
  (review finding R12 is open). The stage times are printed at the end of
  every CI run.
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
