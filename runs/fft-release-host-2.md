# fft release on a second host: the start and noise_ps

A clean clone of commit a3e50df, with an empty HOME, ran `make release` on
another host of the same kind as the one that made the other records (15
cores, 48 GB). Its logs were not kept in this repository, so only the
figures below are on record.

| Stage | This host | Host of the other records |
| --- | --- | --- |
| Start from synthesis (`make fft-start`) | 4 h 28 min | 110 min (`fft-start-9.md`) |
| Clock tree and repair | 1 h 43 min | 35.9 min |
| Global route and repair | 1 h 04 min | 28.4 min |
| noise-ps | 2,097 s | 923 s (`fft-eco-4.md`) |

The start rebuilt with all 31 figures of `runs/fft-start.figures` agreeing,
and noise_ps came out at 20.174 ps on the same endpoint as before, so the
results did not depend on the host. The eco stage of a3e50df was not
completed there, so a3e50df has not run at full size.

Run times in the guide and the README are those of the first host, and
the guide says how far they vary.
