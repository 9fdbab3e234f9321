# Reduced fft start through the stock flow

The reduced fft (64 points, 8 bits, 2 SRAMs) was taken through the stock flow
with `make fft-ci-start` on 4 cores and judged with
`signoff run signoff/fft_ci.toml --only timing,layout,logic`, the frozen check
aside. Three runs decided its settings.

## First run, core at 900 ps

With the periods at 500 ps (sample), 900 ps (core) and 500 ps (bus), the flow's
repair steps met every clock at the slow corner. Setup slack came out at
+10.2 ps (`clk_sample`), +14.6 ps (`clk_bus`) and +27.6 ps (`clk_core_mux`),
so all three clocks were at their limit. The only failures were the removal
checks of mode half, which the flow never times.

The same run showed two faults of the flow settings. The synchronizers are
dont-touch in the SDC, and `repair_design` stopped in global placement:

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'input_fifo.write_pointer_sync.sync_ff1\[0\]$_DFF_PN0_/RESETN' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net core.reorder.reset_n

The flow now clears the flags of the dont-touch instances before global
placement and after its second reading of the SDC, and sets them again before
the final database is written. With that, sign-off's grid check found the 84
freed instances with no supply:

    fail pins: 168 supply pins are on no net of their kind (global_connect ties cells that were added late): bus_reset_sync.sync_ff1$_DFF_PN0_/VDD, ...

`global_connect` passes over dont-touch instances, and the grid had been built
while they were marked. The final hook now runs `global_connect` before it
sets the flags again, and the grid check passes.

## Second run, core at 840 ps

The periods were cut by 6% to 470, 840 and 470 ps so that the start fails
setup as well as hold. The repair steps took most of the cut back with LVT and
SLVT, and the start missed setup by 10.0 ps (5 endpoints, -27.2 ps in all) at
the slow corner in mode func. The flow took 70 minutes, 33 of them in the
repair at global route against 8 at 900 ps.

## Third run, the CI start

The full-size run 1 showed the synchronizers' tie pins all on one TIEHI cell,
because the floorplan step splits tie nets only where the loads are free and
the synchronizers were still dont-touch then. The flow now frees them before
the floorplan step. This run, with the same periods, is the start that CI
hands to ecofix.

| Scene | Setup WNS (ps) | Setup TNS (ps) | Failing | Hold WNS (ps) | Hold TNS (ps) | Failing |
| --- | --- | --- | --- | --- | --- | --- |
| func/SS | -13.2 | -35.5 | 7 | 30.9 | 0 | 0 |
| func/TT | 71.0 | 0 | 0 | 21.4 | 0 | 0 |
| func/FF | 112.6 | 0 | 0 | 8.1 | 0 | 0 |
| half/SS | -3.8 | -6.7 | 4 | -145.0 | -290.0 | 2 |
| half/TT | 71.0 | 0 | 0 | -108.5 | -217.0 | 2 |
| half/FF | 112.6 | 0 | 0 | -86.1 | -172.3 | 2 |

    fail setup/func/SS: -0.013181 ns (at least 0), core.stage[3].twiddle.rotator.cosine_q[1]$_DFFE_PP_/Q to core.stage[3].twiddle.rotator.product_im_cos_q[14]$_DFFE_PP_/D; 3 of 1885 endpoints miss
    fail output_setup/func/SS: -0.003753 ns (at least 0), output_fifo.read_pointer[0]$_DFFE_PN0P_/QN to out_last; 4 of 52 endpoints miss
    fail removal/half/SS: -0.14498 ns (at least 0), clock_hold$_DFF_PN0_/QN to datapath_reset_sync.sync_ff1$_DFF_PN0_/RESETN; 2 of 266 endpoints miss

The worst slack of each clock at the slow corner is -13.2 ps for
`clk_core_mux`, -3.8 ps for `clk_sample` (the output ports) and +6.0 ps for
`clk_bus`. The hold misses are the removal checks of the datapath reset
synchronizer, whose reset is launched on `clk_core` and captured on the
divided clock, which arrives about 350 ps later in mode half.

| Figure | Value |
| --- | --- |
| Synthesized cells (logic, buffers and ties aside) | 10,390 |
| Registers | 1,846 |
| Placed cells | 11,960 |
| Cell area | 1,633 um2 |
| Core area | 4,051 um2 (58.2 by 69.7 um) |
| Utilisation | 58.6% |
| Vt mix of the placed cells | RVT 77.2%, LVT 4.5%, SLVT 18.3% |
| Clock slew at the registers, typical | 51.4 ps |
| Router markers | 0 |

The flow took 59 minutes on a machine shared with a full-size run:

| Stage | Time (s) |
| --- | --- |
| Synthesis | 36 |
| Floorplan and SRAM placement | 157 |
| Placement | 210 |
| Clock tree and repair | 274 |
| Global route and repair | 1348 |
| Detailed route | 1404 |
| Fill, final report and GDS | 129 |

![Placement of the reduced start](fft-ci-start.png)

## Open

The reduced block is about four times the planned 2,000 to 3,000 cells, and the
flow takes well over the 20 minutes that CI has in all. Global route repair
took 22 to 33 minutes at 840 ps against 8 at 900 ps, because the tighter
period leaves more paths to repair. Sign-off's `rtl` check holds the reduced netlist
to the full-size RTL, since the design file has the full-size parameters, and
`power` and `ir` have no workload at the reduced periods. These stand in
`signoff/pending`. The function group and the decks were not run.
