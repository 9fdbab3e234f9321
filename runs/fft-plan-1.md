# Full-size fft, the planner on the frozen start

Review finding R15 asks what TNS gain the planner predicts on the first fft
start within the area left after hold, before the setup pass is finished. This
is that run, on the frozen start (`fft-start-4.md`, 1380 ps), with `make
fft-plan`: one planned round and no route, code of commit a4df882 (the
setup pass with 8 sweeps, the widening lever on), 4 workers, beside the
start's sign-off.

## Prediction

    ecofix: area: start 7158.43 um2, limit 214.75 um2 (3%)
    ecofix: area: round 1 reserve 0.12 um2 for electrical 0 hold 2, 214.64 um2 left to setup
    ecofix: setup: func/slow TNS -811.1 -> -543.8 ps predicted, 33.0% of the start's TNS removed, WNS -81.3 ps
    ecofix: setup: half/slow TNS -470.8 -> -341.5 ps predicted, 27.5% of the start's TNS removed, WNS -17.0 ps
    ecofix: setup: 81 edits kept, 1166 trials in 1012.0 s (1.2 trials/s), 2.78 um2 added
    ecofix: hold: 14 edits kept, 31 trials in 29.9 s (1.0 trials/s), 0.06 um2 added

| Scene | Start TNS (ps) | Predicted (ps) | Removed | Bar (60%) |
| --- | --- | --- | --- | --- |
| func/slow | -811.1 | -543.8 | 33.0% | -324.4, missed |
| half/slow | -470.8 | -341.5 | 27.5% | -188.3, missed |

The planner predicts 33% and 28% where the bar needs 60% in each slow scene.
Hold was cleared in the plan (the two removal misses of mode half, with two
delay cells), the WNS bar is met, and 2.84 of the 214.75 um2 allowed were
used. Edits: 62 resizes, 13 Vt swaps, 12 pin swaps, 3 buffers, 2
widenings, 1 clone and 2 delay cells for hold. The plan took 1,044 s at
653 ms a trial, and the whole run 21 minutes, the largest process at 2.1 GB.

## What limits it

The setup pass stopped at its eighth sweep while it was still keeping edits
(14, 14, 13, 14, 10, 6, 6 and 4 in sweeps 1 to 8), so part of the shortfall
is the sweep limit and not the levers. A run with 20 sweeps measures how much
(below).

The failing paths are of two kinds. On the core endpoints (the product
registers of the stage 3 and 7 twiddle rotators) the data path is about
1,300 ps of cells, mostly SLVT after the stock repair. On the 32 output ports
of `clk_sample` the path is about 240 ps, of which about 40 ps is wire.
`scripts/wire_share.tcl` on the judge's scenes of the start:

    wire_share: func/slow: data-path delay 15201.5 ps in all, 879.7 ps of it in wires (5.8%)
    wire_share: func/slow: TNS with no wire delay -241.08 ps, 70.3% of the TNS removed at most
    wire_share: half/slow: data-path delay 7371.8 ps in all, 737.0 ps of it in wires (10.0%)
    wire_share: half/slow: TNS with no wire delay -43.49 ps, 90.8% of the TNS removed at most

So on this start the wire lever bears on most of the TNS, because the output
ports carry 470 ps of func/slow's 811 ps and 40 ps of wire each. The plan's
lever for it, `eco::widen`, was kept on only 2 of those nets: it gained
4.3 ps on `out_re[8]` (-26.8 to -22.5 ps), and its estimate keeps the wire's
resistance and ground capacitance and lowers only its coupling, which
under-predicted the gain on the one net checked after a route (a 31 um net
of the basic case: 4.32 fF predicted, 3.38 fF extracted). A wire of 40 ps on one net is also what a repeater
halfway along would cut. The setup pass buffers off-path loads but inserts
no repeater on a single long net; that lever is not built.

## 20 sweeps

The same plan with `option setup_sweeps 20` (commit d6ffaea made the limit a
run-file option):

    ecofix: setup: func/slow TNS -811.1 -> -485.2 ps predicted, 40.2% of the start's TNS removed, WNS -69.5 ps
    ecofix: setup: half/slow TNS -470.8 -> -341.5 ps predicted, 27.5% of the start's TNS removed, WNS -17.0 ps
    ecofix: setup: 105 edits kept, 1315 trials in 1227.3 s (1.1 trials/s), 3.18 um2 added

The pass had nearly converged: sweeps 9 to 19 kept 4, 3, 3, 3, 3, 1, 2, 2,
1, 1 and 1 edits, and sweep 20 none. Twelve more sweeps gave func/slow 7
more points, all on the core endpoints, and half/slow nothing, since its TNS
is the 32 output ports. The plan took 1,272 s and the run 25 minutes. So the
sweep limit costs some 7 points, and the rest of the shortfall to 60% is in
the levers: 40% and 27.5% are what sizing, Vt, pin swaps, buffering of
off-path loads, clones and three widenings reach on this start. The next
lever by the figures above is a repeater on the output ports' long nets.

## Not checked

No route was run, so the figures after are predictions with estimated
parasitics on the edited nets. The full run with its rounds, the noise and
comparison runs and sign-off on a result are not yet done on this start.
