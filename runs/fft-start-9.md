# Full-size fft start, runs 8 and 9: the frozen start

The start on which ecofix is run and judged at full size from now on. It
replaces run 4 (`fft-start-4.md`, frozen at commit a4df882), whose SDCs set
no transition, capacitance or fanout limit below the Liberty tables'
bounds. The block's SDCs now hold data nets to 100 ps, clock nets to 90 ps
and fanout to 32 (derived in the block's specification, section Electrical
limits), and the busy status is registered before its synchronizer. Runs 6
and 7 (`fft-start-6.md`) put the zero-slack period near 1340 ps, so runs 8
and 9 were started together from synthesis at 1290 and 1310 ps, each on 7
cores with `make fft-start FFT_FROZEN=<commit>` from a worktree whose only
change was the period.

Run 9 (1310 ps) finished first, inside the window, and was frozen at commit
051408f: its `blocks/fft` sources give the flow stamp de268645 that the
build recorded, so `make fft-start` on main reports it up to date. Run 8
(1290 ps) also came out inside the window (8.2%); it is kept as history.

## Sign-off

`make fft-signoff` on run 9 (sign-off 1.6d, `--only
timing,layout,size,equiv,rtl,structure,crossings`):

    FAIL  electrical   17 of 19 items passed
          fail slew/func/SS: 4 pins over; worst _056230_/A 0.1114 ns (at most 0.1), _099303_/SN 0.1113 ns (at most 0.1)
          fail slew/half/SS: the same 4 pins
    OPEN  slack        42 of 48 items passed
          fail setup/func/SS: -0.084527 ns, core.stage[7].twiddle.rotator.cosine_q[1]$_DFFE_PP_/Q to
               core.stage[7].twiddle.rotator.product_re_cos_q[30]$_DFFE_PP_/D; 17 of 6748 endpoints miss, by 0.849 ns in all
          fail output_setup/func/SS: -0.019417 ns, output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_re[0]; 27 of 68 endpoints miss
          fail removal/half/SS: -0.14857 ns, clock_hold$_DFF_PN0_/QN to datapath_reset_sync.synced_n$_DFF_PN0_/RESETN; 2 of 357 endpoints miss
    PASS  placement grid size structure crossings equiv macros parasitics corners power rtl routing ir
          exceptions constrained clocks sdc
    SIGNOFF FAIL fft (not signed off): 17 passed; failed: electrical; open: slack

The start now carries 4 slew violations at the slow corner, which the stock
flow's repairs left after the route, and ecofix must clear them. Slack is
open as the start is built to miss it.

| Figure | Run 8, 1290 ps | Run 9, 1310 ps (frozen) | Window |
| --- | --- | --- | --- |
| Setup WNS, func/SS | -105.2 ps (8.2%) | -84.5 ps (6.5%) | -65.5 to -131 ps at 1310 |
| Failing core endpoints | 18 | 17 | |
| Slew violations, slow corner | 3 pins (102.3 ps) | 4 pins (111.4 ps) | |

## Per-scene figures

`make fft-judge-start` (one fresh sta process per scene on sign-off's
SPEF), in ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Hold TNS | Failing | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| func/slow | -84.53 | -1,047.80 | 44 | 29.48 | 0 | 0 | 4 | 0 |
| func/fast | 105.16 | 0 | 0 | 4.64 | 0 | 0 | 0 | 0 |
| half/slow | -19.42 | -198.81 | 27 | -148.57 | -294.57 | 2 | 4 | 0 |
| half/fast | 105.16 | 0 | 0 | -92.30 | -183.45 | 2 | 0 | 0 |

These figures, with sign-off's, are in `runs/fft-start.figures`, which the
release's start check compares with a rebuild.

## Size and make-up

| Figure | Value |
| --- | --- |
| Cells after synthesis | 53,836 and 12 SRAMs |
| Placed standard cells (taps apart) | 60,121: 6,264 registers, 32,439 other logic, 12,412 inverters, 8,623 buffers, 383 tie cells |
| Tap cells | 5,321 |
| Standard-cell area | 7,408.8 um2 |
| Utilisation (cells, taps and macros over the core) | 67.0% |
| Wire length | 202,830 um |
| Vt mix of the standard cells | RVT 74.7%, LVT 9.5%, SLVT 15.7% |
| Router markers | 0 |
| Row area and row density (cells and taps over the rows outside the macros, `scripts/row_density.tcl`) | 11,024.1 um2, 68.6% |
| Power on the bench's workload (SS) | 44.8 mW |

The cell kinds come from `scripts/cell_mix.tcl` and the Vt mix from `make
vt-mix`.

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 2.2 | 0.8 |
| Floorplan and SRAM placement | 5.0 | 0.9 |
| Placement | 8.9 | 1.5 |
| Clock tree and repair | 35.9 | 1.8 |
| Global route and repair | 28.4 | 2.3 |
| Detailed route, beside run 8's | 29.0 | 15.6 |
| Fill, final report and GDS | 2.4 | 2.4 |
| Total | 112 | 15.6 |

![Placement of run 9](fft-start-9.png)

## Rebuild from a clean checkout

A clean clone of commit fad5c56, with an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set, ran `make release
FFT_FULL_CORES=7` into an empty build folder on the same machine, shared
with other runs. `make fft-start` took the block's sources from commit
051408f and built the start from synthesis in 110 minutes. The release's
start stages then signed it off and judged it, and its start check read:

    release: all 31 figures agree with runs/fft-start.figures

The rebuild is the same layout, not only the same figures: its
`6_final.def`, `6_final.v`, `6_final.spef` and synthesized netlist equal
run 9's line for line once their date and version lines are left out.

## Not checked

The decks (drc, lvs), the bench and gate-level simulation were not run on
the start. Run 8 was signed off for its slack and slew lines only, and was
not judged.

## Decks

`make fft-decks` (sign-off 1.6d, `--only drc,lvs,antenna`, 6 cores) on the
frozen start took 5 min 28 s and 2.65 GB at most:

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 87 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 327 s
            note: the deck ran on 40 of the die's 196 windows; --seed draws others
            note: 12861 markers lie in 15 rules that stock blocks break too, and are not judged

| Check | Items | Figure |
| --- | --- | --- |
| drc | gds/wires, gds/cells, deck (258 rules): all pass | 0 violations, 12,861 stock markers in 15 rules, on 40 of 196 windows |
| lvs | gds/wires, gds/cells, wells, devices, ports (148), shorts, opens (67,780 nets): all pass | 0 shorts, 0 opens |
| antenna | not applicable | the technology LEF has no antenna rules, so neither sign-off nor OpenROAD's check_antennas has anything to hold the wires to |

The release's layout bar compares a result's items with the noise
reference's, check by check, on the same windows. The deck samples 40
windows, so edits outside them go unchecked by it; the router's own check
of every net stays the first layout check.
