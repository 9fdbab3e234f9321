# Reduced fft, one round held and one round guarded

Once access points were found in a process of their own (commit 09fd7cd),
the detailed router read the held nets as special nets, and the held
route was timed against the guarded one. Both runs took the reduced start
as CI builds it at 780 ps (a clean clone of commit db855dd), its run file
with `option rounds 1` and `option hold_all_wires` 1 or 0, code of commit
6a755af, `ECOFIX_THREADS=4`, one after the other. The machine was not
idle: the full-size release run's four workers and two clock checkers were
planning beside them, about three cores in all.

| Figure | Held (`hold_all_wires 1`) | Guarded (`hold_all_wires 0`) |
| --- | --- | --- |
| Edits kept, nets rerouted | 18, 15 | 18, 15 |
| Nets held as special wires | 13,099 | 338 (clock and dont-touch) |
| Access points, own process | 75 s | 71 s |
| Detailed route | 16.4 s | 193.7 s |
| Route, as the round logs it | 101 s | 271 s |
| Route phase with the checker run | 156 s | 308 s |
| Route kept | held, 0 markers of the checker | guarded, 0 markers |
| Nets not edited whose wires changed | 0 | 0 |
| Whole round (wall clock) | 527 s | 618 s |
| Largest resident set | 2.7 GB | 4.1 GB |

    h1: ecofix: hold all: 4.263 s to hold, 16.39 s of detailed route, 0.487 s to release
    h0: ecofix: hold guarded: 1.219 s to hold, 193.671 s of detailed route, 0.085 s to release

The held detailed route is twelve times faster, because the router skips
every window that holds no rerouted net once its first passes find nothing
to do there, while the guarded route lets it rip up and reroute any
ordinary net in its way. The access points, found over the whole design,
are now the largest part of a held route. The planning phases differ by
50 s between the two runs with the same edits, which is the load of the
machine, not the hold.

At full size the held noise route of 19,500 nets took 996 s, 584 s of it
in the detailed router, with 0 markers (`fft-eco-3.md`). A full-size ECO
round with the held route had not been timed then; the release run
(`fft-eco-4.md`) later timed two, both of which fell back to the guarded
route.

![The held round's result, edited cells in red](fft-ci-route-1.png)
