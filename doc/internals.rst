ecofix internals
================

ecofix is a set of Tcl files under ``lib/ecofix`` that every process sources.
``bin/ecofix`` starts the controller as ``openroad -no_init -no_splash -exit
lib/ecofix/main.tcl`` with its arguments in the environment variable
``ECOFIX_ARGS``, one argument a line. Every procedure lives in a namespace
below ``ecofix``, and the edit commands live in ``eco``.

Before it dispatches ``run`` or ``report``, ``main.tcl`` calls
``ecofix::prepare CONFIG``. It checks that the output folder is empty, loads
the controller, checks the database against the Verilog netlist, and starts
the workers, which check the SDC and SPEF of their scenes. A second call does
nothing. An error raised with ``ecofix::fail`` is bad input (exit status 2),
and any other error is a failure of the tool (exit status 3).

Processes
---------

The controller holds the layout copy of the database, with the slow corner's
Liberty loaded for local delay estimates and no SDC or SPEF. It chooses every
candidate and every place. A timing worker holds one scene: the database, its
corner's Liberty and SPEF and its mode's SDC, read in that order with
``::clock_tree_built`` set, as sign-off and the judge read them. The SPEF must
come before the SDC, because an SDC can time the clock tree while it is read
(the fft's port budgets take the register nearest the mean clock arrival).
Every process removes filler and decap cells (LEF class CORE SPACER) as it
loads.

A worker records each port delay that its SDC sets against the register
that ``at_mean_arrival`` chose. After an edit or an undo that touches a clock
net, it asks ``at_mean_arrival`` again and sets those delays once more when
the choice has changed, so that its figures stay those of a fresh read.

When useful skew is on, the controller starts one clock checker for each
mode, the first time it tries a clock edit. A checker is a worker loaded with
the ``clock_check`` Liberty files and the slow corner's SPEF, and it only
judges clock trials at the typical corner. It receives every kept edit before
the next clock trial, follows the workers when they load another database,
and stops with them. Its log is ``log/clock_MODE.log``.

Extraction runs in a short process of its own that reads the routed database
from its file and writes one SPEF for each corner. The controller then reloads
that database file. It never writes a database from a session that ran
``extract_parasitics``.

Every process prints ``ecofix: peak memory N kB`` as it ends. ``main.tcl``
prints it before it exits, for the controller, the workers, the clock
checkers and the replay's steps, and the job scripts that
``ecofix::route::child`` and ``ecofix::run::child`` write print it on their
last line. A job that stops on an error never reaches that line.

Files and owners of the interfaces
----------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``main.tcl``
     - Command line and dispatch of ``run``, ``report`` and ``replay``
   * - ``runfile.tcl``
     - ``ecofix::runfile::read PATH`` returns the configuration dict. Each
       option's check is ``{TYPE MINIMUM MAXIMUM}``, an empty bound being
       open
   * - ``validate.tcl``
     - Checks of bad input before any edit
   * - ``load.tcl``
     - Loading of the controller and of a scene
   * - ``proc.tcl``
     - Workers and the socket protocol, on the controller's side
   * - ``worker.tcl``
     - The worker's main loop, trials and figures
   * - ``edits.tcl``
     - The ``eco::`` commands
   * - ``parasitics.tcl``
     - Saved parasitics of touched nets, estimates of new wire, and the pi
       models and Elmore delays that a worker sets for edited nets
   * - ``changelist.tcl``, ``digest.tcl``
     - The change list, its replay and the digests
   * - ``query.tcl``
     - Worker-side timing queries for planning
   * - ``place.tcl``, ``area.tcl``
     - Free sites, nudges and the area budget
   * - ``electrical.tcl``, ``setup.tcl``, ``hold.tcl``
     - The three repair passes
   * - ``repeater.tcl``, ``skew.tcl``
     - The setup pass's repeaters and useful skew, with the clock checkers
       that time clock edits at the typical corner
   * - ``run.tcl``, ``report.tcl``
     - Rounds, their judgement and the report
   * - ``route.tcl``, ``extract.tcl``
     - ECO route, route check and extraction

Configuration dict
------------------

``ecofix::runfile::read`` returns a dict with these keys. Paths are absolute.

::

   design  {db PATH verilog PATH top NAME}
   corners {slow {role slow liberty {PATHS} spef PATH} fast {...}}
   modes   {func {sdc {PATHS}} half {...}}
   scenes  {func/slow func/fast half/slow half/fast}
   cells   {allow {PATTERNS} dont_use {PATTERNS} buffers {CELLS} delays {CELLS}}
   route   {min_layer M2 max_layer M7 clock_min_layer M4 rcx_rules PATH layer_rc PATH fill {CELLS}}
   clock_check {liberty {PATHS} slew_ps 60}, or {} without the command
   options {area_pct 3 setup_margin_ps 10 ... hold_all_wires 1}
   output  PATH
   runfile PATH
   no_route 0|1

A scene's name is ``MODE/CORNER``.

Controller procedures
---------------------

.. list-table::
   :header-rows: 1

   * - Procedure
     - Does
   * - ``ecofix::proc::start CONFIG``
     - Starts and loads one worker for each scene, and waits for all
   * - ``ecofix::proc::broadcast SCRIPT``
     - Sends SCRIPT to every worker, then returns a dict scene to result. An
       error reply raises an error that names the scene
   * - ``ecofix::proc::ask SCENE SCRIPT``
     - The same for one worker
   * - ``ecofix::proc::stop``
     - Tells every worker to exit and waits for it
   * - ``ecofix::edits::apply CMD``
     - Applies an ``eco::`` command in the controller and in every worker, and
       appends it to the change list. On a failure anywhere it is undone
       everywhere and an error is raised
   * - ``ecofix::edits::trial CMDS SCRIPT``
     - Opens a trial in every process, applies CMDS, evaluates SCRIPT in every
       worker and returns the dict of its results. The trial stays open
   * - ``ecofix::edits::keep`` / ``ecofix::edits::undo``
     - Closes the open trial: keeps its commands in the change list, or
       restores every process and drops them
   * - ``ecofix::proc::check_digests``
     - Compares every worker's netlist digest with the controller's, and the
       parasitics digests of workers that share a corner. Returns the
       controller's digest or raises an error
   * - ``ecofix::changelist::start CONFIG`` / ``ecofix::changelist::finish``
     - Opens ``changes.tcl`` with ``eco::begin`` and the controller's digest,
       and closes it with ``eco::end``. ``finish`` returns the end digest
   * - ``ecofix::changelist::round N``
     - Starts round N in the change list
   * - ``ecofix::changelist::routed N NETS ?RESULT?``
     - Records the nets whose wires round N destroyed, with the marker count,
       the kept hold and the released nets of the route's RESULT dict
   * - ``ecofix::route::eco_route CONFIG DB_IN NETS DB_OUT LOG ?INSTS? ?HOLD? ?RELEASED?``
     - Destroys the wires of NETS in DB_IN, routes incrementally in a process
       of its own, restores fill and supply connections, and writes DB_OUT.
       HOLD is ``all``, ``guarded`` or ``auto`` (the default), which takes
       the run file's ``hold_all_wires`` and, with 1, falls back from the
       held route to the guarded one as the specification says. RELEASED,
       which needs HOLD ``all``, is rerouted in the same single held
       attempt, as a replay and the noise run route a round whose release
       attempt was kept. Returns a
       dict: ``status`` (``routed``, ``blocked``, ``access`` or ``failed``),
       ``checked`` (markers of the router's checker that name a net of NETS,
       when HOLD is ``auto`` and ``hold_all_wires`` is 1),
       ``unrouted``, ``markers`` (the router's own, each a dict of ``rule``,
       ``layer``, ``bbox`` in DBU and ``nets``), ``retried``, ``blocked``
       (clock or dont-touch nets whose pins had no access point, with the
       pin), ``changed`` (nets not listed whose wires changed), ``hold``
       (the route kept), ``held_attempt`` (the held route's ``status``,
       ``unrouted``, ``markers`` and ``seconds`` after a fall-back, else
       empty), ``times`` (seconds to hold, to route in detail and to
       release, in the kept route's process) and ``seconds`` (both routes
       after a fall-back). When the status is not ``routed``, DB_OUT is a
       copy of DB_IN and every net of NETS is listed as unrouted
   * - ``ecofix::route::check CONFIG DB SPEF_DIR NOISE_MARKERS ?NETS? ?NOISE?``
     - The route check. NOISE_MARKERS is the start's count, and NOISE a
       command that gives the noise run's count, called only when the markers
       exceed it. Returns a dict: ``ok``, ``problems``, ``unrouted``,
       ``missing`` (nets absent from a corner's SPEF), ``markers`` (from the
       router's checker run afresh on DB, each with ``crossing``, the nets of
       NETS whose guides or cells meet its box), ``noise_markers`` and
       ``start_markers``
   * - ``ecofix::route::audit CONFIG DB LOG``
     - The router's checker run afresh on DB at sign-off's three tile sizes
       (17, 21.3 and 13.1 um). A marker counts only when every size finds it,
       because the checker also reports false markers at its tile edges. The
       key ``tiles`` gives the count at each size
   * - ``ecofix::route::noise_reference CONFIG START NETS FOLDER HOLD``
     - Routes NETS on START with no edit and with HOLD (``all`` or
       ``guarded``, no fall-back), once for each set of nets and hold, and
       returns the marker count
   * - ``ecofix::route::noise ARGS``
     - ``ecofix noise -db START -changes LIST -out DB ?-run RUNFILE?``. Routes
       each round's ``eco::route`` nets on START with no edit, with the
       round's ``-hold`` and its ``-released`` nets, and writes the marker
       count beside DB in ``NAME.markers``
   * - ``ecofix::route::hold_all_wires BLOCK ROUTED``,
       ``ecofix::route::release_all_wires HELD``
     - In the route process: hold every signal net with a wire that is not
       in ROUTED as special wires, and give the held nets their own wires
       back (see The held route below)
   * - ``ecofix::extract::spef CONFIG DB SPEF_DIR``
     - Extracts in a process of its own and writes ``CORNER.spef`` for each
       corner. Returns a dict of corner to path
   * - ``ecofix::place::find_site MASTER X Y ?-inst I? ?-pins PINS?``
     - A legal location (lower-left corner, DBU) and orientation for MASTER
       nearest to X Y within the search radius, with the nudges it needs, as
       ``status ok loc {X Y} orient O distance_um D moves {{inst I from {X Y}
       to {X Y}} ...}``, or ``status no_room`` with ``radius_um window_um
       needed_sites free_sites largest_gap_sites blocking examples``. With
       ``-inst`` the instance I is being resized and its own sites are free.
       With ``-pins`` the channel of a macro whose pin is listed is open
   * - ``ecofix::place::move_commands FOUND REASON OBJECT``
     - The ``eco::move`` commands of a place's nudges, each with REASON
       turned into a ``room`` reason for OBJECT. They go before the edit in
       the same trial
   * - ``ecofix::area::master_area MASTER``, ``ecofix::area::used``
     - A master's area and the area added so far, in um2
   * - ``ecofix::area::available PASS``, ``ecofix::area::fits PASS AREA``
     - The area that PASS (``electrical``, ``setup`` or ``hold``) may still
       add, and whether AREA fits in it. Setup's share leaves out the
       reserve for electrical and hold fixes
   * - ``ecofix::area::give_back NEED REASON``
     - Shrinks setup's own upsizes back, least gain first, until NEED um2 is
       free, each as a trial. Returns the area freed
   * - ``ecofix::electrical::pass CONFIG STATE``
     - The electrical pass, with the same state as the other passes
   * - ``ecofix::edits::rule_of NET``
     - The name of the rule that the database net NET carries, a deferred
       assignment included, or empty for the default rule
   * - ``ecofix::edits::widened_nets``
     - The nets that carry the widening rule ``ecofix_wide``
   * - ``ecofix::edits::journal_begin``, ``journal_end``, ``journal_undo``
     - Called by the round loop beside ``beginEco``, ``endEco`` and
       ``undoEco``. While the journal is open, rule assignments and the
       creation of the widening rule are kept aside, and ``journal_end``
       writes them into the database
   * - ``ecofix::proc::peaks_begin``, ``peaks_next ROUND``, ``peaks_end``
     - The ledger of peak memory. ``peaks_next`` asks the controller, the
       workers and the clock checkers for their peaks, logs the round's line
       and counts later peaks under ROUND. ``peaks_end`` does the same for
       the last round and returns a dict of round to kind to kB
   * - ``ecofix::proc::job_peak KIND LOG``
     - Counts the peak that a job printed as it ended, read from the last
       4 KB of LOG. ``ecofix::route::child``, ``ecofix::run::child`` and the
       replay's steps call it, and ``ecofix::proc::stop`` asks the workers
       and clock checkers (``ecofix::worker::memory``) before they exit
   * - ``ecofix::run::main CONFIG``
     - The rounds and the outputs of ``ecofix run``. Returns the exit status
   * - ``ecofix::report::start CONFIG``
     - Prints each scene's figures and violations at the start

``place.tcl``, ``area.tcl`` and ``run.tcl`` follow the controller's ``eco::``
commands and ``ecofix::edits::trial``, ``keep``, ``undo`` and ``apply`` with
execution traces, so that the site index, the area ledger and the round's
edit list stay current whatever pass makes an edit. The round loop keeps the
controller's database in an ``odb`` ECO journal for each round, and undoes it
when the round is dropped. ``eco::widen`` never sets a net's rule in the
controller while that journal is open, because OpenROAD 26Q2 cannot undo a
rule assignment from the journal and ends the process (ODB-0445). The
assignment is kept in ``ecofix::edits`` until the journal closes, and the
digest and the edit checks read it from there. Workers, replays and the
process that applies a round's edits hold no journal and set the rule
directly. Each round's edits are applied to the previous
round's routed database in a short process of their own. The route process
then runs ``pin_access`` once, reports the edited cells' pins that have no
access point (the round is then planned again without those edits), and
hands the access points to the detailed router with ``-no_pin_access``.
Replay and the noise run route through the same process.

The held route
--------------

``route_with`` runs ``access_job`` first, in a process of its own: it removes
the fill, finds the access points, checks the edited cells' pins and writes
``NAME_access.odb``, which ``route_job`` then reads. The detailed router
keeps the design of its first command for the whole process, so with
``pin_access`` in the route's own process it read every held net as an
ordinary routed net (2 special and 13,262 ordinary nets on the reduced fft,
against 12,960 and 304 now), laid the held nets' guides and covered the
whole die in its first two passes. ``hold_all_wires`` also saves and clears
each held net's guides, and ``release_all_wires`` creates them again, last
first, since a new guide goes to the head of the list.

``route_job`` takes the hold from the key ``hold`` of its settings. With
``all``, and after the global route, ``hold_all_wires`` gives every signal
net that has a wire and is not rerouted one special wire (``dbSWire``, type
FIXED) and a box (``dbSBox``) for each shape, sets the net special and
detaches its wire. Detaching keeps the wire object with its opcodes and
data, so ``release_all_wires`` only destroys the special wires, clears the
flag and attaches the same wire again. ``wire_prints`` before and after the
route then compare equal for every held net, and ``route_job`` stops with an
error when one does not. The guarded route holds the clock and dont-touch
nets alone in the same way (``hold_all_wires`` with its guarded-only flag).
An earlier guarded route rewrote those wires with FIXED paths, which the
detailed router ignores: rerouting every other signal net of ``basic``
changed 8 of them, and putting the old wires back made 2 shorts. With
special wires no held wire changed, but the same 2 shorts remained
(``_065_`` against ``clknet_1_0__leaf_clk_mux`` on M2, ``_103_`` against
``clknet_1_0__leaf_clk_core_regs`` on M3) in both holds, because the router
had read the held nets as ordinary nets before they were held.
``scripts/guarded_short.tcl`` reroutes those 154 nets through
``route_with`` with each hold and audits the result. With the library of
commit c1e4eac it finds the 2 shorts and exits 1, and with access points
found in their own process both holds are clean (the router reads 37
special and 155 ordinary nets) in half the route time. The fall-back and
the route check still count the checker's markers and not the router's,
which does not report a short against a special wire.

The shapes come from ``dbWirePathItr``, which gives each segment with its
extensions and each via with its origin (``getViaXY``), and from a
``dbWireDecoder`` pass for the patches (RECT), which the iterator skips. A
patch is an offset box from the last point of its path, on the path's layer
or, after a via, on the via's other layer. ``getRect`` of the decoder takes
output references that Tcl can't pass, so the four offsets are read with
``getData`` at the patch's junction id. A via becomes a via box, so the
router sees its cut and both enclosures.

The detailed router reads a box of shape type NONE as a path whose ends
reach half its width past the box, and every other type with truncated
ends, so the boxes are COREWIRE. It reads a box as a path along the box's
direction, with the side across it as the path's width. A patch can have an
odd side (the basic case has 9 by 18 and 18 by 5 DBU patches, at 1000 DBU
per um), and an odd width puts the path's centre line between grid points,
so ``special_box`` lays the box along the direction whose width is even,
and a box with two odd sides as two overlapping boxes one unit narrower.

Every net with a wire is held, not only those near the rerouted nets. On
the reduced fft's start, with the 23 nets of one round, holding only the
nets whose guides came within 10 um of a rerouted net's guides left 8 other
nets changed (six of them clock nets), and within 2 um 14, while the hold
of all 13,033 nets took 4 s of a 325 s route and its detailed route was no
slower. Holding comes after the global route, so that the global router
sees the same database for either hold.

The detailed router does not report a short that it lays against a special
wire. On the basic case, with another net's M2 wire laid over the pins of a
new buffer, the held route ended with no marker of its own, while the
router's checker, run afresh on the database written with the special wires
still in place, found 8 markers, shorts of rerouted nets with held wires
among them. The router's own markers therefore decide nothing.
``checked_audit`` runs ``audit`` on each attempt's database, and
``counted`` keeps the markers that name a net of the round, a net retried
after DRT-1231 or a released net. Those counts and the unrouted nets decide
the release, the fall-back and the comparisons. ``audit_job`` also lists
under ``guarded`` the clock and dont-touch nets that each marker names,
which is how ``held_then_guarded`` finds a marker against a wire that may
never move. The route check then audits the kept database again, which
costs one more checker run a round (22 s on the reduced fft).

``eco_route`` with auto hold hands the attempts to ``held_then_guarded``.
Each attempt writes its own database beside DB_OUT: ``NAME_held.odb``,
``NAME_release.odb`` (log ``LOG_release.log``) and ``NAME_guarded.odb``
(log ``LOG_guarded.log``). The kept one is renamed to DB_OUT and the others
are deleted. ``access_job`` runs once, into ``NAME_access.odb``, which
``route_with`` reuses for the later attempts and ``eco_route`` deletes at
the end, because the access points depend only on the input database and
the round's nets (122 s on the reduced fft with three threads). A
failure of a held attempt's process is caught and logged. A failure of the
guarded route's process is an error of the route. The result carries
``kept`` (the attempt's name), ``routes`` (one record for each attempt, as
the route report prints them), ``released``, and for a held attempt
``iterations``, ``ended`` and ``counts`` (the router's markers after each
iteration). ``route_report`` writes ``LOG_report.txt``.

The held attempts route in detail through ``stepped_route``, which stops
on the rule of the specification. On the fall-back input of the unit tests
(``basic`` with M2 stripes over two new cells' pins, round 1's 25 nets),
the stock held route ran all 65 iterations in 320 s of detailed route and
the stepped one 19 iterations in 45 s, both ending with the same 7 router
markers and 7 markers of the checker.

``detailed_route`` offers no callback between iterations. Its options bound
the schedule (``-droute_end_iter``, at most 64) and write a marker report
every few iterations (``-drc_report_iter_step``), and the log gives the
count after each iteration (DRT-0199), but none of them can end a route on
what the counts do. OpenROAD 26Q2 has a hidden flag ``-single_step_dr``
(left out of the help text, meant for work on the router itself) that
prepares the route and runs no iteration. ``drt::step_dr`` then runs one
iteration from the nine fields of ``FlexDR::SearchRepairArgs``,
``drt::detailed_route_num_drvs`` gives the marker count, and
``drt::step_end`` writes the routes and the marker report as the end of a
normal run does. ``schedule`` is a copy of ``strategy()`` in OpenROAD's
``FlexDR.cpp``, with the route-shape cost of 8 and the marker cost of 32,
and must be copied again when the router's schedule changes. ``FlexDR::main``
does two things that the step commands leave to the caller. It runs the
first three passes incrementally when a routed net keeps a wire, which in
the held route never happens, since every such net is special. It also
adds to the clip size of the later passes when its private flag
``increaseClipsize_`` is set, which Tcl can't read, so the stepped route
keeps the listed clip sizes. The stepped route gave the
stock route's count at every iteration that both ran on three inputs: the
held route of the reduced fft's round 1 (46, then 0), the fall-back input
above (iterations 0 to 18) and a full reroute of ``basic`` on M2 and M3
alone (iterations 0 to 28, ending clean). A stock run that followed a
``pin_access`` command in the same process with ``-no_pin_access`` laid
less than half that reroute's wire, so the comparison let the stock router
find its own access points.

``release_job`` picks the released nets in a process of its own, from the
round's input database, in which the held wires are those of the attempt.
It bins the pin access boxes by layer in 2 um squares, so that each wire
shape is compared only with the boxes of its own squares, and reads the
wires with ``wire_shapes``, each via as the boxes of its via definition
moved to its origin. Its log is ``LOG_pick.log``.

Worker requests
---------------

Scripts sent to a worker are evaluated at global level. Besides the ``eco::``
commands and the requests in the specification, a worker serves:

.. list-table::
   :header-rows: 1

   * - Request
     - Reply
   * - ``ecofix::worker::figures``
     - ``setup_wns setup_tns setup_count hold_wns hold_tns hold_count slew_count cap_count fanout_count``, in ps
   * - ``ecofix::query::setup_endpoints N ?THRESHOLD?``
     - The N worst setup endpoints below THRESHOLD (0 by default) as
       ``{PIN SLACK}`` pairs
   * - ``ecofix::query::hold_endpoints N MARGIN``
     - The hold endpoints below MARGIN as ``{PIN SLACK}`` pairs
   * - ``ecofix::query::path PIN setup|hold``
     - The worst path to PIN as a list of dicts, one for each pin: ``pin
       arrival slew edge instance master port driver net``, and for a
       driver pin also ``load`` (fF) and ``fanout``
   * - ``ecofix::query::electrical``
     - Pins that break a slew or capacitance limit, as dicts ``kind pin net
       limit value slack``. Fanout is left out, because the fanout check of
       OpenROAD 26Q2 ends the process with a segmentation fault
   * - ``ecofix::query::pin_slacks PINS``
     - ``{PIN SETUP HOLD}``, the worst slack of each check through each pin
   * - ``ecofix::query::loads PIN``
     - The loads of the net that PIN drives, as dicts ``pin cap setup hold``
   * - ``ecofix::query::arcs INST OUTPUT``
     - Each input of INST with the delay of its arc to OUTPUT, its arrival
       and its setup slack, for pin swaps
   * - ``ecofix::query::fanin PINS LEVELS MARGIN``
     - Load pins in the fan-in of PINS, up to LEVELS cells back, whose hold
       slack is below MARGIN, as ``{PIN HOLD SETUP COUNT}``. COUNT is the
       number of the given endpoints that the pin feeds
   * - ``ecofix::query::baseline MARGIN``
     - Records the hold endpoints below MARGIN and every slew and
       capacitance violator for ``judge``. It is sent again after every kept
       edit
   * - ``ecofix::query::judge NETS PINS``
     - ``setup_wns setup_tns hold_wns hold_tns``, the hold endpoints that
       fell below the recorded margin or lost slack below it
       (``hold_worse``), the new slew or capacitance violators on the
       database nets NETS (``electrical_new``) and ``pin_slacks`` of PINS
       (``slacks``)
   * - ``ecofix::worker::load``
     - Loads the scene and returns the problems found in its inputs
   * - ``ecofix::worker::protected``
     - The scene's clock nets and its dont-touch instances and nets
   * - ``ecofix::worker::protect CLOCKS INSTS NETS``
     - Marks the union of every scene's clock and dont-touch objects, which
       ``ecofix::proc::start`` sends to every process
   * - ``ecofix::worker::endpoint_slacks``
     - Every endpoint with its setup and hold slack as the timer prints them
   * - ``ecofix::parasitics::widen_effect NET LOAD BOTTOM TOP``
     - What widening NET over the layers BOTTOM to TOP would give: the Elmore
       delay to the pin or port LOAD (``before_ps``, ``after_ps``) and the
       net's total capacitance (``before_ff``, ``after_ff``), from its
       present text and the widened one, for the worse edge of the max
       models. Empty when the net has no text or no single driver

Pass state
----------

``ecofix::setup::pass CONFIG STATE`` and ``ecofix::hold::pass CONFIG STATE``
return STATE with these keys read or changed. The round loop sets the others.

.. list-table::
   :header-rows: 1

   * - Key
     - Use
   * - ``start``
     - Read. Each scene's figures at the block's start, which give the
       slow scenes' TNS targets and WNS goals
   * - ``round``, ``serial``
     - Read, and ``serial`` advanced. New cells and nets are named
       ``ecofix_rROUND_KIND_SERIAL`` and ``ecofix_rROUND_net_SERIAL``
   * - ``barred``
     - Read. Instances that no edit may change again
   * - ``estimate_error``
     - Read. The key ``slack_ps`` is the 90th percentile of the slack lost
       against the prediction (predicted less measured, setup or hold) on the
       endpoints in the fanout of rerouted nets, in the worst scene, and never
       below 0. ``endpoints`` is the largest count of such endpoints in a
       scene, and ``slack_scenes`` holds each scene's figures. It is taken
       as 0 before the first route or when the key is absent. The round loop
       also writes ``slew_ps`` and ``cap_share`` (the 90th percentile of the
       slew error and of the capacitance error as a share of the limit, on
       edited nets), which widen the electrical pass's near-miss band
   * - ``work``
     - Read. ``setup``, ``hold`` and ``electrical`` lists of the endpoints
       and nets that the last route made worse, which go first
   * - ``misses``
     - Appended. The round loop empties it at the start of a round
   * - ``setup_prediction``
     - Written by the setup pass: each slow scene's TNS before and after as
       predicted, the share of the start's TNS removed, the area added, the
       area that setup had, and the trials and their time

Replay
------

``ecofix replay`` holds no database itself, because an openroad session reads
one database only. A short process checks the start against ``eco::begin``
before anything is written. Each round's edits then run in a process of their
own on the previous round's routed database, and ``ecofix::route::eco_route``
routes the result with the round's ``-hold`` (``guarded`` when the line has
none) and its ``-released`` nets in one held attempt. A last process gives
the digest that is compared with ``eco::end``. The files of each round go to
a folder beside the output database, named after it with ``_replay`` added.
