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
| `make fft-start` | The full-size fft through the stock flow (about two hours on 8 cores) |
| `make eco-ci` | ecofix with one routed round on the reduced fft start |
| `make judge`, `make noise`, `make compare` | The judge, the noise reference and the comparison run, see `mk/judge.mk` |

## Status

Figures below come from commit 3a15cd0 and the run records in `runs/`, each of
which names its own commit.

| Part | State |
|---|---|
| Interfaces, run file, change list, report, worker protocol | Built |
| Controller and four scene workers, trials and undo | Built; a trial and its undo leave every slack unchanged (tests `trial-1` to `-3`) |
| Electrical, setup and hold passes | Built; shown on the small cases and the reduced fft |
| ECO route, route check, extraction, noise and comparison runs | Built; clock wires are held unchanged through the route |
| Replay | Built; replays to the run's digest (test `modes-replay-1`) |
| Judge | Built |
| Unit tests | 86 passed, 5 failed, the five listed as known misses |
| fft RTL, model and testbench | Built; `make fft-bench` passes 18 checks |
| fft stock flow, reduced | Built and run in CI (`runs/fft-ci-start.md`) |
| fft stock flow, full size | Run 1 missed the WNS window (`runs/fft-start-1.md`); run 2 was not finished at this commit |
| ecofix on the reduced fft | One routed round meets every bar (`runs/fft-ci-eco-3.md`, code of 7c17c84) |
| ecofix on the full-size fft | Not yet run |

| Bar (reduced fft, `runs/fft-ci-eco-3.md`) | Start | After | Met |
|---|---|---|---|
| Slew and capacitance, both corners | 0 | 0 | yes |
| Hold, fast corner | 4 endpoints, WNS -64.4 ps | 0, WNS +7.0 ps | yes |
| Setup TNS, func/slow | -26.3 ps | -2.1 ps (92% cut) | yes |
| Setup TNS, half/slow | -1.3 ps | 0 | yes |
| Setup WNS, slow | -10.0 ps | -2.1 ps | yes |
| Area | 1,634 um2 | +0.44 um2 (0.03%) | yes |

The judge, on a fresh extraction in one sta process per scene, gives the same
figures within 0.5 ps. On the earlier kept round of `runs/fft-ci-eco-2.md`,
sign-off's placement, routing, frozen, equivalence, electrical, clocks and
constraint checks passed on the result, with only setup slack open.

## Known issues

- The bars are met on the reduced fft only, which is small and whose failing
  paths were short of their targets by a few ps. The setup pass's change that
  made this possible (Vt swaps of capturing registers, resizes both ways) has
  been run on that block and the small cases only.
- The bars have not yet been measured on the full-size fft, because its start
  is not yet frozen. Run 1 at a 1400 ps core missed by 4.1% of the period,
  short of the 5 to 10% window, and run 2 at 1350 ps was still in the flow at
  this commit. The planner's predicted TNS gain on the full-size start (review
  finding R15), the run's time per phase and per trial (R11), its peak memory
  (R16) and the estimate error on its edited nets (R4) are therefore not
  recorded either, and the noise and comparison runs have not been run on it.
- A trial that changes connectivity (a buffer, a clone, a pin swap or a move)
  makes the timer recompute every delay after its SPEF fragment is read, about
  3.3 s at 11,000 cells and an estimated 12 to 14 s at 45,000. The plan's budget
  of about 20 ms a trial is met only by Vt swaps and in-place resizes (review
  finding R11 is open).
- CI takes far longer than the plan's 20 minutes, because the reduced fft
  synthesizes to about 10,400 cells rather than the 2,000 to 3,000 that the plan
  estimated, and its flow, its ECO route and the route's marker audits dominate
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
- Review finding R6 (a setup edit that keeps a failing hold endpoint no worse)
  has no directed test.
- The fft testbench covers 70.6% of the RTL's lines, below sign-off's 90%,
  because the generated twiddle table holds entries that no stage can reach.
  Coverage and mutants stand in `signoff/pending`, since the block exists to
  prove the tool.
- The reduced fft's sign-off configuration keeps the plan's 2,500 cells, and
  its size check is pending with the measured 10,390.
