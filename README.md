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

It runs the unit tests on the small cases under `tests/cases`, takes the reduced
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

Figures below are from commit b5d0e61 unless a run record says otherwise.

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
| fft stock flow, reduced | Built and run in CI |
| fft stock flow, full size | First period run in progress, start not yet frozen |
| Bars on the full-size fft | Not yet run |

## Known issues

- The bars (slew, capacitance and hold cleared, slow-corner setup TNS cut by
  60% with WNS no worse, area up at most 3%) have not yet been measured on the
  full-size fft, because its start is not yet frozen.
- The full-size fft start is not yet built: the first period run was still in
  the flow at this commit, and its WNS window and utilisation are not yet known.
- A trial that changes connectivity (a buffer, a clone, a pin swap or a move)
  makes the timer recompute every delay after its SPEF fragment is read, about
  3.3 s at 11,000 cells and an estimated 12 to 14 s at 45,000. The plan's budget
  of about 20 ms a trial is met only by Vt swaps and in-place resizes (review
  finding R11 is open).
- CI takes longer than the plan's 20 minutes, because the reduced fft
  synthesizes to about 10,400 cells rather than the 2,000 to 3,000 that the plan
  estimated, and its flow and ECO route dominate (review finding R12 is open).
- The reduced fft's start meets setup in both modes and fails only hold in mode
  half, so CI shows hold repair and no setup repair.
- No case yet makes a first round regress an endpoint, so the rule of review
  finding R5 is not exercised (tests `basic-r5-1` and `r5_regressed_endpoint-1`).
- The give-back of setup area for hold (review finding R10) is not reached by
  the tight-area case, whose hold misses are left as `area_limit` (tests
  `area-2` and `area-3`).
- The SRAM case's pin-edge hold misses need more delay cells than 3% of that
  small case's area, and most are reported as `unimproved` rather than
  `area_limit` (test `sram-pin-edge-1`).
- Review finding R6 (a setup edit that keeps a failing hold endpoint no worse)
  has no directed test.
- The fft testbench covers 70.6% of the RTL's lines, below sign-off's 90%,
  because the generated twiddle table holds entries that no stage can reach.
  Coverage and mutants are listed as pending in `signoff/pending`, since the
  block exists to prove the tool.
