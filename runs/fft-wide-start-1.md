# Widened fft start, run 1: 1310 ps, outside the window

The widened drop (17-bit I and Q, fakeram7_256x34, sources of commit
4318d74) through the stock flow at the fft's own periods with `make
fft-wide-start FFT_FULL_CORES=8`, on a machine shared with other runs. It
took 2 h 25 min and 17.8 GB at most (detailed route). Synthesis gave 59,229
cells with the 12 SRAMs.

`make fft-wide-judge-start` (fresh sta per scene on sign-off's SPEF), ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Hold TNS | Failing | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| func/slow | -163.37 | -2,371.22 | 66 | 36.25 | 0 | 0 | 36 | 0 |
| func/fast | 95.64 | 0 | 0 | 8.38 | 0 | 0 | 0 | 0 |
| half/slow | -31.35 | -479.39 | 31 | -143.65 | -277.88 | 2 | 36 | 0 |
| half/fast | 95.64 | 0 | 0 | -92.00 | -178.49 | 2 | 0 | 0 |

Sign-off (`make fft-wide-signoff`) read the same setup WNS, -0.16337 ns,
12.5% of the core period, so the start misses the window of 5 to 10% and
is not frozen. Its electrical check found 36 slow-corner slew pins, the
worst at the clock root (`clkbuf_0_clk_core/A` 0.1294 ns, `clk_mux/B1`
0.1268 ns, at most 0.1). Crossings listed the clock select as unlisted,
now in `signoff/fft_wide.toml`; power and ir could not run (design file
elaborates the 16-bit RTL).

`make fft-wide-decks`, 5 min 05 s, 2.9 GB: drc pass (0 violations, 12,499
stock markers in 16 rules, 45 of 225 windows), lvs pass (7 items),
antenna not applicable.

The core period is to be steered into the window. Runs at 1370 and 1390 ps
were started and ended unfinished with the session, so no later figure
exists yet.
