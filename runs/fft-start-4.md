# Full-size fft start, run 4: the frozen start

The start on which ecofix is run and judged at full size. It was built at a
core period of 1380 ps, one of two runs started together from synthesis
(1380 and 1410 ps) after run 3 had shown the stock repair's outcome to vary
by some 50 ps between runs (`fft-start-3.md`). Its setup WNS at the slow
corner came out at 7.4% of the period, inside the window of 5 to 10% (-69 to
-138 ps), so the block's RTL, constraints and flow settings were frozen at
commit a4df882 with this period. The flow ran on a worktree whose
`blocks/fft` sources are identical to that commit's (the flow's source stamp
is 22ca5f6e), on 7 cores, beside run 5. `make fft-start` on a clean checkout
of a4df882 rebuilds it from synthesis and reports this database up to date.

## Sign-off

`make fft-signoff` (sign-off 1.6d, `--only
timing,layout,size,equiv,rtl,structure,crossings`):

    OPEN  slack        42 of 48 items passed
          fail setup/func/SS: -0.10167 ns, core.stage[7].twiddle.rotator.cosine_q[5]$_DFFE_PP_/Q to
               core.stage[7].twiddle.rotator.product_im_cos_q[30]$_DFFE_PP_/D; 6 of 6747 endpoints miss, by 0.3403 ns in all
          fail output_setup/func/SS: -0.0268 ns, output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_re[8]; 32 of 68 endpoints miss, by 0.4708 ns in all
          fail output_setup/half/SS: the same 32 output ports
          fail removal/half/SS: -0.10376 ns, clock_hold$_DFF_PN0_/QN to datapath_reset_sync.sync_ff1$_DFF_PN0_/RESETN; 2 of 356 endpoints miss
          fail removal/half/TT: -0.084672 ns; removal/half/FF: -0.07181 ns, the same 2 endpoints
    N/A   antenna      the kit has no antenna rules
    PASS  placement, grid, macros, size, structure, crossings, equiv, electrical, parasitics,
          corners, power, routing, ir, rtl, constrained, clocks, exceptions, sdc
    SIGNOFF PARTIAL fft (not signed off): 18 passed; open: slack; not applicable: antenna

Only slack is open, as the start is built to miss it. The two removal misses
in mode half are the reset synchronizer of the datapath, whose reset is
released from `clock_hold` in the core clock's domain; they are hold-type
misses at every corner, for ecofix to repair.

## Per-scene figures

`make fft-judge-start`: one fresh sta process per scene on sign-off's own
SPEF (SS as slow, FF as fast), times in ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Hold TNS | Failing | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| func/slow | -101.67 | -811.11 | 38 | 2.85 | 0 | 0 | 0 | 0 |
| func/fast | 82.34 | 0 | 0 | 5.02 | 0 | 0 | 0 | 0 |
| half/slow | -26.80 | -470.84 | 32 | -103.76 | -197.75 | 2 | 0 | 0 |
| half/fast | 82.34 | 0 | 0 | -71.81 | -137.74 | 2 | 0 | 0 |

The judge's setup WNS of func/slow equals sign-off's to the hundredth of a
ps. There is no slew, capacitance or fanout violation in any scene.

## Size and make-up

| Figure | Value |
| --- | --- |
| Cells after synthesis | 53,915 |
| Placed cells | 57,445 |
| Standard-cell area | 7,158.4 um2 |
| SRAM area (12 x fakeram7_256x32) | 4,213.4 um2 |
| Utilisation (cells, taps and macros over the core) | 65.5% |
| Core | 132.7 x 132.6 um |
| Wire length | 203,401 um (M2 54,320, M3 76,706, M4 29,171, M5 14,825, M6 27,879, M7 500) |
| Vt mix of the standard cells | RVT 80.3%, LVT 5.8%, SLVT 14.0% |
| Router markers | 0 |
| Power on the bench's workload (SS) | 42.1 mW, 25.1 of it in the SRAMs |
| Static IR drop | 0.59% |

The flow's own estimates of the worst slack were -81.7 ps after the repair
at the clock tree and -155.0 ps after the repair at global route.

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 4.8 | 0.8 |
| Floorplan and SRAM placement | 13.4 | 0.9 |
| Placement | 12.3 | 1.5 |
| Clock tree and repair | 87.3 | 1.9 |
| Global route and repair | 48.3 | 2.4 |
| Detailed route, beside run 5's | 62.3 | 15.4 |
| Fill, final report and GDS | 4.7 | 2.4 |
| Total | 233 | 15.4 |

![Placement of run 4](fft-start-4.png)

## Not checked

The decks (drc, lvs), the bench and gate-level simulation were not run on
the start. Coverage and mutants are not this block's job and stand in
`signoff/pending` with that reason.
