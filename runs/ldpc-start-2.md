# ldpc start, run 2: the mended RTL, frozen at 74a08a0

The ldpc start built again from synthesis on RTL that fixes two faults of
run 1 (`ldpc-start-1.md`, commit f01812d). The STATUS, frame, iteration
and failure synchronizers into the bus domain are no longer cleared by a
bus reset, so a read right after one shows the stream path's values. The
bus end of the settings handshake (request toggle and word) is cleared
with the stream path through a reset synchronizer of its own in
`clk_bus`, and the word is loaded, compared with CONTROL and only then
sent, so a bus reset can neither withdraw a request that the decoder may
still take nor hand it a mix of two words. The period (660 ps), the SDCs
and the flow settings are those of run 1.

`make ldpc-start LDPC_CORES=5` took the sources from commit 74a08a0
(`LDPC_FROZEN`) and ran beside the fft's and the widened fft's starts and
a CI run, with load averages of 17 to 30 on 15 cores. The release's first
stages (`make release-first RELEASE_BLOCK=ldpc RELEASE_CORES=4`) then
signed it off, judged it and ran its decks.

## Against run 1

| Figure | Run 1 (f01812d) | Run 2 (74a08a0) |
| --- | --- | --- |
| Setup WNS, func/SS | -54.93 ps (8.3%) | -35.73 ps (5.4%) |
| Setup TNS, func/slow | -3,875.31 ps | -1,646.17 ps |
| Failing endpoints, func/slow | 162 | 121 |
| Hold WNS, func/fast | 8.40 ps | 8.60 ps |
| Slew pins over the limit, slow corner | 0 | 2 (100.4 and 100.3 ps against 100) |
| Cells after synthesis | 25,717 | 25,295 |
| Placed standard cells (taps apart) | 29,434 | 29,181 |
| Standard-cell area | 4,454.5 um2 | 4,425.0 um2 |
| Utilisation, sign-off's figure | 65.7% | 66.0% |
| Flow time | 87 min | 58 min |

The worst path is the same one, from `w1_position` through the index
compare and the write-back sum into `app_new`. The miss stays inside the
window of 5 to 10% of the core period, so the period was not steered
again.

## Sign-off

`make release-first RELEASE_BLOCK=ldpc`, stage start-signoff (sign-off
1.6d, `--only timing,layout,size,equiv,rtl,structure,crossings`):

    FAIL  crossings    9 of 10 items passed
          fail synchroniser/decoder.frame_gray: decoder.failure_count[15]: matches no crossing that an earlier entry has not taken
    FAIL  electrical   17 of 19 items passed
          fail slew/func/SS: 2 pins over; worst _21691_/A 0.1004 ns (at most 0.1), _38002_/CON 0.1003 ns (at most 0.1)
          fail slew/sync/SS: 2 pins over; worst _21691_/A 0.1004 ns (at most 0.1), _38002_/CON 0.1003 ns (at most 0.1)
    OPEN  slack        47 of 48 items passed
          fail setup/func/SS: -0.035726 ns, decoder.w1_position[2]$_DFF_P_/Q to
               decoder.lane[12].node.app_new[0]$_SDFF_PP1_/D; 121 of 6607 endpoints miss, by 1.646 ns in all
    PASS  placement grid size structure equiv routing macros parasitics corners power ir rtl
          constrained clocks exceptions sdc

Synthesis no longer merged the failure counter's top Gray bit with the
binary count, so the crossing entry that named `decoder.failure_count[15]`
matched nothing. The entry now lists the frame and iteration counters'
merged bits only, and `signoff run signoff/ldpc.toml --only crossings` on
this start passes 10 of 10 items. The rtl check proves the final netlist
against the mended RTL. The two slew pins are for ecofix to clear; run 1
had none.

## Per-scene figures

The release's judge (one fresh sta process per scene on sign-off's
SPEF), in ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Hold TNS | Failing | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| func/slow | -35.73 | -1,646.17 | 121 | 18.50 | 0 | 0 | 2 | 0 |
| func/fast | 186.79 | 0 | 0 | 8.60 | 0 | 0 | 0 | 0 |
| sync/slow | 84.48 | 0 | 0 | 18.50 | 0 | 0 | 2 | 0 |
| sync/fast | 342.18 | 0 | 0 | 8.60 | 0 | 0 | 0 | 0 |

The release's start check failed on the old record (the figures of run
1), and `scripts/release_summary.tcl figures` then wrote these, with
sign-off's, to `runs/ldpc-start.figures`; the second pass of the stage read
all 31 figures as agreeing.

## Decks

Stage start-decks (`--only drc,lvs,antenna`, seed 0), 345 s:

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 46 s
    PASS  drc          3 of 3 items passed, 344 s
            note: the deck ran on 36 of the die's 121 windows; --seed draws others
            note: 11361 markers lie in 14 rules that stock blocks break too, and are not judged

## Noise measure

The release's stage noise-ps (`scripts/noise_ps.tcl`, 4 jobs) then
measured the noise figures on this start in 5,876 s: noise_ps 18.9 ps and
hold_noise_ps 7.3 ps, after 4 passes that widened the window to 41 ps
(10,652 endpoints counted, 114 left out, the worst move 18.83 ps at
`decoder.lane[15].node.old_magnitude[2]`). On run 1 the same measure gave
21.3 and 10.1 ps. The run file does not give these figures yet.

## Size and make-up

| Figure | Value |
| --- | --- |
| Placed standard cells (taps apart) | 29,181: 5,933 registers, 15,295 other logic, 2,373 inverters, 5,129 buffers, 451 tie cells |
| Tap cells | 2,218 |
| Row area and row density (`scripts/row_density.tcl`) | 6,824.4 um2, 65.8% |
| Wire length | 131,534 um |
| Vt mix of the standard cells | RVT 72.1%, LVT 11.6%, SLVT 16.3% |
| Router markers | 0 |
| Power on the bench's workload (SS) | 147.0 mW |
| IR drop | 1.53% |

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 0.9 | 0.7 |
| Floorplan and SRAM placement | 3.2 | 0.8 |
| Placement | 2.8 | 1.1 |
| Clock tree and repair | 7.3 | 1.2 |
| Global route and repair | 13.8 | 1.5 |
| Detailed route | 27.3 | 9.7 |
| Fill, final report and GDS | 2.2 | 1.5 |
| Total | 58 | 10.2 (GNU time over make) |

![Placement of run 2](ldpc-start-2.png)

## Not checked

Sign-off's design and bench checks (17 of 17 bench items, with the new
run, on the RTL) and its gate-level simulation of this start's netlists
(`--only gatesim`, 24 of 24 items, 114 s) were run apart from the start
checks and pass; `make ldpc-bench` runs the bench's 73 runs on the RTL.
Coverage and mutants were not run. The start
was not rebuilt from a clean checkout. ecofix has not been run on it: the
release figures of `ldpc-release-2.md` were judged on run 1.
