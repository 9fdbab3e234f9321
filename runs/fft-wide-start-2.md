# Widened fft start, run 2: 1380 ps, frozen

Run 1 (`fft-wide-start-1.md`) put the widened drop at the fft's 1310 ps
and missed the window with a setup WNS of -163.4 ps (12.5%). The 16-bit
block's runs had moved about 0.9 ps of WNS for each ps of period, and the
widened start was about 80 ps worse than the 16-bit one at the same period,
so the core period was steered to 1380 ps. The commit that does so,
8f6493a, changes only the widened entry of the SDC's period table and the
ABC target of `config_wide.mk`, both to 1380 ps. `make fft-wide-start
FFT_FULL_CORES=5` built it from synthesis on a machine shared with four
other flows and a CI run (load average 20 to 27 on 15 cores).

The clock-tree and global-route stages gave little hope: their repairs
ended at -147.6 and -192.1 ps. Two hedge runs were therefore started from
worktrees of the same sources, one with the period and the ABC target at
1440 ps, one at 1390 ps with ABC kept at 1310 ps. After detailed routing
and extraction the 1380 ps run came out at -119.67 ps in sign-off, 72 ps
better than at global route, and inside the window, so the two hedges were
stopped in their clock-tree stage and have no figures.

The start is frozen at commit 8f6493a: `make fft-wide-start` now takes
`blocks/fft/rtl`, `sdc` and `flow` from that commit (`FFT_WIDE_FROZEN`),
and reports the start up to date.

| Figure | Run 1, 1310 ps | Run 2, 1380 ps (frozen) | Window at 1380 ps |
| --- | --- | --- | --- |
| Setup WNS, func/SS (sign-off) | -163.37 ps (12.5%) | -119.67 ps (8.7%) | -69 to -138 ps |
| Setup TNS, func/SS | -2,371.22 ps | -683.52 ps | |
| Failing func/SS endpoints | 66 | 30 | |
| Slew pins, slow corner | 36 (clock root) | 38 (two data nets) | |

## Per-scene figures

`make fft-wide-judge-start` (one fresh sta process per scene on sign-off's
SPEF), in ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Hold TNS | Failing | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| func/slow | -119.67 | -683.52 | 30 | 29.28 | 0 | 0 | 38 | 0 |
| func/fast | 114.18 | 0 | 0 | 3.96 | 0 | 0 | 28 | 0 |
| half/slow | -8.35 | -85.45 | 18 | -147.23 | -294.22 | 2 | 38 | 0 |
| half/fast | 114.18 | 0 | 0 | -94.47 | -188.67 | 2 | 28 | 0 |

`make fft-wide-figures` wrote these, with sign-off's, to
`runs/fft-wide-start.figures` for the release's start check.

## Sign-off

`make fft-wide-signoff FFT_FULL_CORES=4` (sign-off 1.6d, `--only
timing,layout,size,equiv,rtl,structure,crossings`):

    FAIL  electrical   13 of 19 items passed
          fail slew/func/SS: 38 pins over; worst place13179/A 0.1322 ns (at most 0.1), _084819_/A2 0.1322 ns (at most 0.1)
          fail slew/func/FF: 28 pins over; worst _084819_/A2 0.1258 ns (at most 0.1), _086435_/A2 0.1257 ns (at most 0.1)
    OPEN  slack        42 of 48 items passed
          fail setup/func/SS: -0.11967 ns, core.stage[7].butterfly.y[30]$_DFFE_PP_/Q to
               core.stage[7].twiddle.rotator.product_im_cos_q[32]$_DFFE_PP_/D; 12 of 7144 endpoints miss
          fail output_setup/func/SS: -0.008346 ns, output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_re[0]; 18 of 70 endpoints miss
          fail removal/half/SS: -0.14723 ns, clock_hold$_DFF_PN0_/QN to datapath_reset_sync.sync_ff1$_DFF_PN0_/RESETN; 2 of 357 endpoints miss
    FAIL  sdc          23 of 24 items passed
          fail target/clk_core: 1.38 ns (at most 1.31), the shortest period of any mode, against the design's target_ns
    OPEN  rtl power ir (the design file elaborates the 16-bit RTL, which asks for fakeram7_256x32)
    PASS  placement grid size structure crossings equiv macros parasitics corners routing exceptions constrained clocks

The slew pins are the loads of two placement buffers' nets (`net13087`,
23 loads on a BUFx5 LVT, and `net13213`, 18 loads on a BUFx5 SLVT), which
the stock repairs left after the route. The sdc, rtl, power and ir lines
come from the design file, which the widened drop still shares with the
16-bit block: it gives clk_core a target of 1.31 ns and elaborates the RTL
at its default width.

Commit 9a3376c gives the widened drop its own design file, with a 17-bit
copy of the top, the 1380 ps target and fakeram7_256x34. Sign-off on the
frozen start then passed design, bench, rtl (70 outputs, 6,654 registers
and 540 macro inputs proved), sdc, power (43.5 mW on the workload) and ir,
run as `--only design,bench,rtl` and `--only sdc,power,ir` at `-j 1`,
since `-j 4` took over 6 GB. equiv, timing, electrical and the decks were
not run again with the new file.

## Decks

`make fft-wide-decks FFT_FULL_CORES=4`, about 9 minutes on the loaded
machine (drc 511 s):

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 95 s
    PASS  drc          3 of 3 items passed, 511 s
            note: the deck ran on 45 of the die's 225 windows; --seed draws others
            note: 12647 markers lie in 16 rules that stock blocks break too, and are not judged

fakeram7_256x34 is taken as a black box with its LEF pins by both checks.
The deck's peak memory was not recorded.

## Size and make-up

| Figure | Value |
| --- | --- |
| Cells after synthesis | 59,217 and 12 SRAMs |
| Placed standard cells (taps apart) | 65,846: 6,636 registers, 35,746 other logic, 13,840 inverters, 9,241 buffers, 383 tie cells |
| Tap cells | 5,407 |
| Standard-cell area | 8,047.4 um2 |
| SRAM area (12 fakeram7_256x34) | 4,500.7 um2 |
| Utilisation (cells, taps and macros over the core) | 66.9% |
| Row area and row density (`scripts/row_density.tcl`) | 12,126.2 um2, 67.7% |
| Wire length | 227,298 um |
| Vt mix of the standard cells | RVT 76.2%, LVT 9.4%, SLVT 14.3% |
| Router markers | 0 |

## Time and memory

From the flow's step logs (`scripts/flow_stages.sh`), on the loaded
machine:

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 2.7 | 0.8 |
| Floorplan and SRAM placement | 5.8 | 0.9 |
| Placement | 8.5 | 1.5 |
| Clock tree and repair | 35.4 | 1.9 |
| Global route and repair | 45.0 | 2.6 |
| Detailed route | 49.2 | 16.5 |
| Fill, final report and GDS | 4.1 | 2.6 |
| Total | 151 | 16.5 |

![Placement of run 2](fft-wide-start-2.png)

## Not checked

Gate-level simulation was not run on this start. The start was not
rebuilt from a clean checkout.
