# Reduced fft, first routed ECO round

Run on the reduced fft start (64 points, 8 bits, 11,722 instances with fill
removed) with `make eco-ci`, one routed round, from commit df12ba8 with the
route code of cfe8a86. The machine was shared with a full-size flow run, so the
times are longer than an idle machine gives.

## Start

The start meets setup in both modes and fails hold in mode half on the two
flip-flops of the datapath reset synchronizer, whose RESETN removal check is
timed against the divided clock.

    Scene          setup_wns   setup_tns    hold_wns    hold_tns  hold_count
    func/slow          10.28        0.00       39.58        0.00           0
    half/slow          10.28        0.00     -106.35     -212.63           2
    half/fast         124.08        0.00      -67.21     -134.33           2

## What happened

The hold pass kept 12 edits (delay cells and resizes on the reset path ahead
of the synchronizer, 0.15 um2) and predicted both endpoints fixed with every
scene's setup unchanged. The ECO route took 994 s and then passed its check.
After extraction, hold was met as predicted, but setup had collapsed:

    round 1: 31 nets not edited changed their wires: ... clknet_0_clk_sample ...
    round 1: measured func/slow setup -32.4/-752.2 hold 39.8/0; half/slow setup -11.2/-449.7 hold 39.8/0
    round 1: not better than round 0
    falling back to round 0

The round was judged against the start, found worse, and the run fell back to
the start, leaving the four hold endpoints as `unimproved`. The route had
rewired clock nets that no edit touched, so clock arrival moved by tens of ps.

## Fix

The ECO route now holds the wires of every clock and dont-touch net that no
edit touched as FIXED paths and restores them after the route (commit
6c8447f). Router markers are counted at three tile sizes, as sign-off counts
them, since the raw checker found 77 markers in the untouched start.

## Not checked

Sign-off was not run on this result, because the run returned the start.
