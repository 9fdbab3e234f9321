# Widened fft noise_ps, run 1: the window widened once

The noise-ps stage of `make release RELEASE_BLOCK=fft_wide`, from a clean
clone of commit f32ab3f with an empty HOME (`ECOFIX_THREADS=4`,
`FFT_FULL_CORES=4`), on the frozen widened start (`fft-wide-start-2.md`).
It is the first full-size measure with the widening rule (specification,
section Noise figure). The machine was shared with the fft's start, an
ldpc plan and a CI run.

| Pass | Window | Checks inside | Counted | Nets routed | noise_ps | Fits |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 20 ps | 635 | 635 | 16,251 | 15.7 ps | no (needs 31.6 ps) |
| 2 | 32 ps | 1,351 | 1,349 | 17,101 | 14.5 ps | yes (needs 29.2 ps) |

    noise_ps 14.5 ps measured at a window of 32.0 ps (pass 2)
    worst move 14.447 ps: setup at registers.bus_rdata[20]$_DFF_PN0_/D in func/slow,
      18.603 ps at the start and 33.050 ps after the noise route of 17101 nets

Both passes' held routes finished with 0 markers. The same bus-domain
register input set the figure in both passes (15.611 ps in pass 1), as a
bus register did on the 16-bit fft (`fft-noise-ps-2.md`). Widening the
window added 716 checks and 850 nets to the route and moved
the figure down by 1.2 ps, so it did not grow with the wider route. The
measure took 4,356 s in all (pass 1 2,144 s), against the 16-bit fft's
single pass of 1,621 s on an idle machine.

The widened run file now gives `option noise_ps 14.5`. The release's eco
stage had started with the measured figure when the session ended, and was
ended with it.

## Not checked

Peak memory of the measure was not recorded.
