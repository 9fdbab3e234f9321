# Split noise figures at full size, run 1

`make release-first` from clean clones of commit 63dfbaf with an empty HOME,
on the ldpc and fft starts that their release runs had already built and
checked (their stage folders copied in, so the start, its sign-off and
decks were taken by their keys and the start's judge and figures check ran
again on the new code). The noise-ps stage is the first full-size run of the
measure that gives `noise_ps` from setup checks and `hold_noise_ps` from
hold checks and leaves out checks through a net with an electrical
violation at the start. The two ran side by side, beside a CI rehearsal.

| Block | Pass | Window | Nets routed | Left out for an electrical violation | noise_ps | hold_noise_ps | Fits |
| --- | --- | --- | --- | --- | --- | --- | --- |
| ldpc | 1 | 20 ps | 11,264 | 0 | 23.2 ps | 7.0 ps (floor) | no |
| ldpc | 2 | 47 ps | 17,965 | 0 | 21.3 ps | 10.1 ps | yes |
| fft | 1 | 20 ps | 20,435 | 3 | 20.1 ps | 7.0 ps (floor) | no |
| fft | 2 | 41 ps | 29,697 | 5 | 19.1 ps | 8.2 ps | yes |

The ldpc's start misses no limit, so its setup figure is the single figure
of its release run (`runs/ldpc-release-1.md`), set by the same check
(`decoder.lane[1].node.write_record[3]$_SDFFCE_PP0P_/D`, 21.273 ps), and
its hold figure is set by
`decoder.lane[15].node.q_delay[0][14]$_DFF_P_/D` (10.087 ps). Both equal
the recount of that run's tables. The stage took 2,492 s and 9.6 GB, and
the release wrote both figures into its run file:

    option noise_ps 21.3
    option hold_noise_ps 10.1

On the fft the three checks left out in pass 1 and the five in pass 2 are
the rotator products behind `_019256_`, whose driver `_099303_/SN` misses
the slew limit at the start (`runs/fft-noise-ps-3.md`); the start has 8
limit misses on two nets. The setup figure is set by
`registers.bus_rdata[19]$_DFF_PN0_/D` (19.019 ps in pass 2, 20.006 ps in
pass 1) and the hold figure by `core.reorder.half[1].bank[2].sram/wd_in[8]`
(8.197 ps), both equal to the recount of run 3's tables, and the measure
ends after two passes instead of three. The stage took 3,455 s and 15.1 GB
(route job 14.1 and 14.8 GB, its check 10.3 GB):

    option noise_ps 19.1
    option hold_noise_ps 8.2

Neither block's eco stage has run with these figures, and the run files
still give the older figures (fft 20.1 ps) or none (ldpc), because a
changed run file would change the stored measure's key.
