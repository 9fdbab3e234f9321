# ldpc start, run 1: 660 ps, frozen

The ldpc decoder (Z = 23, 28 fakeram7_64x21) through the stock flow with
`make ldpc-start`: RVT synthesis with ABC at the core period, LVT and SLVT
open to the repairs, both corners, `CORE_UTILIZATION` 60. Every run below
started from synthesis on 3 cores, on a machine shared with up to five
other flows and a CI run (load average 20 to 27 on 15 cores), so the times
are long for the block's size.

## Steering the period

The RTL was planned at 1250 ps, but synthesis at the core period and the
flow's repairs close much shorter periods. The committed 750 ps and a probe
at 775 ps, side by side, both met setup after the route. Runs at 640 and
690 ps followed side by side, each from a worktree whose only change was
the period, and a run at 660 ps once the 640 ps one had reached its global
route.

| Period | Clock-tree repair | Global-route repair | Sign-off setup WNS, func/SS | Share of period |
| --- | --- | --- | --- | --- |
| 775 ps | +0.21 ps | +0.10 ps | +9.7 ps | met |
| 750 ps | +0.15 ps | +0.35 ps | +3.3 ps | met |
| 690 ps | -14.5 ps | -35.6 ps | not measured | |
| 660 ps | -72.0 ps | -83.4 ps | -54.9 ps | 8.3% |
| 640 ps | -67.8 ps | -84.1 ps | -64.9 ps | 10.1% |

The 660 ps run is inside the window of 5 to 10% and is the start. It was
frozen at commit f01812d, which sets the period in the SDC, the limits and
the design file; `make ldpc-start` takes the block's sources from that
commit (`LDPC_FROZEN`) and reports the start up to date. The repairs do
not move monotonically with the period at these stages: the clock-tree
stage ended near -70 ps at 640, 660 and 675 ps alike (a 675 ps hedge run
was stopped after its clock tree, at -68.5 ps). Detailed routing and
extraction then gave back 19 to 29 ps against the global-route estimate.

The 690 ps run finished, but a sign-off started on it with a probe period
on the command line made the start rules take a new snapshot, which
discarded the finished start before it was measured. Sign-off targets now
only check that a start exists (`ldpc-built`), and probes are signed off
from their own worktrees.

## Per-scene figures

`make ldpc-judge-start` (one fresh sta process per scene on sign-off's
SPEF), in ps:

| Scene | Setup WNS | Setup TNS | Failing | Hold WNS | Hold TNS | Failing | Slew | Cap |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| func/slow | -54.93 | -3,875.31 | 162 | 24.70 | 0 | 0 | 0 | 0 |
| func/fast | 192.72 | 0 | 0 | 8.40 | 0 | 0 | 0 | 0 |
| sync/slow | 133.01 | 0 | 0 | 24.70 | 0 | 0 | 0 | 0 |
| sync/fast | 357.88 | 0 | 0 | 8.40 | 0 | 0 | 0 | 0 |

In mode sync the decoder runs on the 1500 ps io clock, so only mode func
misses setup. The start carries no hold, slew or capacitance violation.
`make ldpc-figures` wrote these, with sign-off's, to
`runs/ldpc-start.figures` for the release's start check.

## Sign-off

`make ldpc-signoff LDPC_CORES=4` (sign-off 1.6d, `--only
timing,layout,size,equiv,rtl,structure,crossings`):

    OPEN  slack        47 of 48 items passed
          fail setup/func/SS: -0.054926 ns, decoder.w1_position[2]$_DFF_P_/Q to
               decoder.lane[9].node.app_new[2]$_SDFF_PN1_/D; 162 of 6602 endpoints miss, by 3.875 ns in all
    PASS  placement size structure equiv grid crossings parasitics electrical routing corners macros
          power rtl ir constrained clocks exceptions sdc
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PARTIAL ldpc (not signed off): 18 passed; open: slack

Power on the bench's workload at the slow corner is 147.0 mW, and IR drop
passes. The worst path is the one the specification names: `w1_position`
through the index compare and the write-back sum into `app_new`.

## Decks

`make ldpc-decks LDPC_CORES=3`, 6 min 21 s and 1.6 GB at most (GNU time
over make, which covers sign-off's children):

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 41 s
    PASS  drc          3 of 3 items passed, 380 s
            note: the deck ran on 36 of the die's 121 windows; --seed draws others
            note: 12166 markers lie in 15 rules that stock blocks break too, and are not judged

fakeram7_64x21 is taken as a black box with its LEF pins by both checks.

## Size and make-up

| Figure | Value |
| --- | --- |
| Cells after synthesis | 25,717 and 28 SRAMs |
| Placed standard cells (taps apart) | 29,434: 5,927 registers, 15,492 other logic, 2,512 inverters, 4,953 buffers, 550 tie cells |
| Tap cells | 2,230 |
| Standard-cell area | 4,454.5 um2 |
| SRAM area (28 fakeram7_64x21) | 1,727.9 um2 |
| Utilisation (cells, taps and macros over the core), sign-off's figure | 65.7% |
| Row area and row density (cells and taps over the rows outside the SRAMs, `scripts/row_density.tcl`) | 6,919.0 um2, 65.3% |
| Wire length | 133,450 um |
| Vt mix of the standard cells | RVT 72.9%, LVT 10.4%, SLVT 16.8% |
| Router markers | 0 |

The rows outside the SRAMs are as full as the core as a whole, so the
macros do not leave empty rows behind a utilisation figure that looks
right.

## Time and memory

From the flow's step logs (`scripts/flow_stages.sh`), on the loaded
machine:

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 1.0 | 0.7 |
| Floorplan and SRAM placement | 4.6 | 0.8 |
| Placement | 5.2 | 1.1 |
| Clock tree and repair | 10.9 | 1.1 |
| Global route and repair | 19.3 | 1.5 |
| Detailed route | 43.9 | 9.1 |
| Fill, final report and GDS | 1.7 | 1.6 |
| Total | 87 | 9.1 |

![Placement of run 1](ldpc-start-1.png)

## Not checked

The bench, gate-level simulation and coverage were not run by sign-off on
this start (`make ldpc-bench` runs the bench on the RTL). The start was not
rebuilt from a clean checkout.
