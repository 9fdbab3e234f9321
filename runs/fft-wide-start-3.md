# Widened fft start, run 3: the mended RTL, frozen at af5ef1a

The widened start (17-bit samples, twelve fakeram7_256x34) built again
from synthesis on the same mended RTL as the full-size fft's run 10
(`fft-start-10.md`): STATUS.busy counts a bin being written into the
reorder buffer and a sample waiting in the input FIFO, and the STATUS and
frame-count synchronizers are no longer cleared by a bus reset. The core
period (1380 ps), the SDCs and the flow settings are those of run 2
(`fft-wide-start-2.md`, commit 8f6493a).

`make fft-wide-start FFT_FULL_CORES=5` took the sources from commit
af5ef1a (`FFT_WIDE_FROZEN`) beside the fft's and the ldpc's starts, two
noise measures and a CI run, with load averages of 10 to 30 on 15 cores.
The release's first stages (`make release-first RELEASE_BLOCK=fft_wide
RELEASE_CORES=5`) then signed it off, judged it and ran its decks.

## Against run 2

| Figure | Run 2 (8f6493a) | Run 3 (af5ef1a) |
| --- | --- | --- |
| Setup WNS, func/SS | -119.67 ps (8.7%) | -108.47 ps (7.9%) |
| Setup TNS, func/slow | -683.52 ps | -352.67 ps |
| Setup WNS and TNS, half/slow | -8.35 and -85.45 ps | -9.16 and -137.70 ps |
| Hold, fast corner | 2 endpoints, WNS -94.47 ps | 2 endpoints, WNS -73.92 ps |
| Slew pins over the limit | 38 at the slow corner, 28 at the fast | 11 at the slow corner, three of them on the `clk_core` port net |
| Cells after synthesis | 59,217 | 59,219 |
| Placed standard cells (taps apart) | 65,846 | 65,543 |
| Standard-cell area | 8,047.4 um2 | 8,033.1 um2 |
| Utilisation, sign-off's figure | 66.9% | 66.8% |
| Flow time | 151 min | 170 min |

The miss is inside the window of 5 to 10% of the core period, so the
period was not steered again. The worst path is in the second rotator
(`core.stage[3].twiddle.rotator`, into `product_im_sin_q[32]`).

## Sign-off

Stage start-signoff (sign-off 1.6d, `--only
timing,layout,size,equiv,rtl,structure,crossings`):

    FAIL  electrical   17 of 19 items passed
          fail slew/func/SS: 11 pins over; worst clkbuf_0_clk_core/A 0.1164 ns (at most 0.1), delaybuf_0_clk_core/A 0.1094 ns (at most 0.1)
          fail slew/half/SS: 11 pins over; the same
    OPEN  slack        42 of 48 items passed
          fail setup/func/SS: -0.10847 ns, core.stage[3].butterfly.y[20]$_DFFE_PP_/Q to
               core.stage[3].twiddle.rotator.product_im_sin_q[32]$_DFFE_PP_/D; 8 of 7144 endpoints miss, by 0.215 ns in all
          fail output_setup/func/SS: -0.009161 ns, output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_re[12]; 30 of 70 endpoints miss
          fail removal/half/SS: -0.10499 ns, clock_hold$_DFF_PN0_/QN to datapath_reset_sync.sync_ff1$_DFF_PN0_/RESETN; 2 of 319 endpoints miss
    PASS  placement grid size structure macros equiv crossings parasitics corners routing power
          ir rtl constrained clocks sdc exceptions

The rtl check proves the final netlist against the 17-bit copy of the
mended RTL (`make fft-wide-rtl`). Three of the eleven slew pins
(`clkbuf_0_clk_core/A` 116.4 ps, `delaybuf_0_clk_core/A` and the
`clk_core` port itself, 109.4 ps) are on the `clk_core` port net, which is
driven by the SDC's driving cell and which ecofix does not edit, so a
release on this start would leave them as unfixable misses of the slew
bar. The other eight are data pins between 100.6 and 107.6 ps.

## Per-scene figures

The release's judge (one fresh sta process per scene on sign-off's
SPEF), in ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Hold TNS | Failing | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| func/slow | -108.47 | -352.67 | 38 | 40.22 | 0 | 0 | 11 | 0 |
| func/fast | 111.53 | 0 | 0 | 7.54 | 0 | 0 | 0 | 0 |
| half/slow | -9.16 | -137.70 | 30 | -104.99 | -209.76 | 2 | 11 | 0 |
| half/fast | 111.53 | 0 | 0 | -73.92 | -147.59 | 2 | 0 | 0 |

The release's start check failed on the old record, and
`scripts/release_summary.tcl figures` then wrote these, with sign-off's,
to `runs/fft-wide-start.figures`; the second pass read all 31 figures as
agreeing.

## Decks

Stage start-decks (`--only drc,lvs,antenna`, seed 0), 465 s:

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 95 s
    PASS  drc          3 of 3 items passed, 463 s
            note: the deck ran on 45 of the die's 225 windows; --seed draws others
            note: 12477 markers lie in 17 rules that stock blocks break too, and are not judged

## Size and make-up

| Figure | Value |
| --- | --- |
| Placed standard cells (taps apart) | 65,543: 6,636 registers, 35,782 other logic, 13,822 inverters, 8,958 buffers, 345 tie cells |
| Tap cells | 5,407 |
| SRAM area (12 fakeram7_256x34) | 4,500.7 um2 |
| Row area and row density (`scripts/row_density.tcl`) | 12,118.7 um2, 67.6% |
| Wire length | 229,123 um |
| Vt mix of the standard cells | RVT 76.9%, LVT 9.5%, SLVT 13.6% |
| Router markers | 0 |
| Power on the bench's workload (SS) | 43.4 mW |
| IR drop | 0.87% |

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 4.0 | 0.8 |
| Floorplan and SRAM placement | 8.1 | 0.9 |
| Placement | 12.6 | 1.5 |
| Clock tree and repair | 54.5 | 2.0 |
| Global route and repair | 48.9 | 2.6 |
| Detailed route | 38.8 | 16.2 |
| Fill, final report and GDS | 3.1 | 2.6 |
| Total | 170 | 17.0 (GNU time over make) |

![Placement of run 3](fft-wide-start-3.png)

## Not checked

Sign-off's design and bench checks (15 of 15 bench items, with the new
runs, on the 17-bit copy of the RTL) and its gate-level simulation of this
start's netlists (`--only gatesim`, 20 of 20 items, 354 s) were run apart
from the start checks and pass. Coverage and mutants were not run.
The start was not rebuilt from a clean checkout. ecofix has not been run
on this start or on run 2 with the release's tool code.
