# Full-size fft: noise_ps over the slack window

The noise figure of the frozen fft start, measured by the window rule of
the specification (section Noise figure): every setup or hold check whose
start slack lies within 20 ps of its bar, and only those with a rerouted
net on their traced path. It ran as the release's noise-ps stage
(`make release-noise-ps RELEASE_DIR=build/fft_np2`, ECOFIX_THREADS=6) on
main at 8e6eb92 with uncommitted changes to the change list and to the
memory lines of the route jobs (landed later, in the commit that records
released nets), which the measure does not read, on a machine shared with
two flow runs.

    noise_ps: routing 20435 nets: 809 on failing paths, 1066 more on window paths, 18560 neighbours; left out: clock 204 dont_touch_pins 4
    ecofix: detailed route ended clean after 5 iterations
    noise_ps: warning: noise_ps is above 9.9 ps, so twice the figure and the slack error no longer fit inside the window of 20.0 ps

| Figure | Window rule (this run) | Every endpoint (release 1.0, `fft-eco-4.md`) |
| --- | --- | --- |
| noise_ps | 20.1 ps | 20.2 ps |
| Set by | `registers.bus_rdata[19]$_DFF_PN0_/D`, setup in func/slow, 12.052 to 32.058 ps | an endpoint with 1,464 ps of slack |
| Checks inside the window | 684, all counted, 0 left out | not applicable |
| Nets rerouted | 20,435 | 19,500 |
| Router markers | 0, held route clean after 5 iterations | 0 |
| Wall time | 1,621 s | 923 s |
| Peak memory | 15.0 GB (route job 14.6 GB, its check 10.3 GB) | not recorded |

The window rule did not bring the figure down on this block: a bus-domain
register's input, 12 ps from its bar, moved by 20.0 ps when its path was
rerouted with no edit. That is above the 9.9 ps for which the window of
20 ps holds, so by the specification's own argument the window is too
narrow for this start and must be widened. The widening is not yet a rule
of the tool (a measure at a wider window would reroute more paths and could
move the figure again), and it was not run. The fft's run file gives the
figure of this run.

The rule was added afterwards (specification, section Noise figure): a
measure whose figure does not fit widens the window to twice the figure
plus 0.2 ps and routes again, up to four passes. On this start that is a
second pass at 41 ps, which has not been run.
