ecofix user guide
=================

ecofix repairs timing on a block after routing and extraction. It reads your
routed database with its Verilog netlist, Liberty for each corner, an SDC for
each mode and a SPEF for each corner, and times every mode at the slow and the
fast corner (four scenes for a block with two modes). It clears slew,
capacitance, fanout and hold violations and cuts setup TNS at the slow corner,
with edits that fit in free sites or by a legal nudge of neighbouring cells.
Every edit is checked in every scene before it is kept, so a fix at one corner
does not break the other. Edits are batched into rounds, and each round is
routed, extracted and measured before the next one is planned.

You get the edited and routed database, a change list that you can read and
replay on a fresh copy of your start, and a report that gives a cause for every
violation that is left. The tool does not judge itself. The judge times the
result in fresh ``sta`` processes, and sign-off gives every other figure.

Every rule is given in full in the ecofix specification. This guide gives the
owner's view and refers to the specification's sections for detail.

A first run on the fft block
----------------------------

The reduced fft block (64 points, 8 bits) is the quickest way to see a whole
run. You need the tools listed in the README, with ``FLOW_HOME`` pointing at
OpenROAD-flow-scripts. Run every command from the top of the repository.

First build the start with the stock flow, then make a run folder for it.
The flow takes about 25 minutes on 10 cores (``FFT_CI_CORES=10``, default 4).
The second target copies the start database to ``build/fft_ci/eco/start``,
writes its netlist and SPEF beside it, links the platform and the block's
constraints, and writes ``build/fft_ci/eco/run.tcl`` from the fft's run file
with ``option rounds 1`` appended. It removes the run folder first, so move
aside any earlier results that you want to keep:

::

   make fft-ci-start
   make eco-ci-inputs

Look at the start before you run anything that edits:

::

   export ECOFIX_THREADS=4
   bin/ecofix report build/fft_ci/eco/run.tcl

The report command writes its logs to the run's output folder
(``build/fft_ci/eco/out``), and a run refuses an output folder that is not
empty. Move the folder aside before each further run, here and below.

Plan one round without routing it. This shows what the planner predicts and
writes the change list, in about a minute on the reduced block:

::

   mv build/fft_ci/eco/out build/fft_ci/eco/report
   bin/ecofix run build/fft_ci/eco/run.tcl -no_route

Then run the routed round:

::

   mv build/fft_ci/eco/out build/fft_ci/eco/plan
   bin/ecofix run build/fft_ci/eco/run.tcl

The run prints its progress as it goes. On the reduced start at its 780 ps
core, the setup pass first swaps a few clock buffers to a faster Vt (useful
skew), for example:

::

   ecofix: setup: skew launch clkbuf_4_8_0_clk_sample BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_SL for func/slow out_im[1]
           (register output_fifo.read_pointer[0]$_DFFE_PN0P_), -5.6 -> 12.6 ps

In CI on a clean clone of commit db855dd, the round took func/slow from
-58.63 ps WNS and -254.63 ps TNS to -44.93 ps and -85.33 ps, cleared
half/slow's setup misses and the hold misses of mode ``half``, and met all
15 bars as the judge measured them. A start built from later sources will
give other figures, but the same kinds of line.

Judge the result and replay the change list on a fresh copy of the start.
The replay's output database must not exist yet, and its folder must:

::

   make judge JUDGE_RUN=build/fft_ci/eco/run.tcl JUDGE_DB=build/fft_ci/eco/out/final.odb \
       JUDGE_OUT=build/fft_ci/judge
   mkdir -p build/fft_ci/replay
   bin/ecofix replay -db build/fft_ci/eco/start/start.odb \
       -changes build/fft_ci/eco/out/changes.tcl -out build/fft_ci/replay/final.odb

The judge prints one row for each scene. Its figures should equal the figures
after in ``out/report.txt``, as they did on both fft blocks. The replay ends
with the run's and its own end digest, which must be equal.

The full-size fft has its own targets (``make fft-plan``, ``make fft-eco``,
``make fft-noise`` and the judge targets listed in the README), which run the
same commands on ``build/fft``.

A run on the ldpc block
-----------------------

The ldpc block is a layered min-sum decoder with 29,166 standard cells and
28 SRAMs, described in the ldpc test block document. You run ecofix on it
as on the fft, and only what differs is given here.

Both blocks make their second mode with an AO22 clock mux (``clk_mux``)
whose select is set by case analysis in each mode's SDC. In the fft the mux
chooses between ``clk_core`` and its divide-by-two. In the ldpc it chooses
between two independent port clocks, ``clk_core`` (660 ps) in mode
``func`` and ``clk_io`` (1500 ps) in mode ``sync``. Its output is the
generated clock ``clk_decoder``, created only with ``::clock_tree_built``
set, as in the fft. Each mode's SDC (``ldpc_func.sdc``, ``ldpc_sync.sdc``)
names the mode and sources ``ldpc_common.sdc``, so the run file declares
``mode func`` and ``mode sync``. As on the widened fft, only the inputs of
``blocks/ldpc/eco/run.tcl`` differ from the fft's run file (the modes, the
top and the macro Liberty file), and the cells, route, clock check and
tuning options are the same. The ldpc run file gives no ``noise_ps`` or
``hold_noise_ps`` yet, so a run by hand uses the default of 7 ps for both;
the release measures them first.

The flow builds the clock tree in mode ``func``, so the io tree and the
decoder tree are not balanced for mode ``sync``. The SDC therefore bounds
every path between ``clk_io`` and the decoder clocks with ``set_max_delay``
and cuts its hold check in both modes. Timed as ordinary paths, they missed
hold by up to 397 ps on 124 FIFO endpoints of a first routed start (ldpc
test block, section Constraints). The SDC also takes the core period from
``LDPC_CORE_PS`` when that variable is set, for a probe of the flow, so
unset it in every shell where you run ecofix or the judge.

The APP values, check messages and input frames are held in 28
``fakeram7_64x21`` macros (single port, 1,727.9 um2 in all), stacked in
four columns. Each macro has its 51 pins on its left edge, on M4 along
11.2 um (ldpc test block, section SRAM placement). ecofix leaves the macros
and their halos alone and keeps the 5 um channel at each pin edge for
cells that serve those pins. Every SRAM input must be held 50 ps after its
clock at every corner, which the flow's hold repair met on the start. A
setup edit that speeds up a path into an SRAM input is refused when it
would take that input below the hold margin. A delay cell at an SRAM input
may use the channel, and is left as ``no_room`` when no site is free
within the search radius.

The area limit counts standard cells alone, so the macros add nothing to
it (3% of 4,423.3 um2 is 132.70 um2). Sign-off's utilisation of 66.0%
counts the macros, and the rows outside them are 65.8% full
(``scripts/row_density.tcl``), so free sites near a pin edge are as scarce
as anywhere in the core. The flow's repairs had already made 11.6% of the
start's cells LVT and 16.3% SLVT (``runs/ldpc-start-4.md``).

``make ldpc-start`` runs the stock flow into ``build/ldpc`` on the block's
sources at commit 74a08a0, where the start was frozen, then the settings
send ECO that carries the register block of commit 52cabc9 into it
(``build/ldpc/settings``, ldpc test block, section Flow), and reports a
finished start up to date. The sign-off, judge, deck and plan targets stop
when ``build/ldpc`` holds no finished start, rather than build one.
``LDPC_CORES`` sets the cores of the flow, sign-off and the decks
(default 6).

::

   make ldpc-start
   make ldpc-signoff
   make ldpc-judge-start
   make ldpc-decks
   make ldpc-plan
   make release-first RELEASE_BLOCK=ldpc
   make release RELEASE_BLOCK=ldpc

``make ldpc-plan`` plans one round with ``-no_route`` in ``build/ldpc/plan``,
as the fft example does by hand. ``make release-first`` runs the release
stages before ecofix: the start through ``make ldpc-start``, its sign-off,
judge and decks, the check of its figures against
``runs/ldpc-start.figures``, and the ``noise_ps`` measure. ``make release``
skips those stages when their inputs are unchanged, then runs ecofix with
every round and the measured ``noise_ps`` appended to its copy of the run
file. Both targets refuse to run, with a line that begins ``release: ldpc
refused because``, when ``LDPC_CORE_PS`` is set or ``LDPC_DIR`` is not
``build/ldpc``. The SDC would take the probe's period, and sign-off's
configuration names the frozen start in ``build/ldpc``.

In mode ``sync`` the decoder runs at 1500 ps, so sync/slow passes setup by
84.48 ps at the start and only func/slow has setup work. The plan below
ran on the block's previous start (run 1, built before the fixes of its
bus reset and settings handshake), which missed by more. The current
start (run 2 with the settings send ECO) misses func/slow by 35.73 ps with
-1,646.17 ps of TNS over 121 endpoints and has not been planned yet. The planned round's figures
are predictions with estimated parasitics on the edited nets, because
nothing was routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous start (``runs/ldpc-start-1.md``)
     - Planned round on it (``runs/ldpc-plan-1.md``)
   * - func/slow setup WNS
     - -54.93 ps
     - -10.00 ps
   * - func/slow setup TNS
     - -3,875.31 ps
     - -56.35 ps
   * - func/slow failing endpoints
     - 162
     - 22, all ``unimproved``
   * - func/fast hold WNS
     - 8.40 ps
     - 8.39 ps

The plan's 20 edits (0.20 um2) are 11 Vt swaps (most of them on clock buffers
for useful skew), 3 pin swaps, 3 resizes, a buffer, a clone and a widened
net. It took 30 min 14 s and 1.46 GB at most. The worst endpoint left is
on the write-back sum after ``w1_position``, the worst decoder path that
the ldpc test block gives in section Clocks.

What ecofix changes
-------------------

ecofix edits standard cells and the routing of the nets that it edits. The
edits are:

* a Vt swap to a master of the same footprint, or a resize in either direction
* a buffer that takes some loads of a net, or a delay cell for hold
* a clone of a driver that takes some of its loads
* a swap of the nets on two commutative input pins
* a nudge of an unlocked neighbour within one row to make room
* double spacing for a long signal net on a failing path (a widening)

A sequential cell is only ever replaced by a cell of its own kind. The masters
that the edits may use come from your run file. How candidates are chosen and
kept is given in the ecofix specification, sections Placement, Area and Repair
passes.

ecofix leaves these alone:

* dont-touch instances and nets
* clock nets and their wires, apart from a same-footprint Vt swap of a clock
  buffer or inverter that is not dont-touch
* the placement of registers, clock-tree cells, dont-touch instances and every
  cell with a pin on a clock or dont-touch net
* macros, their halos, and a 5 um channel at each macro's pin edge, which only
  a cell that serves those pins may use
* the logic function of the block, and your input files, which are never
  written

Fill and decap cells are removed while the tool works, placed again after each
route with the run file's fill cells, and the supply connections are restored.

The ECO route reroutes only the edited nets. By default each round is first
routed held, which means that the wire of every net that the round does not
reroute is held as special wires and put back exactly, and no other net
changes. When the held
route leaves a router marker or an unrouted net, the round is routed again
guarded, with only clock and dont-touch wires held, and the better of the two
routes is kept (fewer unrouted nets, then fewer markers, then the held one).
A guarded route can move the wires of nets nearby, and the report lists every
net whose wires changed although it was not rerouted. The rules are in the
ecofix specification, section Held wires.

Preparing the inputs
--------------------

ecofix needs the files below. It checks all of them before any edit, and on a
problem it stops with status 2 and a list of the problems found, each naming
its file.

.. list-table::
   :header-rows: 1

   * - Input
     - Requirement
   * - Routed database
     - Every signal net with two or more pins has wires. The top block's name
       equals the run file's ``-top``
   * - Verilog netlist
     - The netlist of that database without physical-only cells. It must
       match the database instance by instance and master by master, and in
       the pins that each net joins (net names may differ)
   * - Liberty, each corner
     - Every master in the block, macros included, and every master that the
       edits may use
   * - SPEF, each corner
     - Extracted from that database. It holds every net with two or more pins
       and no net that the database lacks. ecofix calibrates its wire
       estimate against it
   * - SDC, each mode
     - Read after the corner's SPEF, and without a single warning or error

``scripts/start_inputs.tcl`` writes a matching netlist and the SPEF of the
corners ``slow`` and ``fast`` from an ASAP7 database, as the fft targets do:

::

   START_DB=blk/start.odb START_OUT=blk \
   START_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
       openroad -no_init -no_splash -exit scripts/start_inputs.tcl

The platform has one set of extraction rules, so both corners get the same
SPEF. Keep a copy of the start database, because a replay and the noise
reference need it unchanged.

Your SDC must contain, for each mode:

* every clock and generated clock, with ``set_propagated_clock``
* the ``set_case_analysis`` that selects the mode
* the transition, capacitance and fanout limits that the block must meet
  (``set_max_transition`` with its ``-clock_path`` limit, ``set_max_fanout``),
  since ecofix repairs to these and to the limits of the Liberty files
* input and output delays, driving cells and output loads on every port
* the on-chip variation derates of your sign-off (the fft uses 5%)
* the false paths and delay bounds of resets and clock-domain crossings,
  because without them ecofix spends hold delay and area on paths that sign-off
  does not time
* ``set_dont_touch`` on every instance and net that must not change

ecofix and the judge read the SDC with the Tcl variable ``::clock_tree_built``
set to 1, as sign-off does after clock-tree synthesis. An SDC can test it for
what differs before the tree is built (``blocks/fft/sdc/fft_common.sdc`` does
so for its clock at the mux output). An SDC that times the clock tree while it
is read, such as one that sets port budgets from the clock arrivals, sees the
SPEF, because the SPEF is read first.

Writing a run file
------------------

A run file is a Tcl script, but only the commands below exist in it. Not even
``set``, ``source`` or ``foreach`` is available, so write every list out in
full. A path is taken relative to the run file's folder. Times are in ps,
capacitance in fF, lengths in um and area in um2. ``blocks/fft/eco/run.tcl``
is a complete example, and the ecofix specification defines each command and
option in section Run file.

.. list-table::
   :header-rows: 1

   * - Command
     - Gives
   * - ``design -db FILE -verilog FILE -top NAME``
     - The routed start database, its netlist and the top module
   * - ``corner NAME -role slow|fast -liberty FILES -spef FILE``
     - A corner with its Liberty files and SPEF. You need one corner of each
       role
   * - ``mode NAME -sdc FILES``
     - A mode and its SDC files, read in order
   * - ``cells -allow PATTERNS -dont_use PATTERNS -buffers CELLS -delays CELLS``
     - The masters that edits may use and those they never use, the buffers
       for load splitting and the delay cells for hold
   * - ``route -min_layer L -max_layer L -clock_min_layer L -rcx_rules FILE -layer_rc FILE -fill CELLS``
     - The layers of signal and clock nets in the ECO route, the extraction
       rules, the layer RC script of the platform and the fill cells
   * - ``clock_check -liberty FILES -slew_ps PS``
     - The typical corner's Liberty files and sign-off's clock-pin slew limit
       there (60 ps on ASAP7). Useful skew is off without it, because every
       clock edit is checked at the typical corner
   * - ``option NAME VALUE``
     - One of the options below
   * - ``output DIR``
     - The output folder, which must be empty or absent

Names of corners and modes are a letter followed by letters, digits or
underscores. A scene is named ``MODE/CORNER``, for example ``func/slow``.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Unit
     - Meaning
   * - ``area_pct``
     - 3
     - percent
     - Cell area that edits may add, as a share of the start's standard-cell
       area (macros, fill, taps and decaps excluded)
   * - ``setup_margin_ps``
     - 10
     - ps
     - Setup slack that every slow scene keeps on a path where hold delay is
       added
   * - ``hold_margin_ps``
     - 0
     - ps
     - Hold slack that counts as met
   * - ``noise_ps``
     - 7
     - ps
     - Setup slack that a reroute with no edits can move. Worst endpoints are
       driven past it, and it is the electrical pass's slew band
   * - ``hold_noise_ps``
     - 7
     - ps
     - Hold slack that a reroute with no edits can move. Near hold misses at
       the fast corner are driven past it
   * - ``search_radius_um``
     - 10
     - um
     - Radius in which a new or wider cell looks for free sites
   * - ``nudge_window_um``
     - 5
     - um
     - Half width of the window in which neighbours may be nudged
   * - ``rounds``
     - 3
     -
     - Most routed rounds in a run
   * - ``candidates``
     - 4
     -
     - Setup candidates for each endpoint that the workers judge
   * - ``setup_sweeps``
     - 8
     -
     - Sweeps of the setup pass over the violating endpoints in a round. Each
       sweep keeps at most one edit an endpoint
   * - ``setup_minutes``
     - 60
     - minutes
     - Wall-clock time that the setup passes of the whole run may take
       together. 0 plans no setup
   * - ``route_retries``
     - 2
     -
     - Routes that a round may try after a failed route check
   * - ``widen_nets``
     - 50
     -
     - Most nets that a run may widen, over all its rounds. 0 turns widening
       off
   * - ``widen_wire_ps``
     - 3
     - ps
     - Wire delay from which a net on a failing path is a widening candidate
   * - ``group_wire_ps``
     - -1
     - ps
     - Wire delay from which a net with four loads or more on a failing path
       is split by location. A negative value turns the lever off
   * - ``repeater_wire_ps``
     - 20
     - ps
     - Wire delay from which a single-load net on a failing path gets a
       repeater halfway along its wire. A negative value turns the lever off
   * - ``skew_levels``
     - 2
     -
     - Clock buffer and inverter levels above a failing path's registers
       whose Vt useful skew may change (faster at launch, slower at
       capture). 0 turns the lever off
   * - ``hold_all_wires``
     - 1
     - 0 or 1
     - With 1, each round's route holds the wire of every net that it does
       not reroute, and falls back to the guarded route when that leaves a
       router marker or an unrouted net. With 0, every round is routed
       guarded

The setup pass does not stop at the setup bar. It first brings each slow
scene's TNS to the bar with a margin of ``noise_ps`` (plus what the last
route lost), so that the bar still holds after the route and against the
noise reference, and then goes on towards zero negative slack. Past that
point an edit must gain more than ``noise_ps`` of TNS. The pass ends when no
candidate is left, after ``setup_sweeps`` sweeps, or when ``setup_minutes``
is spent, and every endpoint that it leaves failing is reported with the
reason (ecofix specification, section Targets and keep rules). Keep
``setup_minutes`` at its default in every block's run file, because it is a
setting of the tool and not a tuning for one block. Note that on a slower or
busier machine the pass tries fewer candidates in that time.

The last round of a run with more than one round plans no setup, only hold and
electrical repair. Ask for one round more than the setup rounds you want (the
fft's run file asks for four).

Two environment variables change how a run uses the machine and not what it
does. ``ECOFIX_THREADS`` sets the threads of the route, extraction and checker
processes (default 4). ``ECOFIX_CHECK_UNDO=1`` makes every worker check that
each undo restores every slack, which costs a full slack scan for each trial
and is meant for debugging.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``bin/ecofix report RUNFILE``
     - Loads and checks the inputs and prints each scene's figures and
       violations at the start. Nothing is edited
   * - ``bin/ecofix run RUNFILE -no_route``
     - Plans and checks one round and writes the change list and a report of
       predicted figures. Nothing is routed
   * - ``bin/ecofix run RUNFILE``
     - Every round, with its route, and the outputs
   * - ``bin/ecofix replay -db START -changes LIST -out DB``
     - Applies a change list to a fresh copy of START and routes it round by
       round
   * - ``bin/ecofix noise -db START -changes LIST -out DB [-run RUNFILE]``
     - The noise reference, described below

A run starts one controller and one timing worker for each scene, each an
``openroad`` process. The controller's progress lines begin with ``ecofix:``
and are also written to ``log/controller.log``. The lines you will watch are
these:

* the load, with the netlist check (``Verilog netlist matches the
  database``), the workers ready, and the area and the start figures of each
  scene
* the plan of each pass, with one line for each kept edit that names the
  endpoint or net and its slack before and after, and a summary of the
  predicted TNS, the edits kept and the trials
* the checks before the route (placement, dont_touch, area, prediction and
  digests), each ``pass`` or ``fail``
* the route, with the nets routed and the pins without access
* after the route, the estimate error, the measured figures, and the round's
  score (bars met, hard violations, WNS lost and slow TNS) with whether it is
  the best round so far

The setup pass on the full-size fft ends with lines like these
(``runs/fft-plan-1.md``):

::

   ecofix: setup: func/slow TNS -811.1 -> -543.8 ps predicted, 33.0% of the start's TNS removed, WNS -81.3 ps
   ecofix: setup: 81 edits kept, 1166 trials in 1012.0 s (1.2 trials/s), 2.78 um2 added

The route line counts the unrouted nets, the router markers and the other
nets whose wires changed. The estimate error compares the planner's estimate
on the edited nets with the new extraction. Its endpoint slack lost (90th
percentile) is added to the next round's guard bands for setup and hold, so
a large figure there makes the next round more cautious.

A failed route check restores the round's start, bars the cells that it points
at and plans the round again. The run stops after ``rounds`` rounds, or
earlier when a round meets no new bar, removes no hard violation and gains
less than 1% of the start's TNS. The outputs are then those of the best round,
and the run says which round it fell back to.

The output folder holds:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``changes.tcl``
     - The change list
   * - ``report.txt``, ``report.json``
     - The report, as text and as JSON
   * - ``final.odb``
     - The edited, routed database with fill and supply connections restored
   * - ``round_N/``
     - The routed database, SPEF and figures of round N
   * - ``log/``
     - The logs of the controller, of every worker and of every route

Reading the report
------------------

The report begins with each scene's figures before and after: setup WNS, TNS
and violating endpoints, hold WNS, TNS and violating endpoints, and the counts
of slew, capacitance and fanout violations. A routed run gives the figures
measured after the best round's route. A ``-no_route`` run gives predictions,
with estimated parasitics on the edited nets.

The bars come next, each ``met`` or ``MISS`` with its figures:

.. list-table::
   :header-rows: 1

   * - Bar
     - Scenes
     - Met when
   * - ``electrical``
     - Every scene
     - No slew, capacitance or fanout violation is left, apart from those
       with an unfixable cause
   * - ``hold``
     - Fast scenes
     - No hold violation is left, apart from those with an unfixable cause
   * - ``setup_tns``
     - Slow scenes
     - TNS is at most 40% of the start's (60% removed)
   * - ``setup_wns``
     - Slow scenes
     - WNS is no worse than the start's
   * - ``area``
     - The block
     - The added area is within ``area_pct``

Then come the edits by kind, the area (start, limit, added, and added by
pass), and for each round its router markers, the nets whose wires changed
although they were not edited, the route that was kept (held or guarded, with
the held route's figures after a fall-back) and the estimate error. The phase
times and the time per trial follow.

The report ends with every violation left, each with one cause and the figures
that show it (ecofix specification, section Report). The text report lists at
most 200 of each kind, and ``report.json`` lists them all. Setup violations
left are judged by the setup bars and not one by one.

.. list-table::
   :header-rows: 1

   * - Cause
     - Meaning
     - Class
     - What you can do
   * - ``dont_touch``
     - The failing path or net passes only dont-touch objects
     - Unfixable
     - Check the ``set_dont_touch`` list in the SDC, and release objects that
       need not be kept
   * - ``clock_net``
     - A violation on a clock net where no legal Vt swap of a clock buffer
       was found
     - Unfixable
     - Fix it in clock-tree synthesis, since ecofix never restructures a
       clock net
   * - ``port``
     - A net driven by or driving a port where no buffer fits
     - Unfixable
     - Check the port's driving cell, load and budget in the SDC, and leave
       room near the pin in the floorplan
   * - ``no_room``
     - No legal place within the search radius and the nudge window
     - Unfixable
     - Read the radius, free sites, largest gap and blocking objects in the
       figures. Raise ``search_radius_um`` or ``nudge_window_um``, or free
       space in that region
   * - ``setup_margin``
     - Hold delay would cut a slow scene's setup slack below
       ``setup_margin_ps``
     - Unfixable
     - Read each candidate pin's setup slack in the figures. Check that the
       hold path is a real one (a missing false path is common), or repair
       setup on the shared path first
   * - ``at_max_drive``
     - The driver is already the strongest allowed master and no split helps
     - Unfixable
     - Allow stronger masters in ``cells``, or shorten the net in the
       floorplan
   * - ``area_limit``
     - The area limit was reached
     - Miss
     - Raise ``area_pct`` if your area budget allows it
   * - ``unimproved``
     - No tried edit improved it
     - Miss
     - Raise ``setup_sweeps``, ``candidates`` or ``rounds``, try
       ``group_wire_ps``, or look at the path by hand

A violation with an unfixable cause still counts against sign-off, but the
bars let it stand when its figures show that no legal edit exists.

The change list and replay
--------------------------

``changes.tcl`` is a Tcl script of ``eco::`` commands, one for each edit, in
rounds (ecofix specification, sections Edit commands and Change list). Each
command carries its reason: the violation, the scene, the endpoint or net, the
figure before, the limit and the predicted gain. Locations are in database
units, so that a replay places every cell exactly.
For example, from a planned round of the reduced fft:

::

   eco::resize -inst _12343_ -from INVx2_ASAP7_75t_SL -to INVx3_ASAP7_75t_SL -loc {12474 14310} -orient MX \
       -reason {violation setup scene func/slow object {out_im[6]} before -0.42 limit 0.0 gain 1.27}

The list begins with ``eco::begin``, which gives the digest of the start
database and the route settings, and ends with ``eco::end`` and the digest
after the last round. Each round ends with ``eco::route``, which names the
nets whose wires were destroyed, the router markers after the run's route and
the route that was kept (``-hold all`` or ``-hold guarded``). A replay and the
noise reference route each round with that hold alone, and a list without
``-hold`` is routed guarded. A change list from a ``-no_route`` run has no
``eco::route``, because nothing was routed.

``ecofix replay`` checks the start's digest before it writes anything, so it
stops on a database that is not your start. It also stops when the output
database exists already or its folder does not. It applies and routes each
round in turn, then prints one line for each round (edits, destroyed nets, the
hold it routed with, the run's markers, its own markers and unrouted nets) and
both end digests. Each round's files go to a folder beside the output
database, named after it with ``_replay`` added.

The noise reference and the judge
---------------------------------

The bars ask that checks and DRC be no worse than a reroute with no edits. The
noise reference is that reroute. It routes the nets that each round of the
change list rerouted on a copy of the start, with no netlist change, and
writes the database with the router checker's marker count beside it
(``NAME.markers``). Give it the run file, so that it uses the run's route
settings:

::

   bin/ecofix noise -db build/fft_ci/eco/start/start.odb \
       -changes build/fft_ci/eco/out/changes.tcl \
       -out build/fft_ci/noise/noise.odb -run build/fft_ci/eco/run.tcl

Judge the noise reference like the result, and the start as well, and compare
the three:

::

   make judge JUDGE_RUN=build/fft_ci/eco/run.tcl JUDGE_DB=build/fft_ci/noise/noise.odb \
       JUDGE_OUT=build/fft_ci/judge_noise
   make judge JUDGE_RUN=build/fft_ci/eco/run.tcl JUDGE_DB=build/fft_ci/eco/start/start.odb \
       JUDGE_OUT=build/fft_ci/judge_start

The slack that the noise reference moves against the start shows how much of
the run's gain is the route's, and whether ``noise_ps`` is large enough for
your block. Its marker count (``noise.markers`` here) is what the result's
router markers in the report are held to.

The judge, ``bin/ecofix-judge``, times each scene of a routed database in its
own ``sta`` process with no other corner loaded, with every clock propagated
and on-chip variation (ecofix specification, section Judge). ``make judge``
prepares its inputs from a run file and a database, and extracts the database
with the run file's rules unless you give sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``JUDGE_RUN``
     - The run file, for the Liberty, SDC and extraction rules
   * - ``JUDGE_DB``
     - The routed database to judge
   * - ``JUDGE_OUT``
     - The output folder (``judge.txt``, ``judge.json``, one folder for each
       scene with its ``sta`` log)
   * - ``JUDGE_SPEF_DIR``
     - A folder of ``CORNER.spef`` files to time instead of a new extraction
   * - ``JUDGE_JOBS``
     - Scenes timed at once (default 4)

The judge prints a table in this form (the full-size result on sign-off's
SPEF, ``runs/fft-eco-1.md``, where it equalled the tool's figures):

::

   scene           setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap fanout
   func/slow          -59.73      -352.94     35       1.80         0.00      0      0      0      0
   half/slow          -11.70      -254.12     31       1.80         0.00      0      0      0      0

A missing file, an unread SPEF line, a loaded net without parasitics, an SDC
error, a crash or a time-out ends the judge with an error and no figures.

``scripts/bars.tcl`` checks the bars on the judge's figures of the start and
the result, with the cell area that ``make judge`` measures. It prints one
line for each bar and exits with 1 when any is missed:

::

   tclsh scripts/bars.tcl -start build/fft_ci/judge_start -result build/fft_ci/judge

It counts every slew, capacitance and hold violation, including those that the
report gives an unfixable cause, so read a miss there beside the report.

Layout decks
~~~~~~~~~~~~

The router's marker count is a quick first check of the layout. A release
also runs sign-off's ``drc``, ``lvs`` and ``antenna`` checks on the start,
the noise reference and the result, and holds the result's items to the
noise reference's, check by check and rule by rule (ecofix specification,
section Layout decks). The start is checked on the flow's GDS. The other two
are streamed from their databases with the flow's own stream step, so you
can do the same for any routed database:

::

   scripts/stream_gds.sh build/fft_ci/eco/out/final.odb build/fft_ci/src/flow/config_ci.mk \
       build/fft_ci/stream/eco.gds
   signoff run signoff/fft_ci.toml -D odb=build/fft_ci/eco/out/final.odb \
       -D gds=build/fft_ci/stream/eco.gds -D stage=eco --only drc,lvs,antenna \
       --out build/fft_ci/decks_eco

Give the flow configuration that built the start, which the flow copies
into its own ``src/flow/`` folder, because it names the threshold-voltage
libraries whose GDS are merged. Stream with the script rather than with
KLayout by hand: a DEF written outside the flow's results folder loses every
via with only warnings. On the reduced start that left 194,497 wires, vias
and pins of the database missing from the GDS, which sign-off's
``gds/wires`` item reports.

The drc deck checks a sample of 10 um windows (36 of 56 on the reduced fft,
40 of 196 on the full-size one), drawn from ``--seed`` and weighted by each
database's wire count. The release passes every run the same seed
(``RELEASE_DECK_SEED``, default 0), but the summary can only compare how many
windows each run checked, not which ones. On the reduced fft, seed 0 drew the
same 36 windows on the start, the result and the noise reference, whereas 3 of
the first 200 seeds drew one window differently on the result and on the
noise reference. When a ``drc RULE`` row is missed, check the windows before
you look for a cause in the edits. An edit outside the drawn windows is seen
by lvs, which traces every net of the die, but not by drc. A short planted
between two neighbouring M2 wires of the reduced result lay outside the
windows, so drc passed and lvs failed on ``shorts``.

The decks take most of a release's layout check. These times were measured
with ``-j 3`` on the reduced fft, where the result's and the noise
reference's decks shared three cores with the comparison run, and with
``-j 6`` on the frozen full-size start (5 min 28 s and 2.65 GB in all):

.. list-table::
   :header-rows: 1

   * - Layout
     - Stream
     - drc
     - lvs
   * - Reduced fft, start (the flow's GDS)
     - None
     - 550 s
     - 19 s
   * - Reduced fft, result
     - 12 s
     - 692 s
     - 32 s
   * - Reduced fft, noise reference
     - 11 s
     - 461 s
     - 27 s
   * - Full-size fft, start (the flow's GDS)
     - None
     - 327 s
     - 87 s

The comparison run
------------------

The comparison run repairs your start with OpenROAD's own post-route repair,
with the cells that your run file allows, then routes, extracts and judges it
as an ecofix result. It shows what the stock commands reach on the same start
(ecofix specification, section Comparison run). Give it the run file and an
output folder:

::

   make compare COMPARE_RUN=build/fft_ci/eco/run.tcl COMPARE_OUT=build/fft_ci/compare

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``COMPARE_RUN``
     - The run file, for the start, its SPEF, the SDCs, the cells and the
       route settings
   * - ``COMPARE_OUT``
     - The output folder (default ``build/judge/compare``)
   * - ``COMPARE_REUSE_REPAIR``
     - Set to 1 to route again from the repair already in ``COMPARE_OUT``

It first times the start in each mode and repairs the mode with the worse
setup TNS, then prints what the repair changed:

::

   ecofix: compare: start in mode func: setup WNS -58.63 ps, TNS -254.84 ps, hold WNS 6.61 ps, TNS 0.00 ps
   ecofix: compare: start in mode half: setup WNS -5.60 ps, TNS -25.41 ps, hold WNS -339.38 ps, TNS -678.71 ps
   ecofix: compare: repairing build/fft_ci/eco/start/start.odb in mode func
   ecofix: compare: 6 cells added, 47 resized (45 of them with the same pins), 82 nets to reroute; 102 s

These are the repair's own figures, with both corners in one session. Note
that the hold figures of a mode with a divided clock are too pessimistic
there, because the divided clock gets the slow corner's latency at the fast
corner as well. Read the judge's table in ``COMPARE_OUT/judge/judge.txt`` for
the result. The repaired mode's setup figures at the start should agree with
the judge's figures of the start to a fraction of a ps. When they do not, the
repair works on a different design than sign-off times, so look at its inputs
before you read anything into its result.

The repair works in one mode only, so the other mode's violations stay as
they are in the start.

Exit statuses
-------------

.. list-table::
   :header-rows: 1

   * - Status
     - ``ecofix run``
     - ``ecofix replay``
     - ``bin/ecofix-judge``
   * - 0
     - Every bar met and no violation left as a miss
     - The end digests are equal
     - Every scene timed
   * - 1
     - A bar missed or a violation left as a miss
     - The end digests differ
     - A scene gave no figures
   * - 2
     - Bad input, with a message that begins ``ecofix: error:``. Nothing was
       edited
     - Bad input, such as a start whose digest differs or an output database
       that exists
     - Bad command line or configuration, or a missing file
   * - 3
     - The tool itself failed (``ecofix: internal error:`` and a trace)
     - The tool itself failed
     -

``ecofix report`` and ``ecofix noise`` exit with 0, 2 or 3 in the same sense.

Run time and memory at full size
--------------------------------

The full-size fft (twelve SRAMs, 60,121 standard cells on run 9 of its
start and 59,783 on run 10, the current one) gives an idea of what a block
of that size costs. Every ecofix figure below was measured on run 9, and
every figure on one host with 15 cores and 48 GB. Hosts of that same kind vary
widely: a clean clone of commit a3e50df on another one rebuilt the fft
start in 4 h 28 min, against 110 minutes here (its clock tree took 1 h 43
min and its global route 1 h 04 min), and measured noise_ps in 2,097 s
against 923 s (``runs/fft-release-host-2.md``). Plan for up to 2.5 times the
times given here. The route dominates. Its
detailed router makes its first two passes over the whole die however few
nets change, and on this block the held route (every wire that the round
does not reroute held at its shapes) left shorts against held wires in both
rounds and fell back to the guarded route, so a routed round took 22 to 48
minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Rounds
     - ``ECOFIX_THREADS``
     - Wall time
     - Peak memory
   * - Every round, release run on the current start (``runs/fft-eco-4.md``)
     - 4 allowed, two routed, the second meeting no further bar
     - 10
     - 2 h 11 min
     - 31.2 GB, in round 1's held route; 16.2 GB in the guarded ones
   * - Noise reference of that run (``runs/fft-eco-4.md``)
     - 2 routes
     - 10
     - 19 min
     - 16.5 GB
   * - Every round, earlier start (``runs/fft-eco-1.md``)
     - 3, two of them routed
     - 12
     - 1 h 42 min
     - 17.5 GB, in the router
   * - Every round (``runs/fft-eco-2.md``)
     - 4, three of them routed
     - 8
     - 3 h 3 min, on a shared machine
     - Not recorded
   * - Noise reference (``runs/fft-eco-1.md``)
     - 2 routes
     - 6
     - 1 h 40 min
     - 15.8 GB

In the release run the rounds took 3,083 s and 237 s to plan (the first
with 2,334 s of setup trials, most of them useful-skew trials of about 20 s
each) and 2,898 s and 1,317 s to route, and a trial took 747 ms on average.
In ``runs/fft-eco-1.md`` the rounds took 1,130 s and 478 s to plan and 2,033 s
and 1,935 s to route, and a trial took 500 ms on average. Round 3 of
``runs/fft-eco-2.md`` took 480 s to plan and 2,181 s to route. A ``-no_route``
plan of the same start took 21 minutes with 8 sweeps and 25 with 20, with
2.1 GB at most (``runs/fft-plan-1.md``). Give a full-size run a machine with
at least 32 GB of free memory with 10 route threads, or run it with fewer.

The starts themselves, built by the stock flow from synthesis, took the
times below. The current starts (fft run 10, widened fft run 3, ldpc run
2) were built side by side beside a CI run and noise measures (load
averages of 10 to 30 on the 15 cores), and the earlier widened fft and
ldpc beside four other flows and a CI run, so on an idle host expect them
to be shorter.

.. list-table::
   :header-rows: 1

   * - Start
     - Standard cells
     - Flow cores
     - Flow time
     - Peak memory
     - Decks
   * - fft, run 10 (``runs/fft-start-10.md``)
     - 59,783
     - 6
     - 2 h 14 min
     - 16.0 GB, detailed route
     - 7 min 12 s
   * - Widened fft, run 3 (``runs/fft-wide-start-3.md``)
     - 65,543
     - 5
     - 2 h 50 min
     - 17.0 GB, detailed route
     - 7 min 45 s
   * - ldpc, run 2 (``runs/ldpc-start-2.md``)
     - 29,181
     - 5
     - 58 min
     - 10.2 GB, detailed route
     - 5 min 45 s
   * - fft, run 9 (``runs/fft-start-9.md``)
     - 60,121
     - 7
     - 1 h 52 min
     - 15.6 GB, detailed route
     - 5 min 28 s, 2.65 GB
   * - Widened fft, run 2 (``runs/fft-wide-start-2.md``)
     - 65,846
     - 5
     - 2 h 31 min
     - 16.5 GB, detailed route
     - about 9 min
   * - ldpc, run 1 (``runs/ldpc-start-1.md``)
     - 29,434
     - 3
     - 1 h 27 min
     - 9.1 GB, detailed route
     - 6 min 21 s, 1.6 GB

The noise measure and the ldpc's first release ran on the same loaded host
with 4 route threads (``ECOFIX_THREADS`` unset in the release):

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Peak memory
   * - fft noise measure, three passes of 20,435 to 33,128 nets
       (``runs/fft-noise-ps-3.md``)
     - 1 h 48 min
     - 15.5 GB, route job
   * - Widened fft noise measure, two passes of 16,251 and 17,101 nets
       (``runs/fft-wide-noise-ps-1.md``)
     - 1 h 13 min
     - Not recorded
   * - ldpc noise measure, two passes of 11,264 and 17,965 nets
       (``runs/ldpc-release-1.md``)
     - 44 min
     - 9.4 GB, route job
   * - ldpc ecofix, one routed round and one dropped
       (``runs/ldpc-release-1.md``)
     - 2 h 17 min, of which the round 1 route 66 min
     - 12.9 GB in the route, 7.3 GB in its check, 1.5 GB for each scene
       worker and 0.75 GB for the controller

The second releases of the fft and the ldpc ran side by side on that host,
each with its stages up to the noise measure taken from earlier runs, and
with unit test runs beside them for the first two hours (load average 17
to 25):

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Peak memory
   * - fft ecofix, two routed rounds (``runs/fft-release-2.md``)
     - 3 h 03 min: plans 66 and 7 min, routes 65 and 38 min
     - 19.8 GB in the route, 12.7 GB in its check, 2.1 GB for each scene
       worker, 1.1 GB for the controller
   * - fft release after ecofix (noise reference, decks, sign-off,
       comparison run, side by side)
     - 1 h 03 min
     - 11.7 GB, noise route
   * - ldpc ecofix, two routed rounds, the second dropped
       (``runs/ldpc-release-2.md``)
     - 2 h 28 min: plans 28 and 30 min, routes 60 and 26 min
     - 9.1 GB in the route, 7.2 GB in its check, 1.4 GB for each scene
       worker, 0.7 GB for the controller
   * - ldpc release after ecofix
     - 46 min
     - 9.4 GB, noise route

Scaled by standard cells, the ldpc's route peak stands for about 26 GB on
the fft and 29 GB on the widened fft, so those two blocks should not run
side by side on a 48 GB host, while either can run beside the ldpc.

Known limits
------------

* On the full-size fft the setup TNS bar is met by 19.2 ps in func/slow
  (``runs/fft-release-2.md``; 7.3 ps in release 1.0), and part of the cut
  is the reroute's own: the noise reference alone moved that scene's TNS by
  22 ps. The setup pass works within ``setup_minutes`` of wall clock, so on
  a busy machine it makes fewer trials and ends with less margin. All of the gain on
  the output ports comes from one useful-skew edit, so a block whose SDC
  does not load sign-off's clock arrival procedures, or whose run file has
  no ``clock_check``, gets none of it.
* A reroute with no edits can move slack by much more than the 7 ps
  default of ``noise_ps``. Rerouting 19,500 nets of the full-size fft moved
  one endpoint by 20.2 ps. Measure ``noise_ps`` and ``hold_noise_ps`` on
  your start (the release's noise-ps stage, ``scripts/noise_ps.tcl``) and
  give both in your run file, and run the noise reference before you credit
  the edits.
* A held route whose result has a checker marker falls back to the guarded
  route, which routes the same nets again and can change other nets. The
  router's checker, run afresh after each held route, decides this, since
  the router does not report a short against a held wire. On the full-size
  fft both rounds fell back, and the held attempt cost more time than the
  guarded route that followed it (2,008 against 339 s of detailed route in
  round 1), so expect a round there to take up to 50 minutes.
* A full-size run with more than two routed rounds takes more than two and a
  half hours.
* The rule for an endpoint that a round makes worse, and the give-back of
  setup area for hold when the area runs out, have no block yet that reaches
  them. On a tight area budget, expect hold misses left as ``area_limit``.
* On a small block, hold misses at an SRAM's pin edge can need more delay
  cells than the area limit allows, and are then reported as ``unimproved``
  rather than ``area_limit``.
