# Full-size fft, the release run on the new start

`make release` was run on the frozen start (`fft-start-9.md`, commit
051408f) from a worktree of main, with `ECOFIX_THREADS=8` and sign-off on 6
cores, beside CI rehearsals and unit tests. It is the first run of ecofix on
this start. It was started again at each fix below, and each time the
stages whose inputs had not changed were skipped by their keys. The run at
commit 6a755af was still planning its first round when this record was
written, and a stop of the session ends it, so the eco stage will start
again from its beginning.

## Start stages

The start's sign-off, judge and figures check passed at every commit:

    release: all 31 figures agree with runs/fft-start.figures

## noise_ps

The measure (code of 80a0c87, 1,279 s) found 71 failing endpoints in the
two slow scenes, 836 nets on their paths, and routed those of them that
the ECO route may take with their neighbours, 19,500 nets in all, with
every other wire held. The held route finished in 996 s with 0 router
markers and no other net changed, its detailed route taking 584 s. Over
57,256 endpoint checks the largest move was 20.174 ps:

    release: worst move 20.174 ps: setup at core.stage[7].twiddle.rotator.product_re_cos_q[11]$_DFFE_PP_/D
             in half/slow, 1464.089 ps at the start and 1484.263 ps after the noise route of 19500 nets

so the run file takes `option noise_ps 20.2` from this stage, where the
default is 7 ps. The moved endpoint has 1.46 ns of slack, so the figure is
set by a far-from-critical path, as the rule of taking the worst move over
every endpoint gives. Over the failing endpoints the reroute moved
func/slow's TNS from -1,047.80 to -1,061.92 ps and half/slow's from -198.81
to -185.88 ps (`fft-plan-3.md`).

## Faults found on the way

| Commit | What stopped the run | Fix |
| --- | --- | --- |
| fad5c56 | The held noise route stopped twice on DRT-1231 (`_096766_/B`, then `_096776_/B`) after 2,450 s, and the measure had no fall-back | 9929ca5: the measure falls back to a guarded route. 09fd7cd: access points are found in a process of their own, so the router reads the held nets as special nets (47,277 of them) and routes around them; the held route then finished |
| 09fd7cd | The held route left 4 nets unrouted (`control_half_sync.sync_ff1` and three tie-cell nets of dont-touch synchronizers), because no pin could be held off them for the incremental global router, and the judge stopped on their missing parasitics | 80a0c87: such nets are guarded like dont-touch nets |
| db855dd | With noise_ps at 20.2 ps the electrical pass took in a net driven by an input port, whose topology had no driver instance: internal error after 131 s of planning | 6a755af |

## Rounds

The eco stage at commit 6a755af started at 03:30 with the run file's four
rounds and `option noise_ps 20.2`. The tool's start figures equal the
judge's:

    start: func/slow setup -84.5/-1047.8 hold 29.5/0 electrical 4; ... half/slow setup -19.4/-198.8 hold -148.6/2 electrical 4

With noise_ps at 20.2 ps, 149 nets fell within the electrical band (slew
slack under 20.2 ps at either corner), and the pass repaired 133 of them,
the 4 slew violations among them, in 296 s and 237 trials, mostly by
buffering. The setup pass then set func/slow's WNS goal at -64.3 ps and
half/slow's at +0.8 ps. When this record was written, about an hour into the
setup pass, it was still in the useful-skew part of its first sweep and had
kept 15 clock Vt swaps, all on `clk_datapath` branches and leaves above the
rotators' operand registers. Each skew trial took 11.6 s in a worker and
its undo 10.6 s, about twice the planner run's 6 and 5 s, because the
workers now set the propagated clocks again after every clock edit (review
finding W4). No round has been routed, so there is no measured figure yet.

## Not run

The comparison run, the DRC noise reference and sign-off's ECO groups
follow the eco stage in the release and were not reached. The bars are
therefore not yet judged on this start, and the README lists the TNS bar
on the full-size fft as open.

## Afterwards

The release ran again from clean clones of 52eaa65, 453d137 and b777c20,
and met every bar; it is recorded in `fft-eco-4.md`.
