# Reduced fft, one round held and one round guarded, on an idle machine

The comparison of `fft-ci-route-1.md` again, on a machine that ran nothing
else. Both runs took the reduced start at 780 ps as CI built it on a clean
clone of commit e1c9415, that run file with `option rounds 1` and
`option hold_all_wires` 1 or 0, code of commit cfa5ed3 (the ecofix code of
453d137), `ECOFIX_THREADS=4`, one after the other.

| Figure | Held (`hold_all_wires 1`) | Guarded (`hold_all_wires 0`) |
| --- | --- | --- |
| Edits kept, nets rerouted | 18, 15 | 18, 15 |
| Nets held as special wires | 13,099 (166,560 boxes) | 338 clock and dont-touch (14,305 boxes) |
| Access points, own process | 69 s | 66 s |
| Detailed route | 14.9 s | 151.8 s |
| Route, as the round logs it | 94 s | 222 s |
| Route phase with the checker run | 148 s | 252 s |
| Route kept | held, 0 markers of the checker | guarded, 0 markers |
| Nets not edited whose wires changed | 0 | 0 |
| Whole round (wall clock) | 369 s | 456 s |
| Largest resident set | 2.7 GB | 4.1 GB |
| func/slow TNS after the round | -85.3 ps | -85.0 ps |

    h1: ecofix: hold all: 4.237 s to hold, 14.889 s of detailed route, 0.458 s to release
    h0: ecofix: hold guarded: 0.626 s to hold, 151.765 s of detailed route, 0.053 s to release

On the reduced block the held detailed route is ten times faster, as on the
shared machine, and the round 19% shorter. At full size the opposite held
in the release run (`fft-eco-4.md`): both rounds' held routes left shorts
against held wires and fell back, and round 1's held detailed route took
2,008 s against the guarded route's 339 s.
