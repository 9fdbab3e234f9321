Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan added the cases S1 to S5. Each row gives the failing case,
its severity, the fix now in the specification or the flow, and the test or
run that covers it. A row whose test is listed as a known miss in the README
is not yet shown to be fixed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The start's free sites all hold filler and decap cells, so a hold delay
       cell finds no site and is falsely left as ``no_room``
     - Serious
     - Every process removes CORE SPACER cells as it loads, and fill is placed
       again after the route
     - Tests ``basic-r1-1`` and ``basic-r1-2``
   * - R2
     - ``extract_parasitics`` drops the router's patches, so a session that
       extracts and then writes its database carries shorts into the output
     - Serious
     - Extraction runs in its own process from the written database, and the
       controller reloads that file
     - Tests ``extract-1`` to ``extract-3`` and ``basic-r2-1``
   * - R3
     - An undone trial leaves pins of an extracted net without wire delay,
       which drops about 17 ps at slow and invents hold misses at fast
     - Serious
     - A trial saves the parasitics of every net it touches and restores them
       on undo; a net put back to its start text gets back the timer's own
       reduced model, kept from before its first edit
     - Tests ``trial-1`` to ``trial-3`` and ``pi_models-1`` to ``-5``
   * - R4
     - A length-class estimate of an edited net hides the RC that caused its
       violation, so the net fails again after every route
     - Serious
     - An edited net keeps the extracted RC of its unchanged wires, only new
       segments are estimated, and an electrical fix must meet the limit with
       the net's own RC
     - Run record of the fft, estimate error after each route
   * - R5
     - One regression discards a whole round, and the next round plans the
       same edits
     - Serious
     - A round is judged against the block's start and the bars, and what it
       made worse is the next round's work
     - Tests ``basic-r5-1`` and ``r5_regressed_endpoint-1``, both listed misses because no case yet makes round 1 regress an endpoint
   * - R6
     - A setup candidate is rejected because it moves a hold miss that was
       never above its margin
     - Moderate
     - A setup candidate is kept if every touched hold endpoint stays above
       its margin or is no worse than before
     - Tests ``r6_hold_rule-1`` to ``-4``
   * - R7
     - A replay on another database resizes other cells that share old names,
       and routing once differs from the run's rounds
     - Serious
     - The change list starts with the start's digest, each command checks its
       before-state, and replay routes round by round
     - Tests ``modes-replay-1``, ``modes-replay-2`` and ``badinput-changes-1``
   * - R8
     - A route that stops on a pin without access leaves nets unrouted, and
       the round reads better than it is
     - Serious
     - Every net must be routed and in the new SPEF, with markers no more than
       the noise run's, or the round's starting database is restored
     - Test ``route-fail-1``
   * - R9
     - A nudge moves a flop, whose clock net is then rerouted
     - Serious
     - Registers, clock-tree cells, dont-touch instances and cells on clock or
       dont-touch nets stay locked, and a nudged cell counts as edited
     - Tests ``basic-r9-1`` to ``basic-r9-3``
   * - R10
     - Setup spends the whole area share, and later hold misses pass as
       ``area_limit``
     - Serious
     - The reserve is sized each round, setup gives back its least useful
       upsizes, and ``area_limit`` is a miss
     - Tests ``area-1`` to ``area-3``. They hold the budget under a tight limit but cannot force the give-back path
   * - R11
     - The whole run does not fit 90 minutes
     - Serious
     - The budget is 150 minutes, and candidates are ranked by a local Liberty
       estimate before the workers judge them. An edited net reaches the
       timer as a pi model and Elmore delays set on its driver, so a trial
       recomputes only the delays downstream of the edit; reading a SPEF
       fragment made the timer recompute every delay, about 20 s a trial at
       57,000 cells. The route process finds access points once and the
       detailed router takes them from the database, where it found them a
       second time before (about ten minutes a round at full size). On the
       fft's start of run 4 a routed round took 54 to 60 minutes, 32 to 34 of
       them in the route, whose first two passes cover the whole die however
       few nets change, so more than two routed rounds exceed 150 minutes.
       On run 9 of the fft start the release run took 2 h 11 min with two routed
       rounds (48 and 22 minutes of route): both held routes left shorts
       against held wires and fell back to the guarded route, round 1's
       held detailed route taking 2,008 s against the guarded 339 s. The
       held route is therefore slower at full size, not faster; ending it
       once its markers stop falling is not built
     - Run records ``runs/fft-eco-1.md`` and ``runs/fft-eco-4.md``, time
       per phase and per trial
   * - R12
     - CI does not fit 20 minutes
     - Serious
     - The CI block is the reduced fft with one routed round, judged with the
       sign-off groups that bear on it. The unit tests, the bench and the
       planted faults run beside its flow, the longest test files first
     - CI's printed stage times: 1,185 s on a clean clone of cfa5ed3 on an
       otherwise idle machine, the reduced flow (801 s) the longest path;
       1,459 s on a clean clone of e1c9415 beside a full-size route
   * - R13
     - Full-size runs of both blocks do not fit one release run
     - Serious
     - Full-size runs take one block at a time, and the start's sign-off
       figures are recorded once
     - Start record of the fft
   * - R14
     - The start's WNS window is hard to hit
     - Serious
     - The first routed run gives the zero-slack period, and the next aims at
       the middle of the window
     - Period run records of the fft
   * - R15
     - Nothing shows that the setup bar is reachable within 3% area
     - Serious
     - The planner's predicted TNS gain within the area left after hold is
       measured on the first fft start. On an earlier full-size layout it was
       22%, so the plan's lever for critical nets in the ECO route was added:
       ``eco::widen`` gives a long net on a failing path double spacing. On
       ASAP7 a wider wire fails the kit's DRC deck and extracts with no less
       resistance, so the lever acts through coupling alone. Wires carry 1.6%
       of the data-path delay on that layout's failing func/slow paths, and
       with no wire delay at all the TNS would fall by 40% at most. On the
       fft's start of run 4 the planner predicted 40.2% of func/slow's TNS removed
       with 20 sweeps, and splitting a wide net's loads by location, a third
       lever, lowered that to 36.5%, so it is off by default. The full run
       removed 56.5% of func/slow's TNS and 46.0% of half/slow's in two
       setup rounds, so the bar is not yet shown reachable
     - Planner run records of the fft; the fft's full run; tests ``widen-*``
       and ``group-*``
   * - R16
     - Six workers and the router do not fit the memory given
     - Moderate
     - A typical corner counts as two scenes, and workers exit before each
       route
     - Run record of the fft, peak memory
   * - R17
     - A reroute with no edits moves slack by up to 7 ps, so an untouchable
       worst endpoint can lose WNS from the route alone
     - Moderate
     - Each scene's worst endpoint is driven past the start by the reroute
       noise plus the estimate error. On the frozen fft start the noise
       reference moved func/slow's WNS by 11.0 ps, above the default
       ``noise_ps`` of 7 ps, while the run's own WNS ended 42 ps better than
       the start's, so the default is not yet shown to suffice
     - Run record of the fft's full run, WNS against the start and the noise
       reference

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A stock flow denied LVT and SLVT gives a weakened start, and ecofix is
       credited with Vt swaps that the flow would have made
     - Serious
     - The block is synthesized in RVT, and the flow's repair steps have LVT
       and SLVT open
     - Tests ``s1_flow_vt_open-1`` to ``-3`` and the start record of the fft, Vt mix of the start
   * - S2
     - A fast-corner endpoint at +3 ps of hold is left alone in the last round,
       and that round's route pushes it to -4 ps
     - Serious
     - The hold pass also repairs endpoints whose slack is below the reroute
       noise plus the estimate error, and the electrical pass does the same for
       slew and capacitance
     - Tests ``s2_hold_guard_band-1`` to ``-3``
   * - S3
     - Clock and port nets that a Vt swap or one buffer would fix are excused
       without proof
     - Serious
     - ``clock_net`` and ``port`` need figures that show no legal alternative,
       and a same-footprint Vt swap of a clock cell that is not dont-touch is
       allowed when every scene stays within its bars
     - Tests ``s3_clock_net_evidence-1`` to ``-3``
   * - S4
     - Setup edits accepted on the summed TNS leave one mode above its 40%
       target
     - Serious
     - Each slow scene's TNS target binds on its own, and an edit that raises
       TNS in a scene still above its target is rejected
     - Tests ``s4_mode_targets-1`` to ``-4``
   * - S5
     - A route that fails on markers away from edited pins is planned again
       unchanged and loops
     - Serious
     - Edits whose rerouted nets pass through a marker's area are dropped too,
       and retries per round are limited
     - Tests ``s5_marker_retry-1`` to ``-4``

Review of the revision after the first full-size run
----------------------------------------------------

The plan was revised after the first full-size run on the earlier start,
which met every bar but setup TNS, and the revision was reviewed in the
same way. Rows V1 to V5 are its findings. W1 to W4 are faults found while the
revision was being built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A Vt swap that moves the clock of 20 of 31 output-port registers 6 ps
       earlier shows +120 ps of TNS in the worker, but sign-off reads the SDC
       again, the mean arrival moves 3.9 ps and the gain sums to zero
     - Serious
     - After an edit or undo on a clock net, each worker sets its propagated
       clocks again and gives the SDC's ``-reference_pin`` port delays again
       when ``at_mean_arrival`` chooses another register, so its figures
       equal a fresh read's
     - Tests ``skew-v1-1`` to ``-4``; on the reduced fft 2,538 endpoints
       agreed with a fresh process to 0.0005 ps
   * - V2
     - Downsizing a leaf buffer of 24 flops raises clock-pin slew at the
       typical corner from 55 to 68 ps, over sign-off's 60 ps, while slow and
       fast pass
     - Serious
     - Clock edits are Vt swaps only, and each is judged by one clock
       checker per mode on the run file's ``clock_check`` Liberty against
       sign-off's 60 ps. Without ``clock_check`` the lever is off. No clock
       net is rerouted
     - Test ``skew-v2-1`` (a swap that passes at slow and fast but puts 20
       clock pins over 60 ps at typical is rejected)
   * - V3
     - A register clone may fail sign-off's frozen-logic check
     - Serious
     - A clone was planted by hand first. Sign-off's frozen check refuses a
       cloned register under either name tried and accepts a clone of the
       first gate after it, so the register clone is not built
     - Run ``runs/fft-ci-clone-1.md``
   * - V4
     - A layer-range edit changes no pin, so the worker keeps the start's
       parasitics and the route never reroutes the net
     - Serious
     - The lever was traced before it was built. On run 9 of the fft start
       wire is 1.5% of func/slow's failing path delay, and moving every such net
       of 5 um or more from M2 and M3 to M4 would remove at most 5% of
       func/slow's TNS, so the lever is not built and the fix is not needed
     - Run ``runs/fft-plan-3.md`` (``scripts/net_layers.tcl``)
   * - V5
     - ``noise_ps`` guards WNS from round 1, but the noise reference over a
       run's nets exists only after the run
     - Serious
     - ``noise_ps`` is measured once per block before the first round, from
       noise routes of the start's failing-path nets and their neighbours
       (``scripts/noise_ps.tcl``, the release's noise-ps stage)
     - Runs ``runs/fft-ci-release-1.md`` (reduced, 5.4 ps),
       ``runs/fft-eco-3.md`` and ``runs/fft-eco-4.md`` (full size, 20.2 ps
       over 19,500 nets both times)
   * - W1
     - The guarded route rewrites clock and dont-touch wires as FIXED paths,
       the detailed router reroutes them anyway, and the route puts the old
       wires back over the new routing, which makes shorts (8 clock wires
       changed and 2 shorts when the 154 signal nets of ``basic`` are
       rerouted)
     - Serious
     - Both routes hold wires as special wires. The 2 shorts that remained
       came from W2 and are gone with its fix; held routes are still judged
       by the checker afresh
     - ``scripts/guarded_short.tcl`` (exits 1 with the library of c1e4eac,
       0 after), tests ``held-route-1`` to ``-18``
   * - W2
     - The detailed router reads its design at its first command, which was
       ``pin_access`` before the wires were held, so it took every held net
       for an ordinary routed net, could move held shapes in its copy and
       covered the whole die. At full size the held noise route stopped on
       DRT-1231 twice
     - Serious
     - Access points are found in a process of their own, and held nets lose
       their guides while held
     - ``scripts/guarded_short.tcl``; the full-size held noise route of
       19,500 nets finished with 0 markers (``runs/fft-eco-3.md``)
   * - W3
     - A net whose every pin is on a dont-touch instance has no pin to hold
       off, so the incremental global router leaves it unrouted (4 nets in
       the full-size noise route)
     - Serious
     - Such nets are guarded like dont-touch nets
     - Run ``runs/fft-eco-3.md``; tests ``held-route-*`` and ``noise-*``
   * - W4
     - After a Vt swap of a clock cell above a divider, the timer keeps the
       generated clock's old source latency (24.5 ps of setup slack off in
       half/slow on a fanout copy)
     - Serious
     - The workers set every propagated clock again after an edit that
       touches a net on a generated clock's source path
     - Tests ``skew-v1-2`` and ``-3`` (both fail when the clocks are never
       set again)

Second release
--------------

A review of the plan for the second release added the cases X1 to X5, and a
review of release 1.0's record added L8 to L12 and a second look at the held
route (R11).

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The ldpc's APP memory is single-port. With layer l writing one column
       while layer l+1 reads another from the same bank, the pending-column
       rule does not hold the read, and the macro returns the written word
     - Serious
     - The APP banks have a column-to-bank map, a read that meets a write in
       its bank stalls, and the model counts those stalls. The built map
       (column c in bank c mod 2) never meets a write; ``BANK_BIT`` = 3 maps
       columns by halves so that the bench can show the rule holding reads
     - ``make ldpc-bench``, configuration ``conflict``: 18 bank stalls an
       iteration, every frame bit-exact with the model's cycle count; the
       same runs fail with the rule switched off
   * - X2
     - The macro area can dwarf the ldpc's cells, so the rows outside the
       macros stay nearly empty although sign-off's utilisation reads 65%
     - Serious
     - The specification derives the memory map from the lanes and frames
       held (28 fakeram7_64x21, 1,728 um2 against 3,991 um2 of cells after
       synthesis), and the start records the rows' density beside sign-off's
       utilisation (``scripts/row_density.tcl``)
     - The ldpc start record (``runs/ldpc-start-1.md``): sign-off's
       utilisation 65.7%, the rows outside the SRAMs 65.3% full
   * - X3
     - A noise figure taken over a slack window is measured on wires that
       never moved, so it falls towards 0 and the hold guard band with it
     - Serious
     - The noise route also reroutes the window endpoints' paths, only
       window checks with a rerouted net count, and 7 ps is a floor
     - Tests ``noise_window-*`` (``unrerouted-1`` leaves out a window
       endpoint with no rerouted net); the reduced measure gave the 7 ps
       floor over 243 window checks, the full-size fft 20.1 ps over 684,
       above what the 20 ps window supports. A figure that does not fit
       now widens the window and routes again (tests ``noise_widen-*``):
       14.5 ps at 32 ps on the widened fft, 21.3 ps at 47 ps on the ldpc,
       and 20.0, 39.4 and 25.5 ps over three passes on the fft, set by a
       check behind a net that misses its slew limit
       (``runs/fft-noise-ps-3.md``). Hold moves were 2.8 to 10.7 ps on
       all three, so the hold guard band now has its own figure and such
       checks are left out (tests ``noise_kinds-*``): 19.1 and 8.2 ps on
       the fft, 21.3 and 10.1 ps on the ldpc (``runs/noise-ps-split-1.md``).
       The ldpc's release with the single figure broke the electrical bar
       after routing (``runs/ldpc-release-1.md``); with the split figures
       the fft's and the ldpc's releases met every bar
       (``runs/fft-release-2.md``, ``runs/ldpc-release-2.md``)
   * - X4
     - The widened fft's 34-bit macro was thought to have no layout
     - None (a fact corrected)
     - Every fakeram7 is a black box to sign-off, whose pins are compared and
       whose metal is checked for spacing and shorts
     - The widened start's decks (``runs/fft-wide-start-2.md``: drc and lvs
       pass with fakeram7_256x34 taken as its LEF pins, 12,647 stock
       markers on 45 of 225 windows)
   * - X5
     - A held route beside a planning phase, or two full-size processes, can
       pass the machine's 48 GB
     - Serious
     - Two processes run side by side only if their measured peaks, scaled
       by cell count, add to under 40 GB, and every process kind's peak is
       measured and reported
     - The report's peak memory table (one routed round of the reduced fft:
       checker 2.9 GB, route 2.6 GB, each scene worker 0.9 GB); the widened
       fft's flow took 17.8 GB and the full-size noise route 15.0 GB
       (``runs/fft-noise-ps-2.md``). The ldpc's release: route 12.9 GB,
       route check 7.3 GB, scene worker 1.5 GB, clock checker 1.3 GB,
       which scales to 26.4 GB for the fft and 28.9 GB for the widened fft,
       so those two do not run side by side (``runs/ldpc-release-1.md``).
       The fft's and the ldpc's second releases ran side by side: fft route
       19.8 GB, route check 12.7 GB, scene worker 2.1 GB, clock checker
       2.0 GB; ldpc route 9.1 GB (``runs/fft-release-2.md``)
   * - L8
     - The layout bar rested on the router's markers, since sign-off's decks
       never ran on the start, the result or the noise reference
     - Serious
     - The release streams the result and the noise reference with the
       flow's stream step and holds the result to the noise reference check
       by check and rule by rule
     - Reduced release: 58 bars met; a planted M2 short misses exactly the
       lvs shorts bar. At full size the fft's and the ldpc's releases met
       all 60 bars, every deck item no worse than the noise reference's
       (``runs/fft-release-2.md``, ``runs/ldpc-release-2.md``)
   * - L9
     - The setup pass stopped at its target, so the TNS bar held by 7.3 ps,
       less than the reroute's own 19 ps move
     - Serious
     - The pass aims at zero negative slack, its target carries noise_ps and
       the last route's loss as margin, and it runs within ``setup_minutes``
     - Tests ``setup_targets-*``. The fft's second release met the bar by
       19.2 ps, and by 61.0% measured from the noise reference; its pass
       spent the 60 minutes on a loaded machine (``runs/fft-release-2.md``)
   * - L10
     - noise_ps was set by an endpoint with 1,464 ps of slack, and its 20.2 ps
       band made most of the run's edits
     - Serious
     - As X3
     - As X3
   * - L11
     - The comparison run ended 60 times worse than the start
     - Serious
     - Its SDC was read before the tree was built, so the port budgets stood
       against an ideal edge and its hold repair padded the ports. It now
       repairs on the start's own SPEF with the tree built, in the worse
       mode, and reroutes only nets whose pins changed
     - Reduced comparison: func/slow TNS -254.64 to -205.24 ps (was
       -15,251.52). Full-size fft: -1,047.80 to -713.31 ps (was -62,767),
       ``runs/fft-release-2.md``
   * - L12
     - The fft's run file gave no noise_ps, so ``make fft-eco`` ran with the
       7 ps default
     - Moderate
     - Each run file names its measured noise_ps and the run that measured it
     - The fft's run file (20.1 ps, ``runs/fft-noise-ps-2.md``) and the
       widened fft's (14.5 ps, ``runs/fft-wide-noise-ps-1.md``). Both
       predate the split hold figure, and the ldpc's run file gives none;
       the releases take the measured figures from their own noise stage
   * - R11
     - At full size both held routes ended with M2 shorts against held wires
       and fell back after up to 2,008 s, markers flat from the fifth
       iteration
     - Serious
     - A held attempt ends once its markers stay at their low for 16
       iterations, and the held signal wires at the failing edited cells'
       pin access are released and routed again before the fall-back
     - Tests ``held-route-16`` to ``-21`` and ``held_release-1`` to ``-11``;
       on the reduced fft the release attempt routed clean where the held
       one left 3 shorts, and its replay gives the run's wires. At full
       size (ldpc round 1, 3,077 nets) both attempts stalled, at 4 and 2
       markers after 1,879 and 1,072 s, and the guarded route took 624 s
       (``runs/ldpc-release-1.md``). In the fft's second release the
       release attempt routed clean in both rounds (627 and 495 s) after
       held attempts of 2,836 and 1,336 s (``runs/fft-release-2.md``)
