# Full-size fft start, run 2

The second routed run of the full-size fft, with `make fft-start` on 12 cores
at the settings that `fft-start-1.md` chose: a core period of 1350 ps, which
puts the window of 5 to 10% at -68 to -135 ps, a bus period of 540 ps and a
`CORE_UTILIZATION` of 62%. It stopped in detailed routing, and no start came
out of it.

## What happened

Every stage up to global routing ran. The repair after the clock tree took
92 minutes and left the worst slack at -96 ps by the flow's own estimate; the
repair at global route, with its more pessimistic parasitics, read -175 ps:

    4_1_cts  final |  7 | 3761 | 441 | 11 | 1048 | +0.4% |  -96.403 |  -5697.3 | -1111.2 | 45 | core.stage\[7\].twiddle.rotator.p...
    5_1_grt  final | 20 | 1414 | 156 |  9 |  745 | +0.1% | -174.955 | -13251.5 | -2470.6 | 62 | core.stage\[7\].twiddle.rotator.p...

Detailed routing then stopped in its first iteration at the left edge of one
SRAM of the top row:

    Failed to find a path between pin core.stage\[1\].butterfly.memory.line.bank\[0\].sram/rd_out[11] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net core.stage\[1\].butterfly.memory.line.read_words\[11\] in worker of routeBox ( 95760 127680 ) ( 99750 131670 ).

Global routing had no overflow (M4 at 8.7% of its capacity), and no cell stood
within 1 um of that SRAM's edge. The cause was the SRAM placement script. It
snapped each origin to the site width, 54 nm, and the top row is mirrored, so
each pin of the six top-row SRAMs lay 18 nm off the M4 tracks (74 of 74 pins
each, read from the floorplan database). Run 1 had the same offset and routed,
with a less crowded channel.

| Stage | Time (min) | Peak memory (GB) |
| --- | --- | --- |
| Synthesis | 3 | 0.8 |
| Floorplan and SRAM placement | 11 | 1.0 |
| Placement | 15 | 1.5 |
| Clock tree and repair | 92 | 2.0 |
| Global route and repair | 40 | 2.5 |
| Detailed route, until it stopped | 9 | 13.2 |

## Fix

`blocks/fft/flow/macro_place.tcl` now places each SRAM where its first pin's
centre lies on an M4 track and an M5 track, from the track grids of the
floorplan. On the floorplan database of this run, all 888 SRAM pins then lie
on the M4 grid. The change is in the flow's sources, so run 3 starts again
from synthesis, at the same period and utilisation.

## Not checked

No sign-off check ran, because there was no routed database. The databases
of this run were removed when run 3 started, so there is no placement picture;
only the logs were kept.
