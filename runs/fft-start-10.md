# Full-size fft start, run 10: the mended RTL, frozen at af5ef1a

The full-size start built again from synthesis on RTL that fixes two
faults of run 9 (`fft-start-9.md`, commit 051408f). STATUS.busy now also
holds while a bin is being written into the reorder buffer and while the
input FIFO holds a sample, so it no longer reads 0 for one datapath cycle
at the end of a burst, nor while a frame waits behind a flush frame. The
STATUS and frame-count synchronizers into the bus domain are no longer
cleared by a bus reset, so a read right after one shows the stream path's
values. The core period (1310 ps), the SDCs and the flow settings are
those of run 9. For the 16-bit configuration the sources also differ from
051408f in the SRAM instances' names (`bank[b].narrow.sram`, from the
generate block that selects the 32- or 34-bit macro) and in a post-CTS
hook moved into a file of its own.

`make fft-start FFT_FULL_CORES=6` took the sources from commit af5ef1a
(`FFT_FROZEN`) and ran beside the widened fft's and the ldpc's starts, an
ldpc noise measure and a CI run, with load averages of 17 to 30 on 15
cores. The release's first stages (`make release-first RELEASE_BLOCK=fft
RELEASE_CORES=4`) then signed it off, judged it and ran its decks.

## Against run 9

| Figure | Run 9 (051408f) | Run 10 (af5ef1a) |
| --- | --- | --- |
| Setup WNS, func/SS | -84.53 ps (6.5%) | -104.97 ps (8.0%) |
| Setup TNS, func/slow | -1,047.80 ps | -717.17 ps |
| Setup WNS and TNS, half/slow | -19.42 and -198.81 ps | -3.07 and -11.96 ps |
| Hold, fast corner | 2 endpoints, WNS -92.30 ps | 2 endpoints, WNS -80.77 ps |
| Slew pins over the limit, slow corner | 4, all on data nets | 7, five of them on clock nets |
| Cells after synthesis | 53,836 | 53,783 |
| Placed standard cells (taps apart) | 60,121 | 59,783 |
| Standard-cell area | 7,408.8 um2 | 7,373.6 um2 |
| Utilisation, sign-off's figure | 67.0% | 66.9% |
| Flow time | 112 min | 134 min |

The miss is inside the window of 5 to 10% of the core period, so the
period was not steered again. The worst path is again in the last
rotator (`core.stage[7].twiddle.rotator`, into `product_im_cos_q[30]`).
The half-rate mode now misses only at 9 output ports (by up to 3.07 ps)
besides the two removal misses of the datapath's reset synchronizer,
which run 9 also had.

## Sign-off

`make release-first RELEASE_BLOCK=fft`, stage start-signoff (sign-off
1.6d, `--only timing,layout,size,equiv,rtl,structure,crossings`):

    FAIL  crossings    7 of 9 items passed
          fail unlisted/func: 1 crossings with no [[crossing]] entry: clock_select (clk_core) to status_sync.sync_ff1[1] (clk_bus)
          fail unlisted/half: the same
    FAIL  electrical   17 of 19 items passed
          fail slew/func/SS: 7 pins over; worst clk_mux/B1 0.1132 ns (at most 0.1), _071513_/A 0.1101 ns (at most 0.1)
          fail slew/half/SS: 7 pins over; the same
    OPEN  slack        42 of 48 items passed
          fail setup/func/SS: -0.10497 ns, core.stage[7].butterfly.y[19]$_DFFE_PP_/Q to
               core.stage[7].twiddle.rotator.product_im_cos_q[30]$_DFFE_PP_/D; 15 of 6748 endpoints miss, by 0.7052 ns in all
          fail output_setup/func/SS: -0.003073 ns, output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_last; 9 of 68 endpoints miss
          fail removal/half/SS: -0.1226 ns, clock_hold$_DFF_PN0_/QN to datapath_reset_sync.sync_ff1$_DFF_PN0_/RESETN; 2 of 319 endpoints miss
    PASS  placement grid size structure equiv parasitics corners macros routing power rtl ir
          clocks constrained exceptions sdc

Synthesis of the mended RTL keeps `clock_select` as a register of its own
in front of STATUS.half's synchronizer, as it already did on the widened
drop, so the crossing was unlisted. It now stands with the single-bit
levels in `signoff/fft.toml`, and `signoff run signoff/fft.toml --only
crossings` on this start passes 9 of 9 items. The rtl check proves the
final netlist against the mended RTL.

The slew misses at the slow corner (`timing/func/SS/max_slew.rpt`):

| Pin | Slew | Net |
| --- | --- | --- |
| `clk_mux/B1` | 113.2 ps | `clk_half`, the divided clock |
| `_071513_/A` | 110.1 ps | data |
| `_100307_/CON` | 110.0 ps | data |
| `clk_div_gate/Y` | 106.8 ps | `clk_half` |
| `clkbuf_0_clk_core/A` | 106.2 ps | the `clk_core` port net |
| `delaybuf_0_clk_core/A` | 100.8 ps | the `clk_core` port net |
| `clk_core` | 100.7 ps | the `clk_core` port net |

Five of the seven are on clock nets, which the stock flow's repairs left
and which ecofix does not edit (it changes a clock net only by a Vt swap
of a clock buffer or inverter, and the port net is driven by the SDC's
driving cell). A release on this start can therefore clear only the two
data pins, and would leave the five clock pins as unfixable misses of the
slew bar.

## Per-scene figures

The release's judge (one fresh sta process per scene on sign-off's
SPEF), in ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Hold TNS | Failing | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| func/slow | -104.97 | -717.17 | 24 | 37.59 | 0 | 0 | 7 | 0 |
| func/fast | 113.54 | 0 | 0 | 5.66 | 0 | 0 | 0 | 0 |
| half/slow | -3.07 | -11.96 | 9 | -122.60 | -236.15 | 2 | 7 | 0 |
| half/fast | 113.54 | 0 | 0 | -80.77 | -155.52 | 2 | 0 | 0 |

The release's start check failed on the old record (20 of 31 figures
differ), and `scripts/release_summary.tcl figures` then wrote these, with
sign-off's, to `runs/fft-start.figures`; the second pass read all 31
figures as agreeing.

## Decks

Stage start-decks (`--only drc,lvs,antenna`, seed 0), 432 s:

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 73 s
    PASS  drc          3 of 3 items passed, 430 s
            note: the deck ran on 40 of the die's 196 windows; --seed draws others
            note: 12609 markers lie in 16 rules that stock blocks break too, and are not judged

## Noise measure

The release's stage noise-ps (`scripts/noise_ps.tcl`, 4 jobs) then
measured the noise figures on this start in 4,550 s: noise_ps 24.7 ps and
hold_noise_ps 11.6 ps, after 2 passes that widened the window to 53 ps
(13,531 endpoints counted, 47 left out). The largest move, 24.65 ps, is
on the worst endpoint itself (`product_im_cos_q[30]` of the last rotator,
-104.97 ps at the start and -129.62 ps after the reroute with no edit). On
run 9 the same measure gave 19.1 and 8.2 ps. The run file does not give
these figures yet.

## Size and make-up

| Figure | Value |
| --- | --- |
| Placed standard cells (taps apart) | 59,783: 6,264 registers, 32,411 other logic, 12,422 inverters, 8,341 buffers, 345 tie cells |
| Tap cells | 5,317 |
| Row area and row density (`scripts/row_density.tcl`) | 10,981.1 um2, 68.6% |
| Wire length | 203,176 um |
| Vt mix of the standard cells | RVT 75.8%, LVT 9.6%, SLVT 14.7% |
| Router markers | 0 |
| Power on the bench's workload (SS) | 44.7 mW |
| IR drop | 0.73% |

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 2.5 | 0.8 |
| Floorplan and SRAM placement | 7.9 | 0.9 |
| Placement | 10.6 | 1.5 |
| Clock tree and repair | 37.9 | 1.8 |
| Global route and repair | 34.4 | 2.3 |
| Detailed route | 37.6 | 15.3 |
| Fill, final report and GDS | 3.1 | 2.4 |
| Total | 134 | 16.0 (GNU time over make) |

![Placement of run 10](fft-start-10.png)

## Not checked

Sign-off's design and bench checks (15 of 15 bench items, with the new
runs, on the RTL) and its gate-level simulation of this start's netlists
(`--only gatesim`, 20 of 20 items, 235 s) were run apart from the start
checks and pass. Coverage and mutants were not run. The start was not
rebuilt from a clean checkout. ecofix has not been run on it: the release figures of
`fft-release-2.md` and `fft-eco-4.md` were judged on run 9.
