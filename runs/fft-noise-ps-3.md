# fft noise_ps, run 3: the widened window at full size

`make release-first RELEASE_BLOCK=fft` from a clean clone of commit 941fdd3
with an empty HOME, on the frozen start of commit 051408f, rebuilt into
`build/fft` from its stage databases (all 31 figures agree with
`runs/fft-start.figures`). The noise-ps stage ran the measure with the
window widened by rule, which had run at full size only on the widened fft
(`runs/fft-wide-noise-ps-1.md`). The ldpc's release and a CI rehearsal ran
beside it.

| Pass | Window | Nets routed | Checks counted | Largest move | Endpoint | Fits |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 20 ps | 20,435 | 684 | 20.006 ps | `registers.bus_rdata[19]$_DFF_PN0_/D` | no |
| 2 | 41 ps | 29,697 | 11,017 | 39.437 ps | `core.stage[7].twiddle.rotator.product_im_sin_q[27]$_DFFE_PP_/D` | no |
| 3 | 80 ps | 33,128 | 15,968 | 25.411 ps | the same | yes |

The stage took 6,496 s and 15.5 GB (the route job 14.0 to 15.1 GB, its
check 10.3 GB); every noise route was held and ended with 0 markers. It
stored noise_ps 25.5 ps against the run file's 20.1 ps. Pass 1 repeats run
2's figure on the same endpoint (`runs/fft-noise-ps-2.md`).

## Cause

The widening did not settle because one net set the figure in passes 2 and
3. Timing the endpoint on the start's and pass 2's parasitics in one
OpenROAD session reproduces both slacks (20.87 and -18.57 ps). The launch
path passes through `_099303_/SN`, a half adder of drive xp5, whose output
net `_019256_` went from 4.27 to 5.97 fF; its stage delay rose from 85.69
to 110.74 ps and its slew from 111.34 to 154.44 ps, and the slower edge
cost the next four stages about 8 ps more. The rest of the 39.44 ps is
spread over the launch clock (8.74 ps later, 7.15 ps of it back at the
capture) and the path's other stages. That pin and `_056230_/A` on the
same net already miss the 100 ps slew limit at the start, so the electrical
pass edits the net in the first round, whatever the guard band. The check
sits 20.87 ps above its bar, just outside pass 1's window, so the first
widening brought it in, and its move then depended on where the router
happened to put `_019256_`.

The moves were recounted from each pass's own tables, leaving out the
checks whose traced path holds `_019256_` or `_041307_` (the start's two
nets with a slew violation), and split by check:

| Pass | Largest setup move | Without the two nets | Largest hold move |
| --- | --- | --- | --- |
| 1 | 20.006 ps | 20.006 ps (3 checks left out) | 2.770 ps |
| 2 | 39.437 ps | 19.019 ps (5 left out) | 8.197 ps |
| 3 | 25.411 ps | 17.514 ps (6 left out) | 9.066 ps |

The same split of the other two starts' measures, from their release stages:

| Start | Pass | Largest setup move | Largest hold move |
| --- | --- | --- | --- |
| ldpc (`runs/ldpc-release-1.md`) | 1, 20 ps | 23.128 ps | 4.962 ps |
| ldpc | 2, 47 ps | 21.273 ps | 10.087 ps |
| widened fft (`runs/fft-wide-noise-ps-1.md`) | 1, 20 ps | 15.611 ps | 5.461 ps |
| widened fft | 2, 32 ps | 14.447 ps | 10.682 ps |

A reroute moves a hold check by half as much as a setup check or less on
all three starts, while the hold guard band took the setup figure. The
specification now measures the two apart (`noise_ps` for setup,
`hold_noise_ps` for the hold guard band) and leaves out every check whose
path holds a net with an electrical violation at the start. By the recount
above the fft's measure would end at pass 2 with 19.1 and 8.2 ps. The
recount is a reading of the tables, not a run of the new script, which has
not run at full size.

Not run: the release's eco stage on the stored 25.5 ps figure, which was
left for the code that measures both figures.
