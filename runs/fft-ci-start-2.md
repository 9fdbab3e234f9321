# Reduced fft start with the block's own limits

The reduced fft (64 points, 8 bits, 2 SRAMs) was built again with the
limits that its SDCs now set (data transition 94 ps, a fifth of its
shortest period, clock transition 90 ps, fanout 32) and the busy status
registered, first at its old 840 ps core (commit 9181b31, `make
fft-ci-start` on 4 cores), then at 780 ps on a worktree whose only change
was the period.

| Figure | 840 ps (CI start) | 780 ps (trial) |
| --- | --- | --- |
| Setup WNS, func/slow | -1.37 ps (0.2%) | -58.63 ps (7.5%) |
| Setup TNS, func/slow | -4.35 ps | -254.63 ps |
| Setup TNS, half/slow | -4.22 ps | -25.20 ps |
| Hold WNS, half/fast | -63.99 ps | -67.20 ps |
| Slew, capacitance and fanout violations | 0 | 0 |
| Flow time, sum of the steps | about 20 min, 4 cores | 21 min, 3 cores |

The figures are ecofix's own start report (`ecofix report`), which the
judge matched on the 840 ps start (`make judge-ci`).

At 840 ps the start misses setup by only 1.37 ps, far inside the window of
5 to 10% that the block's specification gives for its periods, so a CI run
on it shows little about setup: one routed round met every bar (func/slow
TNS -4.35 to 0 ps), and the guide's trial showed the same 20 nets rerouted
with no edit removing 56% of func/slow's TNS. Sign-off's crossing check also
found the output FIFO's merged Gray pointer bit unlisted, now listed.

At 780 ps the start lies in the middle of the window. One routed round
(`make eco-ci` on that start, 65 edits) took func/slow to -37.91 ps and
-115.69 ps of TNS (55% removed) and half/slow to -16.89 ps (33%), and cleared
both removal misses of mode half. CI's bar check (`make bars-ci`) therefore
fails on it, 2 of 15 bars missed:

    func/slow    setup_tns    missed      -115.69  against -101.86 ps
    half/slow    setup_tns    missed       -16.89  against -10.08 ps

CI keeps the 840 ps start for now, and the README lists the period change
as open: CI on the 780 ps start needs either more routed rounds or checks
held to the reduced block's recorded figures rather than to the bars.
