# ldpc plan, run 1: one round on the frozen start, no route

`make ldpc-plan` (new target, `ECOFIX_THREADS=3`) ran ecofix's planner
for one round with `-no_route` on the frozen ldpc start
(`ldpc-start-1.md`, 660 ps), with the committed run file of commit
c5eeacc, whose tuning options are those of the fft's, and the default
noise_ps of 7 ps, since the start's own figure is not yet measured. This
is the first time the tool ran on a block other than the fft. It ran
beside the widened fft's release, the fft's start and a CI run.

The figures after are the planner's prediction with estimated parasitics
on the edited nets, not a routed result:

    Scene                  setup_wns   setup_tns setup_count    hold_wns
    func/slow    before       -54.93    -3875.31         162       24.70
    func/slow    after        -10.00      -56.35          22       19.22
    func/fast    before       192.72        0.00           0        8.40
    func/fast    after        192.81        0.00           0        8.39

    func/slow    setup_tns   met  -56.4 ps against -1550.1 ps
    block        area        met  0.20 um2 against 133.63 um2

Twenty edits (11 Vt swaps, most of them clock buffers for useful skew, 3
pin swaps, 3 resizes, a buffer, a clone and a widened net) were planned
to take 98.5% off func/slow's TNS, for 0.20 um2. The 22 endpoints left
are `unimproved`: their last candidates gained nothing or less than
noise_ps. The worst, `decoder.lane[3].node.app_new[0]`, is the
write-back sum after `w1_position` that the specification names as the
block's longest path.

The round took 1,733 s to plan (829 trials at 1.18 s each) and 30 min 14 s
in all, with 1.46 GB at most (controller 690 MB, worker 1,423 MB, clock
checker 1,039 MB).

![Edits of the plan in red](ldpc-plan-1.png)

## Not checked

No route was run, so the reroute's move, the hold guard band after
routing and the layout checks are not shown. The release measures the
start's noise_ps and routes every round.
