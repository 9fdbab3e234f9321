# Full-size fft, the planner with loads split by location

The planner on the frozen start (`fft-plan-1.md`) left the TNS bar missed,
and most of what it left is on the 32 output ports of `clk_sample`. Each of
them is reached through the read pointer of the output FIFO, whose buffer
`place8298` (BUFx10, SLVT) drives `net8297`: 45 loads spread over about
15 by 20 um, 36.8 fF, 14.9 fF of it wire and 6.4 kOhm of resistance in its
extracted tree. On the worst port path that net alone takes 36.9 ps, and the
slew grows from 36.7 to 115.9 ps on the way to `place8291`, a load 7 um from
the driver:

    36.82   36.65   26.01  313.24 v place8298/Y (BUFx10_ASAP7_75t_SL)
           115.88   36.92  350.16 v place8291/A (BUFx3_ASAP7_75t_SL)

The setup pass had no edit that shortens such a tree: a clone took the
on-path load alone, and buffering moved only loads with slack to spare. So a
third lever was built and measured here, after the setup pass's own edits
and the widening rule: a net of four loads or more whose wire delay to the
on-path load reaches `group_wire_ps` gives a clone of its driver or a buffer
for the half of its loads that holds the on-path load, the same for the
quarter, and a buffer tree of two or of four groups that takes every load
(the Setup section of the specification gives the rules).

## Runs

Every run is one planned round with no route on the frozen start
(`fft-start-4.md`), 20 setup sweeps, the fft run file with `option
group_wire_ps 3` added, code of the commit that brought the lever. The
machine was shared with the full-size ECO run.

| Run | Group candidates | func/slow TNS | half/slow TNS | Area |
| --- | --- | --- | --- | --- |
| Without the lever (`fft-plan-1.md`) | none | -811.1 to -485.2 ps, 40.2% | -470.8 to -341.5 ps, 27.5% | 3.18 um2 |
| Halves and quarters | 30 tried, 1 kept | -811.1 to -515.4 ps, 36.5% | -470.8 to -358.7 ps, 23.8% | 4.05 um2 |
| Halves, quarters and trees | 40 tried, 1 kept | -811.1 to -515.4 ps, 36.5% | -470.8 to -358.7 ps, 23.8% | 4.20 um2 |

The one split that was kept was a clone of `place8298` for 23 of its 45
loads, which took `out_re[8]` from -26.8 to -16.6 ps and gained 28 ps of
weighted TNS. Every other trial lost more than it gained. A short run of two
sweeps that tried the trees first shows why:

    setup: group tree net8297, 22+23 loads, for func/slow out_re[8]: TNS in func/slow from -787.26 to -1019.22
    setup: group tree net8297, 11+11+11+12 loads, for func/slow out_re[8]: TNS in func/slow from -787.26 to -837.66
    setup: group clone place8298, 12 loads, for func/slow out_re[8]: TNS in func/slow from -787.26 to -837.99
    setup: group tree net7367, 12+12 loads, for func/slow core.stage[7].twiddle.rotator.product_im_cos_q[30]$_DFFE_PP_/D: WNS in func/slow from -101.67 to -132.26

A buffer stage costs 20 to 30 ps at the slow corner, while a group of 11 to
23 loads spread over half the tree still needs a new wire of about the same
length. The estimate wires each new net as a spanning tree at the start's
average of 66.3 Ohm and 0.156 fF a um (calibrated on 56,584 nets), so what a
split saves in the old tree it largely spends again in the new one. A clone
of a strong buffer also loads the weak buffer in front of it (`rebuffer8932`,
BUFx3), which slows every port behind it.

With the lever on, the pass kept a different first edit on the port paths
and ended 3.7 points lower in func/slow and 3.7 points lower in half/slow.
The lever is therefore off by default (`group_wire_ps` -1). It stays in the
tool for blocks whose long nets have loads in separate clusters, where a
split shortens the wire, which the fft's read-pointer net does not.

## What this leaves

This is the third lever tried on the TNS bar, after the setup pass's own
edits (33.0% and 27.5% with 8 sweeps, 40.2% and 27.5% with 20) and the
widening rule (kept on 2 to 3 nets). None brings a slow scene near the 60%
bar in the plan. The ports are held by wire on M2 and M3 at 66 Ohm a um and
by the read pointer's register, whose master (DFFASRHQNx1) the run file's
dont-use list keeps, and the core paths by about 1,300 ps of cells that are
mostly SLVT already.

Not done: no routed round was run with the lever on, and its trials were not
checked against an extraction.

One trial on the reduced fft, and one on the full-size start after earlier
edits, gave a clone a WNS hundreds of ps worse (-4.2 to -319.9 ps on the
reduced fft, -100.4 to -561.3 ps at full size). The same clone applied alone
in a scene loaded as a worker does, on the start, gave -101.7 to -96.4 ps,
and a rerun of the reduced plan with `ECOFIX_CHECK_UNDO=1` found no undo
that moved a slack. The cause was not found; such a trial is rejected, so it
can only cost a lost candidate, not a wrong edit.
