# Release target trial on the reduced fft

`make release RELEASE_BLOCK=fft_ci` was run on the reduced start as built
by CI at 840 ps (`runs/fft-ci-start-2.md`), with ECOFIX_THREADS=4 and
sign-off on 4 cores, from a copy of the tree at the code of commit dbef260
(without the held route) and a release folder of its own. It exercises the
same 13 stages as a full-size release: the start's sign-off, judge and
figures check, the noise_ps measure, ecofix with one round, sign-off and
the judge on the result, the noise reference with its sign-off and judge,
the comparison run and the summary.

## noise_ps

The measure routed 997 nets with no edit: the 61 nets on the paths of the
11 failing endpoints at the slow corner and 936 neighbours (signal nets with
a wire shape within 1 um of theirs). 21 clock nets were left out, since the
ECO route never reroutes them. Of 17,512 endpoint slacks, the largest move
was 5.356 ps, on the setup check of
`core.stage[3].twiddle.rotator.sine_q[3]$_DFFE_PP_/D` in func/slow (185.012
to 190.368 ps), so noise_ps is 5.4 ps. Four measures gave the same figure.
The noise route left 1 router marker. The measure took about 8 minutes.

## Stages and keys

| Invocation | What ran | Wall time |
| --- | --- | --- |
| First full pass | noise-ps 462 s, eco 451 s (15 edits), eco-signoff 94 s, eco-judge 10 s, noise 357 s, noise-signoff 92 s, noise-judge 12 s, compare 413 s | about 32 min |
| Again, unchanged | every stage skipped | 5.4 s |
| Every input touched, content unchanged | every stage skipped | 5.3 s |
| One tolerance of the figures file changed | start-check and summary | 5.0 s |
| A comment added to the fft's run file | the 11 stages after the start's sign-off | 1,885 s |

The start check stopped the release on a figures file with one wrong figure
(`judge.half/slow.setup_tns_ps  -4.22  -4.52  0.01  DIFFERS`), and the
noise_ps check on a result file without its worst endpoint.

## Summary

Every bar was met: no slew or capacitance violation in any scene, no hold
violation at the fast corner, slow TNS 0 ps against limits of -1.74 and
-1.69 ps, slow WNS +1.21 ps against -1.37 ps, area 1,654.2 um2 against
1,703.5 um2, 0 router markers against the noise run's 0, every sign-off
check no worse than the noise run's, equivalence and frozen logic passing.
The comparison run, OpenROAD's own post-route repair on the same start,
ended at -110.84 ps of WNS and -17,106 ps of TNS in both slow scenes.

## Not checked

Nothing ran at full size. The trial used a copy of the tree because the
code was being edited meanwhile. The reduced start was taken as built and
not rebuilt by the release.
