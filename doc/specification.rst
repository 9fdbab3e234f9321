ecofix specification
====================

ecofix is a post-route timing ECO tool for routed, extracted ASAP7 blocks. It
reads a routed database with its Verilog, Liberty for each corner, one SDC for
each mode and one SPEF for each corner. It clears slew, capacitance, fanout and
hold violations, and cuts setup total negative slack (TNS) at the slow corner,
with edits that are legal in placement and in logic. It writes the edited
database, a change list that replays on a fresh copy of the start database, and
a report that gives a cause for every violation it leaves.

A scene is one mode at one corner. The first release times four scenes: the
modes ``func`` and ``half`` at the slow and the fast corner.

Units
-----

Times are in ps, capacitance in fF, lengths in um and area in um2 in the run
file, the report and every reason. Locations and sizes in the change list are
in database units (DBU), so that a replay places every cell exactly.

Run file
--------

The run file is a Tcl script that is evaluated in a safe interpreter. Only the
commands below exist there. A path is taken relative to the run file's folder.

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``design -db FILE -verilog FILE -top NAME``
     - The routed start database, its netlist and the top module
   * - ``corner NAME -role slow|fast -liberty FILES -spef FILE``
     - A corner, its Liberty files (macros included) and its SPEF
   * - ``mode NAME -sdc FILES``
     - A mode and its SDC files, read in order
   * - ``cells -allow PATTERNS -dont_use PATTERNS -buffers CELLS -delays CELLS``
     - Masters that edits may use, masters they never use, the buffers for
       load splitting and the delay cells for hold
   * - ``route -min_layer L -max_layer L -clock_min_layer L -rcx_rules FILE -layer_rc FILE -fill CELLS``
     - Settings of the ECO route and of extraction
   * - ``clock_check -liberty FILES -slew_ps PS``
     - The typical corner's Liberty files, which only the clock check of
       useful skew times, and sign-off's limit on clock-pin slew there
       (60 ps on ASAP7). Optional, and given at most once
   * - ``option NAME VALUE``
     - One of the options below
   * - ``output DIR``
     - The output folder, which must be empty or absent

Options and defaults:

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``area_pct``
     - 3
     - Cell area that edits may add, as a share of the start's standard-cell
       area (macros, fill, taps and decaps excluded)
   * - ``setup_margin_ps``
     - 10
     - Setup slack that every slow scene keeps on a path where hold delay is added
   * - ``hold_margin_ps``
     - 0
     - Hold slack that counts as met
   * - ``noise_ps``
     - 7
     - Setup slack that a reroute with no edits can move. Worst endpoints are
       driven past it, the setup pass's TNS targets are raised by it, and it
       is the electrical pass's slew band
   * - ``hold_noise_ps``
     - 7
     - Hold slack that a reroute with no edits can move. Near hold misses at
       the fast corner are driven past it
   * - ``search_radius_um``
     - 10
     - Radius in which a new or wider cell looks for free sites
   * - ``nudge_window_um``
     - 5
     - Half width of the window in which neighbours may be nudged
   * - ``rounds``
     - 3
     - Most routed rounds in a run
   * - ``candidates``
     - 4
     - Setup candidates for each endpoint that the workers judge
   * - ``setup_sweeps``
     - 8
     - Sweeps of the setup pass over the violating endpoints in a round.
       Each sweep keeps at most one edit an endpoint
   * - ``setup_minutes``
     - 60
     - Wall-clock minutes that the setup passes of a run may take together
       (see Targets and keep rules). 0 plans no setup
   * - ``route_retries``
     - 2
     - Routes that a round may try after a failed route check
   * - ``widen_nets``
     - 50
     - Most nets that a run may give the widening rule, over all its rounds.
       0 turns the lever off
   * - ``widen_wire_ps``
     - 3
     - Wire delay in ps from which a net on a failing path is a widening
       candidate
   * - ``group_wire_ps``
     - -1
     - Wire delay in ps from which a net on a failing path with four loads
       or more is split by location. A negative value, the default, turns
       the lever off
   * - ``repeater_wire_ps``
     - 20
     - Wire delay in ps from which a single-load net on a failing path is
       given a repeater (see Repeaters). A negative value turns the lever
       off
   * - ``skew_levels``
     - 2
     - Clock buffer and inverter levels above a register that useful skew
       may swap (see Useful skew). 0 turns the lever off
   * - ``hold_all_wires``
     - 1
     - 0 or 1. With 1, each round's ECO route holds the wire of every net
       that it does not reroute. When that leaves a router marker or an
       unrouted net, it routes again with the held signal wires at the
       edited cells' pin access released, and falls back to the guarded
       route when that still fails. With 0, every round is routed guarded
       (see Held wires)

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``ecofix run RUNFILE``
     - A whole run: load, rounds and outputs
   * - ``ecofix run RUNFILE -no_route``
     - Plans and checks one round and writes the change list, routing nothing
   * - ``ecofix report RUNFILE``
     - Loads, validates and reports the start's violations in every scene
   * - ``ecofix replay -db START -changes LIST -out DB``
     - Applies a change list to a fresh copy of START and routes it round by round
   * - ``ecofix noise -db START -changes LIST -out DB [-run RUNFILE]``
     - The noise reference: routes on a copy of START, with no netlist change,
       the nets that each round of LIST rerouted and that START holds, with
       the hold that the round's ``eco::route`` records, and writes DB and the
       router checker's marker count beside it. The route settings come from
       RUNFILE, else from START. A change list with no edit, from a run that
       kept none, gives START itself; one with edits and no ``eco::route``
       line is refused

The exit status is 0 on success, 1 when a run ends with a miss, 2 on bad
input, and 3 when the tool itself fails. Bad input stops the run before any edit, with a message that begins
with ``ecofix: error:``, and the input files are never written.

Two environment variables change how a run uses the machine, not what it
does: ``ECOFIX_THREADS`` sets the threads of the route, extraction and
checker processes (default 4), and ``ECOFIX_CHECK_UNDO=1`` makes every worker
compare each endpoint's slack after an undo with its slack before the trial
and log the first that moved, which costs a full slack scan a trial.

Output folder
-------------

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
     - The log of the controller, of every worker and of every route

Edit commands
-------------

Every edit is one Tcl command in the namespace ``eco``. The same command is
applied by the controller, by every timing worker and by a replay. Each command
first checks the state that it expects (the instance's master, the pins on a
net, free sites) and stops with an error, changing nothing, when the state
differs. Each carries ``-reason``.

.. list-table::
   :header-rows: 1

   * - Command
     - Edit
   * - ``eco::swap_vt -inst I -from M -to M``
     - A master of the same footprint and another threshold voltage
   * - ``eco::resize -inst I -from M -to M -loc {X Y} -orient O``
     - Another size. ``-loc`` is the new origin, which may equal the old one
   * - ``eco::insert_buffer -net N -master M -inst NEW -new_net NEWNET -loads PINS -loc {X Y} -orient O``
     - A buffer on net N that drives NEWNET, which takes the listed loads
   * - ``eco::insert_delay`` (arguments as ``insert_buffer``)
     - A delay cell for hold
   * - ``eco::clone -inst I -master M -new_inst NEW -new_net NEWNET -loads PINS -loc {X Y} -orient O``
     - A copy of the driver I with the same inputs, driving the listed loads
   * - ``eco::swap_pins -inst I -pins {A B}``
     - The nets on two commutative input pins exchanged
   * - ``eco::move -inst I -from {X Y} -to {X Y}``
     - A nudge of a neighbour to make room
   * - ``eco::widen -net N -rule ecofix_wide -layers {BOTTOM TOP}``
     - The widening rule given to signal net N, whose wires the ECO route
       then rebuilds under it

``PINS`` is a list of ``INSTANCE/PIN`` names. Coordinates are in DBU, and a
location is the lower-left corner of the placed cell, as in DEF. A cell that
``eco::move`` takes to another row gets that row's orientation.

``eco::widen`` refuses a net that is absent, is not of type SIGNAL, has fewer
than two pins, is a clock or dont-touch net, or already has a non-default
rule. The rule ``ecofix_wide`` is created in the database when it is first
needed. On the routing layers from ``BOTTOM`` to ``TOP`` (the run file's
``-min_layer`` and ``-max_layer``) it has twice the layer's minimum spacing,
and twice its minimum width where the layer has no width table in the
technology LEF. Every other routing layer keeps its minimums. A rule of that
name with other values is refused. On ASAP7 every layer from M2 to M7 has a
width table that leaves out twice the minimum width, and the kit's DRC deck
flags such wires on M4 to M7 (rules M4.W.3 to M7.W.3), so the rule keeps the
minimum width there and only doubles the spacing. The kit's extraction rules
hold one table per layer at its minimum width and give a wire of any width
the same resistance per um, so a doubled width would not lower the extracted
resistance either.

Reasons
~~~~~~~

A reason is a Tcl dict with these keys:

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``violation``
     - ``slew``, ``cap``, ``fanout``, ``setup``, ``hold`` or ``room`` (a nudge)
   * - ``scene``
     - The scene where it was seen, such as ``func/slow``
   * - ``object``
     - The endpoint pin or the net
   * - ``before``
     - The slack, slew or capacitance before the edit
   * - ``limit``
     - The limit that applies, where there is one
   * - ``gain``
     - The predicted gain (ps for slack, the slack of the limit for slew and
       capacitance)

Parasitics of edited nets
-------------------------

Until the ECO route, an edited net keeps the extracted RC of its unchanged
wires. A pin that leaves a net turns its SPEF node into an internal node at
the pin's old place, and wire that then leads to no pin is removed. A pin that
joins a net is wired to the nearest present or removed pin node of the net, by
rectilinear distance, because a SPEF need not carry coordinates. Each new
segment is one resistor with its capacitance split between its ends, at least
one site long (0.054 um). A new net is estimated whole, as a rectilinear
minimum spanning tree over its pins from the driver.

The resistance and capacitance per um are calibrated for each corner against
its start SPEF. Over every signal net with 2 to 50 pins, the summed extracted
resistance and the summed ground and coupling capacitance are each divided by
the summed spanning-tree length, so the estimate reproduces the start's total
RC on the start's own nets.

A worker gives the timer each edited net as a pi model and an Elmore delay
for each load, set on the net's driver, so that the timer recomputes only the
delays downstream of that driver. The model is reduced from the net's SPEF
text as the timer reduces a parasitic network: the moments of the driving-point
admittance, with coupling capacitance taken to ground, each pin's capacitance
at its node, and loops cut where a depth-first walk from the driver meets a
visited node. The timer reduces a rising edge with each pin's rising
capacitance, which its interface does not give, so the pin capacitance for
each edge and delay is read from the scene's Liberty files (rise and fall
capacitance ranges). On every net of the basic and SRAM cases the reduction
of the start text matches the timer's own pi model and Elmore delays within
0.002%. A net that is put back to its start text gets back
the timer's own model, kept from before its first edit, so an undo restores
every slack exactly. A net whose text has no node for its driver, or which has
no single driver, is read as a SPEF fragment instead, which makes the timer
recompute every delay; a fragment that the timer reads with a warning is an
error.

A widened net keeps its text with every coupling capacitance scaled by the
ratio of the coupling per um at twice the minimum spacing to that at the
minimum spacing, and its resistance and ground capacitance unchanged. The
ratio is read from the extraction rules' table of each widened layer over
the substrate (``Metal N OVER 0``), interpolated between distances, and the
largest ratio over the widened layers is used, because the text does not say
on which layer a coupling lies. On ASAP7 the ratios are 0.594 (M2), 0.598
(M3), 0.589 (M4), 0.591 (M5), 0.545 (M6) and 0.549 (M7), so a widening over
M2 to M7 scales coupling by 0.598. Resistance is kept because the extractor gives a wider wire the
same resistance per um. Ground capacitance is kept although the extractor
also lowers it somewhat, so the estimate gives less gain than the route
does. Undoing a widening puts back the net's saved text and its default
rule.

An electrical fix is kept only when the limit is met with the net's own RC.
After each route, the error of the estimate on edited nets, widened nets
included, is measured against the new extraction and printed in the report. The slew and capacitance errors
are the 90th percentiles on edited nets. The slack error is the 90th
percentile of the slack lost against the prediction on the endpoints behind
rerouted nets, in the worst scene, and is what "the measured slack error"
means below.

Placement
---------

A new or wider cell takes the free site nearest to its target by rectilinear
distance within ``search_radius_um``. Placement blockages, macro halos and a
5 um channel beside each macro's pin edge count as occupied. The channel spans
the pins plus 1 um, and only a cell that serves that macro's pins may use it.
Where no free site fits, unlocked neighbours in one row inside
``nudge_window_um`` are pushed aside. Registers, clock-tree cells, dont-touch
instances and every cell with a pin on a clock or dont-touch net never move.
Each nudged cell is an ``eco::move`` with the reason ``room`` and counts as
edited. When nothing fits, the violation is left with cause ``no_room`` and
the radius searched, the free sites found, the largest gap and the blocking
objects.

Area
----

The area limit is ``area_pct`` of the start's standard-cell area, without
macros, fill, taps and decaps. Before each round a reserve is held back for
electrical and hold fixes. It is the most violating nets in any scene times the
mean area of an electrical fix, plus the most hold violations times the mean
area of a hold fix, capped at the area left. A mean needs three kept fixes,
and until then the smallest allowed buffer or delay cell stands in. Setup
spends only the limit less the area used and the unspent reserve. When a hold
or electrical fix finds no area left, setup's own upsizes are taken back,
least gain first.

Repair passes
-------------

Each round plans three passes in order: electrical, setup and hold. Every
candidate is applied as a trial in every scene and judged there before it is
kept.

Electrical
~~~~~~~~~~

Slew, capacitance and fanout violations at either corner are taken worst
first. A net also counts when its slew slack is under ``noise_ps`` plus the
measured slew error, or its capacitance slack is under 2% of its limit plus
the measured error, so that the last route cannot push it over. The driver is
upsized first, to the weakest allowed size that meets the limit with the net's
own RC and meets that size's own output slew limit. Otherwise the loads are
split by location and buffered, and otherwise the driver is cloned. An edit
is kept only if, in every scene, every limit on the edited nets is met with
that margin, no other pin starts to violate, setup WNS and TNS lose no more
than 0.5 ps, hold WNS stays above the lower of its start and its margin less
0.5 ps, and no hold endpoint starts to fail.

On a clock net, only a same-footprint Vt swap of a clock buffer or inverter
that is not dont-touch is allowed, with the same rule. A violation left on a
clock net or a port net carries the figures that show no legal alternative,
like ``no_room``, ``setup_margin`` and ``at_max_drive``.

Setup
~~~~~

Violating endpoints of every slow scene are taken worst first. On each
endpoint's worst path, the candidates are Vt swaps (the registers at both ends
included), resizes in either direction, buffering of off-path loads, pin swaps
of commutative inputs and clones. Each is scored by its stage delay gain from
Liberty (intrinsic delay plus drive resistance times load) less the load it
adds to the stage before. A faster Vt of the capturing register is scored by
the intrinsic delay that it saves at its output. In each sweep, the best
``candidates`` not yet tried for the endpoint are tried in the workers, and the
one kept has the most weighted TNS gain per um2 of added area. An edit that
adds no area counts as one site. A sequential cell is only ever replaced by a
cell of its own kind.

While the run has widened fewer than ``widen_nets`` nets, a net on the path is
also a widening candidate when its wire delay, the arrival at the on-path load
pin or output port less the arrival at its driver, is at least
``widen_wire_ps``. The default of 3 ps keeps the lever to long nets (the
fft's output-port paths carry 6 to 7 ps of wire each). On a short net most of
the gain is the driver's, from the lighter load, which a Vt swap or a resize
gets without taking routing tracks. The candidate is scored in the slow
scene with the widened text of the estimate above: the Elmore delay that it
saves to the on-path load, plus the driver's drive resistance times the
capacitance that it removes. It adds no cell area, but it counts as two
sites in the gain per um2, because it takes routing tracks and forces a
reroute. At equal gain a Vt swap or a pin swap is therefore kept first. The
same keep rules apply as to every setup candidate.

When ``group_wire_ps`` is zero or more, a net on the path with four loads or
more is also split by location when its wire delay to the on-path load is at
least ``group_wire_ps``. This is the lever for a long net that fans out
widely, such as a read pointer that selects every output bit, where the wire
of the whole tree slows each load. It is off by default because on the fft's
start of run 4 it lowered the planner's predicted gain (40.2% of func/slow's
TNS removed without it, 36.5% with it at 3 ps): the one split that it kept
took a port path from -26.8 to -16.6 ps, and the trials showed that an extra
buffer stage costs more than the wire it saves on that block's nets. The loads
are cut in two at the median of their positions along the longer side of
their bounding box, with the lower half taking the smaller count when the
count is odd. The half that holds the on-path load is cut again in the same
way when it has four loads or more. Each of these groups, the half and the
quarter, gives two candidates, which take the whole group with the on-path
load included and are placed at the free site nearest the group's centroid:

* a clone of the driver, when the driver is a combinational cell that the
  tool may edit, scored by the driver's drive resistance times the
  capacitance that leaves its net, less the previous stage's drive
  resistance times the clone's input capacitance;
* a buffer from ``-buffers``, scored by the driver's drive resistance times
  the capacitance that leaves its net less the buffer's input capacitance,
  less the buffer's own stage delay at the group's load. The buffer with
  the best score is offered.

The same net also gives a buffer tree: all its loads are cut into two groups
by the median rule, and into four by cutting each half again, when the net
has at least two loads a group. Each group gets its own buffer from
``-buffers`` on a free site nearest its centroid (a tree that would need a
nudge is not offered), chosen for the least stage delay at the group's load
plus the driver's drive resistance times the buffer's input capacitance. A
tree is scored by the driver's drive resistance times the capacitance that
leaves its net less the buffers' input capacitance, less the slowest
buffer's stage delay.

The capacitance that leaves the net is the group's pin capacitance plus its
share of the net's wire capacitance, counted per load. The score leaves out
the wire resistance that the split removes, which is most of its gain on a
long net, so it only ranks these candidates among themselves. In each sweep
the best of them not yet tried for the endpoint is tried in addition to the
``candidates`` best by score, whatever its score, and the same keep rules
apply as to every setup candidate. A group that equals the on-path load
alone is the plain clone above and is not offered again. The
new net takes its wire from the spanning-tree estimate, and the driver's net
keeps its extracted wire less the branches that no longer lead to a pin.

The cap on widened nets bounds the routing that the lever takes. At twice
the minimum spacing a neighbouring wire can no longer use the adjacent track,
so a widened net takes three tracks instead of one on every layer that it
uses. The default of 50 allows about one net on each failing path of the
fft's start (45 paths at func/slow).

Targets and keep rules
^^^^^^^^^^^^^^^^^^^^^^

The setup pass aims at zero negative slack in every slow scene, and meets
each slow scene's TNS target on the way. The target is the bar, 40% of that
scene's own start TNS, raised by a margin M and capped at zero::

   target = min(0, 0.4 * S + M)
   M      = noise_ps + L

Here S is the scene's start TNS and L is the TNS that the last route lost in
that scene: its TNS predicted before the route less its TNS measured after
it, or 0 when the route gained TNS or no route has run yet. The margin is
there because a reroute moves TNS by itself. The noise reference reroutes
the result's nets on the start with no edit, and measured from it the bar is
40% of the reference's TNS, so a reroute that moves the start's TNS by D
takes 0.4 D of the margin, and the result's own route may take the rest. On
the full-size fft's release run the noise reference moved TNS by 18.95 ps in
func/slow and 20.50 ps in half/slow, ``noise_ps`` was 20.2 ps and round 1's
route lost 0.6 ps of func/slow TNS, so M covers both with about 12 ps to
spare. That run met the bar from the start by 7.3 ps and missed it from the
noise reference by 0.27 ps. Each slow scene's worst endpoint must also end
better than its start WNS by ``noise_ps`` plus the measured slack error (its
WNS goal).

A slow scene is short while its TNS is below its target or its WNS below its
goal. Each slow scene has a TNS weight, which is its TNS over its start TNS
(0 when either is not negative) plus 1 while its TNS is below its target,
and a WNS weight, which is 1 while its WNS is below its goal and 0 otherwise.
A trial's weighted gain is the sum over the slow scenes of the TNS weight
times the TNS gain and the WNS weight times the WNS gain, when that is
positive. Changes of 0.05 ps or less count as none. A trial is rejected when
it:

* lowers TNS in a slow scene whose TNS is below its target;
* takes the TNS of a slow scene at or above its target below that target;
* makes the negative setup WNS of any scene worse;
* adds a slew or capacitance violation;
* pushes a hold endpoint below its margin, or costs slack to one already
  below it;
* has no positive weighted gain;
* raises neither the TNS of a slow scene below its target nor a WNS below
  its goal, and raises the summed TNS of the slow scenes by no more than
  ``noise_ps``. Past every target a smaller gain is within what a reroute
  can take back.

Each sweep takes the violating endpoints of the short scenes. When no scene
is short, or when a sweep of the short scenes kept no edit and found no
untried candidate while another slow scene still has negative slack, the
sweeps take the violating endpoints of every slow scene with negative slack,
for the rest of the pass. The pass ends at the first of:

* no slow scene has negative slack left, and every WNS goal is met;
* a sweep that takes every slow scene with negative slack keeps no edit and
  finds, clock edits aside, no candidate that it has not tried for any of
  its endpoints;
* ``setup_sweeps`` sweeps are done;
* the run's setup time is spent.

The setup time is ``setup_minutes`` of wall clock for all the setup passes
of a run, so each pass has what the passes of earlier rounds left. A round
that is planned again after a failed route check gets back the time that its
dropped plan took. The pass reads the clock before each endpoint, clock
edits included, so it can overrun by one endpoint's trials. Note that a
slower or busier machine tries fewer candidates in the same time, so two
runs of one start can differ in their last setup edits. The default of 60
minutes is a tool default, the same for every block. On the full-size fft's
release run, setup reached the bar in 39 minutes, and the run spent 92
minutes outside setup, 70 of them routing. With 60 minutes of setup such a
run takes about 2.5 hours, or 3.1 hours if the routes of the extra edits
take half as long again.

When the pass ends, each violating endpoint of a slow scene gets one cause,
which the report gives for it:

* ``pass_limit`` when the pass ended on ``setup_minutes`` or
  ``setup_sweeps`` and the endpoint was not yet out of candidates (its last
  visit found one to try, or no sweep reached it). Its figures name the
  limit and what its earlier trials met.
* Otherwise, when its last trials were all refused, the cause of those
  refusals: ``area_limit`` if a candidate did not fit in setup's area, else
  ``hold_margin`` if a trial was refused by the hold rule above, else
  ``unimproved``. When every refusal has one cause, ``no_room`` included,
  that cause is given.
* Otherwise, when its path gives candidates but the pass has tried them
  all, ``unimproved``.
* Otherwise, when its path gives no candidate at all, ``at_max_drive`` if a
  stage on the path had no faster Vt or stronger size, else ``dont_touch``
  if a stage was blocked by a dont-touch object, else ``unimproved``.

An endpoint keeps the cause of its last refused trials when a later sweep
finds nothing new to try for it. ``hold_margin`` and ``pass_limit`` are
misses like ``area_limit`` and ``unimproved``, and neither is
unfixable, but a setup endpoint's miss sets no exit status of its own (see
Report). The last round of a run plans no setup, so the report takes a
setup endpoint's cause from the best round when that round planned setup,
and otherwise from the latest round that did.

Repeaters
^^^^^^^^^

When ``repeater_wire_ps`` is zero or more, a long net with one load is also
given a repeater: a buffer from ``-buffers`` placed along the net's wire,
which takes the load, so that the wire's distributed RC delay is split in
two. A net on the path is a candidate when all of these hold:

* it is a signal net, neither a clock nor a dont-touch net, and carries no
  routing rule of its own (a widened net carries one);
* its driver is an output pin of a cell;
* it has exactly one load, an input pin of a cell that is not dont-touch,
  and no port;
* that load is the next pin on the path after the driver, and its wire delay
  (the arrival at the load less the arrival at the driver) is at least
  ``repeater_wire_ps``.

The third and fourth rules leave out a step between two outputs of one cell,
such as a full adder whose SN output follows its CON output, because such a
step has no wire.

A net whose load is an output port is not given a repeater.
``eco::insert_buffer`` moves instance pins only, and a port moved to the new
net would be left on a net that does not carry its name. On the frozen
full-size fft start, the port nets on failing paths carry at most 1.3 ps of
wire.

The repeater is placed at the free site nearest the point halfway along the
net's routed wire, with the search radius and the nudges of Placement. The
wire's segments are read from the database as a graph of their end points,
a via joining its two layers at one point. The shortest way through that
graph, from the point nearest the driver pin to the point nearest the load
pin, is walked to half its length. When the net has no wire, or the wire
does not join those two points, the target is the midpoint of the driver and
load pin locations. A net for which no site is found gives no candidate.

Each allowed buffer is scored with the resistance r and capacitance c per um
calibrated for the endpoint's scene (see Parasitics of edited nets). With
l1 the rectilinear distance in um from the driver pin to the target and l2
that from the target to the load pin, the score is::

   gain = w - E1 - E2 - d + Rd * (C - c * l1 - Cin)
   E1   = r * l1 * (c * l1 / 2 + Cin)
   E2   = r * l2 * (c * l2 / 2 + CL)

Here w is the wire delay measured on the path, Cin the buffer's input
capacitance, CL the load pin's capacitance, d the buffer's stage delay from
Liberty at the load c * l2 + CL, Rd the driver's drive resistance and C the
driver's load before the edit. E1 and E2 are the Elmore delays of the two
nets as the estimate wires them. The buffer with the highest gain is offered
when its gain is above 0, and it is ranked with the other candidates by that
gain. The same keep rules apply as to every setup candidate, and the added
area is the buffer's.

The edit is ``eco::insert_buffer`` on the net with ``-loads`` holding the one
load, after any ``eco::move`` that its place needs. The repeater is named
``ecofix_rROUND_rep_SERIAL`` and its net ``ecofix_rROUND_net_SERIAL``. Both
nets are estimated whole, as spanning trees from their drivers: the new net
as every new net is, and the driver's net because the rule that wires a
joining pin to the nearest old pin node would keep the whole old wire, which
runs on past the repeater to the load that left. A worker knows a repeater's
input by the instance name, so a replay of the change list estimates the
same. Both nets are rerouted in the round's ECO route, as for every inserted
buffer.

The default of 20 ps is about the least wire delay on which a repeater can
gain at the slow corner of ASAP7. Halving a wire saves about half of its
delay, the fastest buffer of the fft's run file (BUFx6f_ASAP7_75t_R) has an
intrinsic delay of 18.1 ps, and behind a driver of about its strength the
repeater spends again in its own stage what it takes off the driver's load.
No failing path of the fft's starts has such a net (the longest single-load
wire is 4.6 ps on the full-size start and 1.0 ps on the reduced one at
780 ps), so the lever is idle there at its default.

Useful skew
^^^^^^^^^^^

The setup pass can also move a clock edge. A path that starts at a register
gains when its launch clock arrives earlier, and a path that ends at a
register gains when its capture clock arrives later. The lever changes the
clock buffers and inverters on those two clock paths with ``eco::swap_vt``:
a faster Vt of the same footprint on the launch side, and a slower one on
the capture side. It is on when the run file has ``clock_check``,
``skew_levels`` is more than 0 and every scene's SDC loads sign-off's clock
arrival procedures (``/opt/signoff/sdc.tcl``), with which the port-register
window is measured as sign-off measures it. Otherwise the setup pass logs
that useful skew is off, and why, and offers no clock edit.

A clock cell is never resized. A resized cell moves its pins, and the ECO
route never reroutes a clock net, so a resize could not be routed.

Candidates
""""""""""

For each violating endpoint of a slow scene, the worst path is read in that
scene. On each side that has a register (the startpoint's register for the
launch side, the endpoint's register for the capture side), the clock path
is walked from the register's clock pin towards the source, from each net
to its single driver. It stops at a port, at a net with more than one
driver, and at a cell that is not a buffer or an inverter in Liberty (a clock
gate, a mux or a divider). Of the cells walked, the ``skew_levels`` nearest
the register are candidates, except a cell that is dont-touch or barred,
whose output net is dont-touch, or that the other side's clock path also
passes, because such a cell moves both edges. The other side's clock path is
walked in full for that test.

A launch-side cell is offered every faster Vt variant of its master, and a
capture-side cell every slower one, that the run file allows, both found as
for other Vt swaps. A cell that is already at the slowest allowed Vt (every
clock cell of a block built in RVT) has no capture-side candidate. The
estimated gain is the move of the register's clock edge from Liberty: the
change of the cell's stage delay (intrinsic delay plus drive resistance times
the load of its output net in the endpoint's scene), and the change of the
delay of the cell before it, whose load changes by the difference in input
capacitance. Only a candidate with a positive estimate is tried. It adds no
area.

Trials
""""""

Each sweep of the setup pass starts with the clock edits. The violating
endpoints that the sweep takes (see Targets and keep rules) are taken worst
first, and for each endpoint whose slack is still negative the best ``candidates``
clock candidates not yet tried for it are tried. An edit that was refused
is not tried again in the same sweep. Each is judged in every
scene by the keep rules of every setup candidate, and by the rules
below. The one of most weighted gain is applied again with its measured gain
in its reason and kept. A clock edit moves every register under the cell, so
the whole-scene setup figures of every scene and the hold check of every
endpoint count the loss on other paths as for any edit on a clock net.

A clock edit is also rejected when, in the clock check, a register clock
pin goes over the clock check's ``-slew_ps`` or one that was over it gets
worse, and when, in any scene or in the clock check, a port register's offset
from its clock's mean arrival goes over the window or one that was over it
grows.

The port-register window is sign-off's. For every clock at every corner, a
register on a port path must lie within the larger of 5% of the clock's
period and 30 ps of the mean clock arrival at the clock's registers
(ASAP7's figures). A register's arrival is the latency of its active edge
midway between early and late, the mean is taken over every register of the
clock with macros left out, and the port registers are those that capture
from an input port and the startpoints in the fan-in of an output port that
has an output delay, all as sign-off measures them. On the reduced fft at
780 ps the window is 30 ps for ``clk_sample`` (a period of 470 ps) and 39 ps
for ``clk_core_mux`` in mode ``func``. Sign-off also reports
each clock's skew (latest less earliest register arrival), but sets no limit
on it, so the lever sets none either.

A clock edit's reason is that of every setup edit: the violation ``setup``,
the endpoint's scene, the endpoint as object, its slack before, the limit 0
and the measured gain at the endpoint. The setup log
names the side (``launch`` or ``capture``), the cell, its masters and the
estimated and measured gains. Clock edits go into the change list and are
replayed like every other edit, and they reroute no net.

Clock check
"""""""""""

Sign-off holds clock-pin slew at the typical corner (``clock_slew_ps``,
60 ps on ASAP7), which no scene of a run times. The run file's
``clock_check`` gives the typical Liberty files and that limit. For each
mode, the controller then starts a clock checker when the first clock edit
is tried: a worker process that loads the database and the SPEF of the slow
corner that the scenes load, the typical Liberty and the mode's SDC, with
its log in ``log/clock_MODE.log``. It is not a scene, and its setup and hold
figures are never used. Before each clock trial, every edit kept since its
last trial is applied to it, and it then judges the trial's clock-pin slew
and port window. The slow corner's SPEF is used because the platform has one
set of extraction rules, so extraction writes the same SPEF for every
corner, as it does for sign-off's typical corner. A checker exits whenever
the workers exit, and the next clock trial starts it again from the
workers' database.

The slew of a register clock pin is the larger of its rising and falling
slew, taken for every register that a clock reaches, macros left out, as
sign-off takes it.

Port budgets after a clock edit
"""""""""""""""""""""""""""""""

An SDC can set a port's delay against the clock arrival at the register
nearest the mean (``at_mean_arrival``), which sign-off evaluates when it
reads the SDC. A budget that names a register follows that register's
arrival, but which register is nearest the mean can change with any edit
that moves a clock arrival. On the reduced fft at 780 ps, an SLVT swap of
the leaf buffer of the output FIFO's read pointer (``clkbuf_4_8_0_clk_sample``)
moved the nearest register of ``clk_sample`` from
``input_fifo.write_pointer[0]`` to ``input_fifo.storage[2][6]``, and the
output ports' slack in ``func/slow`` then differed by 1.45 ps between the
worker and a fresh read.

Each worker therefore records, while it reads the SDC, the register that
``at_mean_arrival`` chooses for each clock and every ``set_input_delay`` and
``set_output_delay`` that names it with ``-reference_pin``. After every edit
command and every undo, in any pass, it first sets every propagated clock
propagated again if the edit touched a net on the clock path into a cell
that defines a generated clock (the input nets of that cell and, walking
back, of the cells that drive them, through the clock pins only of
sequential cells), whether or not that net is a clock net, because the
timer keeps a generated clock's source latency from before the edit: on a
copy of the fanout case whose leaf buffer also clocks the divider of
``clk_half``, an SLVT swap left the worker's half/slow setup slack at
``u_out_1/D`` at 252.46 ps against 231.23 ps in a fresh read, and setting
the clocks propagated again gave 231.23 ps. Setting them makes the next
timing update a full one (8.4 s on the full-size fft start, against 6 ms
for a register's Vt swap alone), so edits off those paths do not set them.
If the edit or undo changed a clock net (a register's Vt swap changes the
load of its clock net, too), it then evaluates ``at_mean_arrival`` again
for each of those clocks. When a clock's register
has changed, it gives the recorded commands again, in their order, with the
new register, so that its figures equal those of a fresh process that
loads the edited design and reads the SDC. Note that only budgets set with
``at_mean_arrival`` are followed. A budget that an SDC computes from
``mean_clock_arrival`` is a plain number, which the worker keeps as read.

Hold
~~~~

Violating endpoints are taken at the fast corner first, then at the slow one.
At the fast corner, endpoints are repaired up to ``hold_margin_ps`` plus
``hold_noise_ps`` plus the measured slack error, so that near misses survive
the last route. Delay goes only at a pin where, in every slow scene, the setup
slack through the pin less the slow-corner delay of the edit stays at least
``setup_margin_ps``. A fan-in pin shared by several failing endpoints is
preferred, and a slower Vt or a smaller size is tried before a delay cell
because it costs no area. A violation left for want of such a pin carries
cause ``setup_margin`` with, for each candidate pin, the edit, each slow
scene's setup slack and the slack it would leave.

Rounds
------

A round plans the three passes, checks the result, routes it, checks the route
and measures it.

Before the route, placement must be legal (``check_placement``), no
dont-touch object may have changed, the added area must be within its limit,
every new pin must be reachable by the router, every scene must be predicted no
worse than the start on any bar, and every process must give the same
netlist digest. Positive slack that an edit gives up counts as no loss on a
bar.

The ECO route uses the stock flow's settings. Signal nets are routed from
``-min_layer`` to ``-max_layer`` and clock nets from ``-clock_min_layer``, with
the layer adjustments stored in the database. Fill is removed first and placed
again afterwards with the ``-fill`` cells, and ``global_connect`` restores the
supply connections. Access points are found once, before the global route, in
a process of their own (see Held wires), and the detailed router takes them
from the database that it writes. A pin of an edited cell
without an access point fails the route before any wire is laid. If the
detailed router stops on a pin without access (DRT-1231), the nets of those
pins are routed again once. A clock or
dont-touch net, or a net whose every pin is on a dont-touch instance, is never
rerouted: the edit that blocked its pin is undone. The last kind can have no
pin held off it while the incremental global router runs, which would leave
it unrouted.
The wires of the nets that a round does not reroute are held during the
detailed route, as described under Held wires below.

A widened net is rerouted like any edited net. Its wires are destroyed, and
the detailed router lays the new ones under its rule, whose layer rule is
recorded with the paths of the wire. The router lays the pin-access stubs
(vias from M1 and M2 segments up to about 0.15 um) without the rule. If the route check fails on a widened
net, the net's driver is barred like an edited cell.

A route passes its check when every signal net with two or more pins has a
wire and appears in each corner's SPEF, and the router markers are no more than
the noise run's over the same nets. Markers are counted by the router's checker
at three tile sizes (17, 21.3 and 13.1 um), and a marker counts only when every
size finds it, because the checker also reports false markers at its tile
edges. The noise run routes with the hold of the round's kept route, and is
routed only when the markers exceed the start's count. A failed check restores
the round's start.
Every edited cell on an unrouted or blocked net, on a net that crosses a
marker, or inside a marker's box is barred, and the round is planned again.
When the failure points at no edited cell, every cell that the attempt edited
is barred, so that a retry never plans the same edits.
After ``route_retries`` retries the next round starts from the last good
database with those cells still barred.

A measured round is judged against the block's start, not against the round's
own start. It is scored on the bars met, then the hard violations left, then
the WNS lost, then the summed slow TNS, and becomes the best round when it
beats the best so far. The WNS bar counts only through the WNS lost, with a
tolerance of 0.5 ps. Endpoints that lost more than 0.5 ps, and nets with a
new violation, are the next round's work. With more than one round, the last
plans no setup. The run stops after ``rounds`` rounds, or when a round meets no
new bar, removes no hard violation and gains less than 1% of the start's TNS.
The outputs are then the best round's.

Held wires
~~~~~~~~~~

An ECO route should change the wires of the nets that the round reroutes and
of no other net, and the held route (hold ``all``) ensures it. While the
detailed router runs, every signal net that has a wire and is not rerouted is
made a special net, and each shape of its wire becomes a special wire box of
that net: a segment or a patch as a box of exactly its size, and a via as a via
box at its origin, so that the router sees the cut and both enclosures. A held
net's routing guides are taken off with its wire and put back in their order
afterwards, because the detailed router stops on a special net with guides
(DRT-0053). The router neither rips up nor moves special wires, and it routes
the destroyed nets around them where it can.

The detailed router reads its design once, at its first command, and keeps
it for the rest of the process. The access points are therefore found in a
process of their own, which writes the database that the route reads, so
that the router's first read already sees the held nets as special nets.
Found in the route's own process before the hold, they made the router take
every held net for an ordinary routed net: it could move the held shapes in
its own copy, and its first two passes covered the whole die. After the detailed route the special wires are
removed, the special flag is cleared and the saved wire is attached again.
Every net that the round does not reroute therefore leaves the route with
exactly the wire that it had, clock and dont-touch nets included, and the count
of other nets changed is 0. A held net whose wire differs after the route is a
fault of the tool: the held route then ends with an error, which counts as a
failed process.

The guarded route (hold ``guarded``) holds only the wires of clock and
dont-touch nets, and of nets whose every pin is on a dont-touch instance, as
special wires in the same way. The detailed router may rip
up and reroute any other net that is in its way, and the nets that it changed
are listed in the round's log and in the report. Note that a wire whose paths
are merely marked FIXED is rerouted by the detailed router like any other, so
FIXED paths hold nothing.

With ``hold_all_wires`` 1 (the default), a round is routed in up to three
attempts, each from the same database and with the same access points:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rerouted nets
     - Held wires
     - Runs when
   * - ``held``
     - The round's nets
     - Every other wire
     - Always
   * - ``release``
     - The round's nets and the released nets
     - Every other wire
     - The held attempt was routed, left a marker or an unrouted net, and
       at least one net is released
   * - ``guarded``
     - The round's nets
     - Clock and dont-touch wires
     - The better held attempt still leaves a marker or an unrouted net,
       and none of its markers names a clock or dont-touch net

An attempt that leaves no marker and no unrouted net is kept at once. The
release attempt is preferred to the held attempt only when it leaves fewer
unrouted nets, or as many and fewer markers. The better of the two is then
compared with the guarded route, and the better route is kept:

1. the route with fewer unrouted nets;
2. at equal unrouted counts, the route with fewer markers;
3. at equal counts of both, the held attempt.

Markers here are the markers that the router's checker finds on the route's
database, counted as the route check counts them, that name at least one net
that the route rerouted. Every attempt of a round is counted over the same
nets: the round's nets, the nets retried after DRT-1231 and the released
nets. The detailed router's own report is not used, because the
router does not report a short that it lays against a held wire. On the basic
case, with another net's M2 wire laid over the pins of a new buffer, the held
route reported no marker, and the checker found shorts between rerouted nets
and held wires. Unrouted nets are the signal nets with two or more pins and no
wire. A held route that stops twice on a pin without an access point
(DRT-1231) counts as leaving every net of the round unrouted, and is not
followed by a release attempt. When the held attempt's process or its check
fails (a crash or a time-out), the guarded route is kept, whatever it gives.
When the release attempt's process fails, the held attempt stands for the
held route. A route that stops because a clock or dont-touch
net would have to be rerouted, or because a pin of an edited cell has no
access point, is not routed again with the other hold, because the hold does
not change that outcome. With ``hold_all_wires`` 0, every round is routed
guarded alone.

The released nets are the held signal wires that cross the pin access of an
edited cell at the held attempt's failure. The edited cells are the
instances that the round's edits name with ``-inst`` or ``-new_inst``, so
edited, added and moved cells. An edited cell is at the failure when one of
its pins is on a net that a counted marker names or on a net that the held
attempt left unrouted, or when its box meets a counted marker's box, edges
included. When no edited cell is at the failure, every edited cell is taken.
The pin access of a cell is made of the shapes of its signal pins, supply
pins left out, each grown on every side by the pitch of the routing layer
above the pin's layer and taken on the pin's layer, the cut layer above it
and that routing layer. On ASAP7 an M1 pin shape is grown by 36 nm and taken
on M1, V1 and M2. A net is released when all of these hold:

* it is a signal net that the round does not reroute;
* it is not a clock or dont-touch net, nor a net whose every pin is on a
  dont-touch instance;
* it has a wire, and a segment of that wire (with its extensions), a patch
  or one box of one of its vias overlaps a pin access box on the same layer
  by a positive area.

When no net is released, the release attempt is skipped. A released net is
rerouted although no edit calls for it, so a released net whose wire changed
is listed with the nets that the route changed without the round rerouting
them (``disturbed_nets`` in the report). A round whose release attempt is kept
is recorded with ``-hold all`` and ``-released``, which names the released
nets beside the round's own (see Change list). A replay and ``ecofix noise``
route every round recorded with ``-hold all`` as one held attempt, which
reroutes the nets that ``-released`` names and releases no other.

Clock and dont-touch wires are never released, and the guarded route holds
them as well. When a counted marker of the better held attempt names a clock
or dont-touch net, the guarded route is not tried. The held attempt is kept
with that marker and goes to the route check, which counts the marker like
any other. When the check fails, the edited cells beside the marker are
barred and the round is planned again, as under Rounds, so that the edit
that caused the marker is undone.

Iterations of a held attempt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The held and release attempts run the detailed router's stock schedule of
65 iterations (numbered 0 to 64) one iteration at a time, with the stock
costs, and read the router's own marker count after each. An attempt ends
after the first iteration at which one of these holds:

.. list-table::
   :header-rows: 1

   * - Ended
     - When
   * - ``clean``
     - The router's count is 0
   * - ``stalled``
     - The count equals the lowest count so far, and that low was first
       reached at least 16 iterations earlier (the count after iteration 0
       is the first low)
   * - ``limit``
     - Iteration 64 has run

An iteration that the router skips (DRT-0200) counts like any other.

The router can't remove a short against a held wire, because it may not move
that wire. In the release run on the full-size fft, round 1's held route
reached 13 markers at its 5th iteration and kept them to its 64th, in 2,008 s
of detailed route. Other markers can take long to clear. A full reroute of
the basic case on M2 and M3 alone, which holds no wire, first reached 1
router marker at iteration 13, rose to 13 at iteration 25 and ended clean at
iteration 28, 15 iterations after its last new low. A wait of 16 iterations
is longer than that, and would have ended the full-size attempt at about its
21st iteration, long before the passes from iteration 42 on, which repeat
each maze search 16 to 64 times instead of 8.

The router keeps the routes of its last iteration, not those of its best,
and a rip-up pass (iterations 17, 25, 33, 41, 49 and 57) can raise the count
for a while, so a stalled attempt ends only when the count is back at its
low. On the basic case with M2 stripes of a held net over two new cells'
pins (the fall-back input of the held route's unit tests), the held attempt
had 7 markers from iteration 1 to 16 and 14 after the rip-up pass at
iteration 17.

The router's count can leave out shorts against held wires, so an attempt
that ends ``clean`` can still leave markers of the checker, and those decide
what follows. On round 1 of the reduced fft at 780 ps the held attempt ended
``clean`` after 2 iterations (46 and 0 router markers) and the checker found
3 M2 shorts between rerouted nets and held wires. The guarded route runs the
schedule whole, as the stock flow does, and stops only when the router's
count is 0.

Route report
^^^^^^^^^^^^

Every ECO route writes a report beside its log, ``LOG_report.txt``
(``log/route_N_report.txt`` for round N of a run). It names the attempt
that was kept, gives a line for each attempt with the columns below, and
ends with the edited cells at the failure and the released nets. The
round's log gives the same figures, one line for each attempt, with the
released nets and the attempt that was kept.

.. list-table::
   :header-rows: 1

   * - Column
     - Value
   * - ``attempt``
     - ``held``, ``release`` or ``guarded``
   * - ``status``
     - ``routed``, ``failed`` (two DRT-1231 stops), ``error`` (the process
       failed), ``blocked`` or ``access``
   * - ``iterations``
     - Detailed-route iterations run, or ``-`` when none ran
   * - ``ended``
     - ``clean``, ``stalled`` or ``limit`` for a routed attempt, otherwise
       its status. A guarded route ends ``clean`` or ``limit``
   * - ``router``
     - Markers of the detailed router's own report
   * - ``checked``
     - Markers of the checker on the rerouted nets, counted as above, or
       ``-`` when the checker did not run on the attempt
   * - ``unrouted``
     - Unrouted signal nets
   * - ``released``
     - Released nets that the attempt rerouted
   * - ``seconds``
     - Wall time of the attempt. The first attempt's includes the search
       for access points, which every later attempt reuses

The check of an attempt's database costs a run of the router's checker. A
release attempt costs a process that picks the released nets, a second route
and a second check, and a fall-back a third route and check. The log names
the route that each round kept. After a fall-back the round keeps the held
route's figures (``held_attempt`` in the report): the better held attempt's
status, unrouted nets and markers, and the seconds of both held attempts
together. A kept release attempt is recorded as the held route (``hold``
``all``), with no ``held_attempt``.

Change list
-----------

The change list is a Tcl script that ``ecofix replay`` evaluates. It begins
with the digest of its start database and is divided into rounds. Each round
ends with the nets whose wires were destroyed before its route.

::

   eco::begin -design fft_top -digest 3f2a...e1 -cells 45210 -nets 47033 \
       -route {min_layer M2 max_layer M7 clock_min_layer M4 fill {...}}
   eco::round 1
   eco::swap_vt -inst u_core/_1234_ -from NAND2xp5_ASAP7_75t_R \
       -to NAND2xp5_ASAP7_75t_L \
       -reason {violation setup scene func/slow object u_core/r_reg[3]/D before -41.2 gain 6.3}
   ...
   eco::route -round 1 -nets {n1 n2 n3} -markers 0 -hold all
   eco::end -digest 9b1c...04

The digest is the SHA-1 of the sorted lines ``INSTANCE MASTER X Y ORIENT``
and ``NET PIN...`` of every instance and net, filler and decap cells excluded.
The line of a net whose rule is one that ecofix creates (a name beginning with
``ecofix_``) ends with ``rule NAME``, so that a replay that loses a widening
does not match. Other rules, such as those of the clock tree, are left out.
``eco::begin`` stops a replay on a database whose digest differs. It also
records the run file's route settings, without its file names, so that a
replay routes each round as the run did. ``-markers`` of ``eco::route`` is the
count of router markers after the run's route, which a replay prints beside
its own.

``-hold`` of ``eco::route`` is the hold of the route that the run kept for the
round: ``all`` for the held route and ``guarded`` for the guarded one. A replay
and ``ecofix noise`` route each round with that hold alone and never fall back
to the other. A list without ``-hold``, such as one written before the option
existed, is routed guarded. Any other value is bad input: the replay or the
noise run stops with exit status 2 and a line that begins with
``ecofix: error:``, before it routes or writes anything.

``eco::end`` gives the digest of the netlist and placement after the last
round.

When the run kept a round's release attempt, its ``eco::route`` also carries
``-released`` with the released nets in sorted order, after ``-hold all``::

   eco::route -round 1 -nets {n1 n2 n3} -markers 0 -hold all -released {n7 n9}

A replay and ``ecofix noise`` then route the round as one held attempt that
reroutes the round's nets and the released nets together, as the run's
release attempt did, and release no other net. ``ecofix noise`` leaves out a
released net that START lacks, as it does for the round's nets. A round
without ``-released``, as in every list written before the option existed,
releases nothing. ``-released`` with ``-hold guarded`` or without ``-hold`` is
bad input in the same way as a wrong ``-hold``.

Report
------

The report gives, for each scene, the figures before and after: setup WNS,
TNS and violating endpoints, hold WNS, TNS and violating endpoints, and the
counts of slew, capacitance and fanout violations. It counts edits by kind,
and it gives the added area against its limit. It lists every violation left
at the end with one cause and the figures that show it.

.. list-table::
   :header-rows: 1

   * - Cause
     - Meaning
     - Unfixable
   * - ``dont_touch``
     - The failing path or net passes only dont-touch objects
     - Yes
   * - ``clock_net``
     - A clock net, where no legal edit on non-dont-touch clock cells was found
     - Yes, with figures
   * - ``port``
     - A net driven by or driving a port, where no buffer fits
     - Yes, with figures
   * - ``no_room``
     - No legal place within the search radius and nudge window
     - Yes, with figures
   * - ``setup_margin``
     - Hold delay would cut a slow scene's setup slack below its margin
     - Yes, with figures
   * - ``at_max_drive``
     - The driver is already the strongest allowed master and no split helps
     - Yes, with figures
   * - ``area_limit``
     - The area limit was reached
     - No, a miss
   * - ``unimproved``
     - No tried edit improved it
     - No, a miss
   * - ``hold_margin``
     - A setup endpoint whose last trials the hold rule refused
     - No, a miss
   * - ``pass_limit``
     - A setup endpoint not yet out of candidates when the pass ended on
       ``setup_minutes`` or ``setup_sweeps``
     - No, a miss

The report also gives each bar, met or missed, with its figures, the area
(start, limit, added, and added by pass), and for each round its router
markers, the nets whose wires changed although they were not edited, the
route that was kept and the estimate error. It ends with each phase's time,
the number of trials and the time per trial. A run exits with status 1 when
any bar is missed or any slew, capacitance, fanout or hold violation is left
as a miss. Setup endpoints that are left failing are held to the setup bars
instead, since the bars ask for a cut in TNS and not for zero slack, and
their causes explain each of them.

In ``report.json`` each entry of ``rounds`` has these keys:

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``round``
     - The round number
   * - ``figures``
     - Each scene's figures after the round's route
   * - ``markers``
     - Markers of the router's checker after the route
   * - ``disturbed_nets``
     - Nets whose wires changed although the round did not reroute them
   * - ``estimate_error``
     - The estimate error on the round's edited nets
   * - ``hold``
     - ``all`` or ``guarded``: the route that was kept, as in the change list
   * - ``held_attempt``
     - ``null``, unless a guarded route followed a held route in the round.
       It then holds the held route's ``status`` (``routed``, ``failed`` after
       two DRT-1231 stops, or ``error`` when its process failed), ``unrouted``
       and ``markers`` (counts, as the two routes were compared under Held
       wires) and
       ``seconds``. After a process failure ``unrouted`` is the count of the
       round's nets and ``markers`` is 0

The text report gives the same on each round's line: ``held route`` or
``guarded route``, and after a fall-back the held route's status, unrouted
nets and router markers.

Every process that ecofix starts gives its peak resident memory, ``VmHWM``
from ``/proc/self/status``. A worker or a clock checker is asked through the
worker protocol at the end of each round and before it exits. Every other
process prints ``ecofix: peak memory N kB`` as it ends, and the controller
reads that line from the end of its log. For each round the run keeps the
largest peak of each kind of process below. Round 0 is the work before the
first round, and the work after the last round counts in the last round. The
controller's figure is its peak so far, because its ``VmHWM`` never falls. A
process that fails prints no peak and is not counted, and neither is the
netlist check, which runs ``sta``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Process
   * - ``controller``
     - The ``ecofix`` process of the run, replay or noise run
   * - ``worker``
     - A timing worker
   * - ``clock``
     - A clock checker
   * - ``apply``
     - The process that applies a round's edits, in a run or a replay
   * - ``access``
     - The search for access points before a route
   * - ``route``
     - A held, release or guarded route attempt
   * - ``pick``
     - The choice of the released nets
   * - ``check``
     - A run of the router's checker: the start's, an attempt's and the
       route check's
   * - ``extract``
     - Extraction
   * - ``digest``
     - The end digest of a run that falls back to an earlier round, and a
       replay's start check and end digest
   * - ``names``
     - The reading of the start's nets and route settings before a noise
       route

The run log gives one line for each round, ``memory: round N peaks (MB):``
followed by each kind and its peak. The text report gives a table under
``Peak memory (MB)``, with a row for each round and a column for each kind,
where a MB is 1,024 kB. ``report.json`` has the key ``memory``, a list with an
object for each round: ``round`` and ``peak_kb``, which maps each kind to its
peak in kB. ``ecofix replay`` and ``ecofix noise`` print the same table for
their own processes.

Replay
------

``ecofix replay`` prints one line for each round with its edits, the destroyed
nets, the hold that it routed with, the released nets that it rerouted, the
run's router markers, its own markers and the unrouted nets, then the
run's and its own end digests and the peak memory of its processes (see
Report). It exits with status 0 when the digests are
equal and 1 when they differ. Each round's files go to ``round_N/`` in a folder
beside the output database.

Noise figure
------------

``noise_ps`` is the largest setup slack move that a reroute with no edit
makes at an endpoint that the guard bands protect, and ``hold_noise_ps`` the
largest hold slack move. The electrical band and the margin on each slow
scene's WNS are built on ``noise_ps``, the hold guard band on
``hold_noise_ps``. The two are measured apart because a reroute moves a long
setup path far more than a short hold path: on the three blocks' starts the
largest hold move was 4.96 to 10.68 ps and the largest setup move 14.45 to
39.44 ps, and a hold band at the setup figure delayed every hold check
within 21.3 ps of its bar on the ldpc (1,441 at func/fast, most of round
1's 1,724 edits). Measure both once for each start, before the first round,
and give them in your run file (the release's noise-ps stage does both)::

   tclsh scripts/noise_ps.tcl -run RUNFILE -out DIR [-jobs N] [-halo_um UM] [-window_ps PS]

An endpoint check is the setup or the hold check of one endpoint in one
scene. It is inside the window when its slack at the start is below its bar
plus the window, which is 20 ps at the first pass. The bar is 0 ps for
setup and ``hold_margin_ps`` for hold. Every
failing check of every scene is therefore inside, and a check that no path
constrains (``inf``) is not.

The window covers the checks whose outcome a reroute can change. A check
meets its guard band when its slack is at least its bar plus its figure
(``noise_ps`` for setup, ``hold_noise_ps`` for hold) plus the measured slack
error, and the reroute of its own repair can move it by up to that figure
again. The window must therefore reach twice the larger figure plus the
error above the bar. On the full-size fft, the
``noise_ps`` route of release 1.0 moved none of the 684 checks below 20 ps by
more than 7.557 ps, and that run's slack error after a route was at most
0.17 ps, which gives 2 × 7.6 + 0.2 = 15.4 ps. On the reduced fft, a measure
by these rules moved none of the 243 checks inside the window by more than
5.879 ps. The window of 20 ps therefore holds for a ``noise_ps`` of up to
9.9 ps, which is (20 − 0.2) / 2.

When a measure gives a larger figure, the window is too narrow for it, and
the full measure widens the window and measures again. The new window is
twice the figure plus the slack error of 0.2 ps, rounded up to a whole ps
(20.1 ps gives 41 ps), taken from the larger of the two figures.
``-window_ps`` sets the first pass's window, 20 ps
unless given. A narrower first window serves tests of the widening on a
small case. The next pass selects the checks inside the new
window, traces them and routes their nets, with the failing paths' nets and
their neighbours, on a fresh copy of the start. The start is judged only
once. A pass whose figures fit its own window, that is whose twice the
larger figure plus 0.2 ps is at most the window, ends the measure with its
figures. The measure makes at most four passes. When the fourth still does
not fit, the script stops with an error and writes no ``DIR/noise_ps.txt``. A window
never narrows from one pass to the next, so every check of an earlier pass
is also inside the later one.

Each pass writes its inputs and its ``noise_ps.txt`` in ``DIR/pass1``,
``DIR/pass2`` and so on, and the last pass's file is copied to
``DIR/noise_ps.txt``. The table form makes one pass with the window given
by ``-window_ps`` (20 ps unless given). It cannot route, so when its figure
does not fit it prints a warning, writes the figure with ``fits`` at 0, and
ends with status 0.

The measure has four steps:

#. The start is judged with the run file's extraction, as ``ecofix-judge
   -endpoints`` judges it.
#. The worst path at the start of every check inside the window is traced in
   that check's scene, over every path group, with its clock path.
#. The nets of those paths are routed on a copy of the start with no netlist
   change, together with every signal net that has a wire shape within 1 um
   (``-halo_um``) of a failing-path net on the same layer. A failing path is
   the traced path of a setup check of a slow scene with negative slack.
   Clock nets, dont-touch nets, nets whose every pin is on a dont-touch
   instance, unrouted nets and nets with fewer than two pins are left out.
   The route is held when ``hold_all_wires`` is 1, and falls back to the
   guarded route as a round does.
#. The noise route is judged like the start, and the two endpoint tables are
   compared.

A check inside the window is counted when at least one net of its traced
path was given to the noise route and no net of its traced path has an
electrical violation at the start, and is left out otherwise. A net has an
electrical violation when a pin on it misses a slew, capacitance or fanout
limit in any scene, as the judge reports the start. Such a net is edited by
the electrical pass in the first round, before a guard band applies to any
check through it, so its reroute at the start's drive says nothing about the
result. On the full-size fft a half adder of drive xp5 (``_099303_``, 111 ps
of slew against the 100 ps limit) drives such a net, whose reroute moved six
rotator products by 25 to 39 ps; with those checks left out, the largest
setup move of the same route was 19.02 ps.

A counted check's move is the absolute difference of its two slacks, taken
in thousandths of a ps as the judge writes them. ``noise_ps`` is the largest
move of a counted setup check and ``hold_noise_ps`` that of a counted hold
check, each rounded up to 0.1 ps and never less than 7 ps (the move of a
reroute measured on the small cases). Of the checks with the largest move,
the first in the start table's order sets the figure. A figure with no
counted check of its kind is the floor. When no check is inside the window,
or none is counted, the script stops with an error and writes no figure.

Measuring from tables
~~~~~~~~~~~~~~~~~~~~~

The selection and the figure can be computed without a route::

   tclsh scripts/noise_ps.tcl -start TABLE -noise TABLE -paths TABLE -rerouted NETS -out DIR [-electrical NETS] [-hold_margin_ps PS] [-window_ps PS]

A table has one row a line, with tab-separated fields. A full measure writes
each input in DIR under the name given below.

.. list-table::
   :header-rows: 1

   * - Input
     - Contents
     - Full measure's file
   * - ``-start``, ``-noise``
     - The judge's endpoint tables of the start and of the noise route. A
       row gives the scene, the check (``setup`` or ``hold``), the pin and
       the slack in ps or ``inf``. Both tables must hold the same checks,
       and a check is ``inf`` in both or in neither
     - ``judge_start/endpoints.tsv``, ``judge_noise/endpoints.tsv``
   * - ``-paths``
     - One row for each net of a traced path: the scene, the check, the pin
       and the net's database name. Every check inside the window needs a
       row, and every row must name a check of the start table
     - ``window_paths.tsv``
   * - ``-rerouted``
     - The database names of the nets given to the noise route, one a line
     - ``rerouted_nets.txt``
   * - ``-electrical``
     - The database names of the nets with an electrical violation at the
       start, one a line; none unless given
     - ``electrical_nets.txt``
   * - ``-hold_margin_ps``
     - The hold bar in ps, 0 unless given
     - The run file's ``hold_margin_ps``
   * - ``-window_ps``
     - The window in ps, 20 unless given
     - The pass's window

A missing file or a row that does not read stops the script with an error.
Both forms write ``DIR/noise_ps.txt``, one figure a line as its name and its
value separated by a space, in the order below. The lines from ``nets`` on
come from a full measure only. ``counted_endpoints`` and
``left_out_endpoints`` add up to ``window_endpoints``, and
``electrical_endpoints`` is the part of ``left_out_endpoints`` that has a
rerouted net on its path but is left out for an electrical violation. The
``worst_`` lines describe the setup figure and the ``hold_worst_`` lines the
hold figure. A figure with no counted check of its kind gives ``0.000`` as
its worst move and ``none`` on its other ``worst_`` lines.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``noise_ps``
     - The setup figure in ps, with one decimal
   * - ``hold_noise_ps``
     - The hold figure in ps, with one decimal
   * - ``floor_ps``
     - ``7.0``
   * - ``set_by``
     - ``floor`` when the setup figure's rounded move is below the floor,
       else ``move``
   * - ``hold_set_by``
     - The same for the hold figure
   * - ``window_ps``
     - The window of the pass that gave the figures, in ps with one decimal
   * - ``fits``
     - 1 when twice the larger figure plus 0.2 ps is at most ``window_ps``,
       else 0
   * - ``passes``
     - The number of passes, 1 in the table form
   * - ``hold_margin_ps``
     - The hold bar in ps
   * - ``window_endpoints``
     - Checks inside the window
   * - ``counted_endpoints``
     - Checks inside the window with a rerouted net on their path
   * - ``left_out_endpoints``
     - Checks inside the window with no rerouted net on their path or with
       an electrical violation on it
   * - ``electrical_endpoints``
     - Checks left out for an electrical violation alone
   * - ``endpoints_compared``
     - Checks timed in both tables
   * - ``worst_move_ps``
     - The largest counted setup move in ps, with three decimals
   * - ``worst_scene``, ``worst_check``, ``worst_endpoint``
     - The scene, check (``setup`` or ``none``) and pin that set it, one
       line each
   * - ``worst_start_ps``, ``worst_noise_ps``
     - Its slack in the start and the noise tables, as written there
   * - ``hold_worst_move_ps``
     - The largest counted hold move in ps, with three decimals
   * - ``hold_worst_scene``, ``hold_worst_endpoint``
     - The scene and pin that set it, one line each
   * - ``hold_worst_start_ps``, ``hold_worst_noise_ps``
     - Its slack in the start and the noise tables, as written there
   * - ``electrical_nets``
     - Nets with an electrical violation at the start
   * - ``nets``
     - Nets given to the noise route
   * - ``failing_path_nets``
     - Of those, nets on a failing path
   * - ``window_path_nets``
     - Nets on the other traced paths
   * - ``neighbour_nets``
     - The other nets near a failing-path net
   * - ``failing_endpoints``
     - Setup checks of the slow scenes with negative slack
   * - ``router_markers``
     - The noise route's markers, counted as the route check counts them
   * - ``hold``
     - ``all`` or ``guarded``, the route that finished
   * - ``held_attempt``
     - ``failed`` when a held route came first and did not finish, else
       ``none``
   * - ``seconds``
     - Wall time of the whole measure

Judge
-----

ecofix does not judge itself. ``bin/ecofix-judge`` times each scene of a
routed result in its own ``sta`` process with no other corner loaded. It reads
the netlist, the corner's Liberty and SPEF (with the divider that the file
declares) and the mode's SDC, propagates every clock and uses on-chip
variation. For each scene it gives setup WNS, TNS and violating endpoints,
hold WNS, TNS and violating endpoints, and the counts of pins that break a
slew, capacitance or fanout limit, in ``judge.json`` and as a table in
``judge.txt``. A missing file, an unread SPEF line, a loaded net without
parasitics, an SDC error, a crash or a time-out ends it with an error and no
figures. Sign-off gives every other figure.

Layout decks
~~~~~~~~~~~~

A release runs sign-off's ``drc``, ``lvs`` and ``antenna`` checks on the start,
the noise reference and the result. The start is checked on the flow's own
GDS. The noise reference and the result are streamed from their databases
with the flow's own stream step:

::

   scripts/stream_gds.sh DATABASE FLOW_CONFIG GDS

The script writes the database's DEF without routing obstructions, as the
flow's final stage does, into the results folder of a flow folder named after
GDS (``eco.gds`` gives ``eco_stream/``), and runs the flow's ``do-gds`` target
there with the block's own flow configuration. The cells stay instances and
the platform's .lyt gives the layer map. That .lyt names its LEF files
relative to the DEF's folder, and KLayout only warns when it cannot read them
and then drops every via, so the script fails when the stream log contains
``[ERROR]``, ``Invalid via name``, ``Cannot determine routing layers``, ``could
not find`` or ``could not open``. It exits with 0 when GDS is written and with
2 on a wrong command line. A missing database, configuration or
``FLOW_HOME``, or a failed stream, gives 1, and GDS is then removed rather
than left from an earlier run.

Every deck run of one release passes the same ``--seed`` (``RELEASE_DECK_SEED``,
default 0), because the drc deck checks a drawn sample of the die's 10 um
windows. Sign-off weights that draw by each database's own wire count per
window, so a reroute can change which windows are drawn even at the same
seed.

The summary reads ``report.json`` in ``decks_eco/`` and ``decks_noise/``, and
``drc/violations.txt`` (one marker a line, the rule name and four box
coordinates) in both. Each row below is a bar that is met when the result's
figure is no more than the noise reference's.

.. list-table::
   :header-rows: 1

   * - Row
     - Figure on each side
     - Missed also when
   * - ``drc ITEM`` and ``lvs ITEM``, for every item of either report but
       ``rule/*``
     - The number that begins the item's text. A passed item without one
       counts 0, and an item that the noise reference lacks counts 0 there
     - The result lacks the item, or a failed item has no number
   * - ``drc windows``
     - ``N of M`` from the note ``the deck ran on N of the die's M
       windows``, or ``every`` without it
     - The two differ
   * - ``drc drc_violations``
     - The drc check's figure
     - Either side has none
   * - ``drc RULE``, for every rule in either list
     - The rule's markers in ``violations.txt``, 0 where the list has none
     - A list is missing or has a line that is not five words (one row,
       ``drc markers``)
   * - ``CHECK``, for a check that is N/A on either side
     - Its status
     - Either side is not N/A
   * - ``CHECK``, for a check that one of the reports lacks
     - ``missing``
     - Always

A missing ``report.json`` stops the summary with an error, as a missing
input of any other bar does. The start's decks give one line among the
notes (each check's status, and drc's figures and windows) and are no bar.


Comparison run
--------------

The comparison run shows what OpenROAD's own post-route repair reaches on the
same start with the same cells. ``scripts/compare_repair.tcl`` runs it from a
run file, and the judge times its routed result as it times ecofix's. It is
reported beside the result and is no bar.

Each mode is first timed in a process of its own with every corner loaded, and
the repair works in the mode with the most negative setup TNS. OpenROAD does
not time a second mode in the same session correctly (with ``func`` loaded
first, the reduced fft's ``half/slow`` read -783 ps of setup WNS where the
judge reads -5.58 ps), and a repair at one corner at a time could break the
other corner. The other mode's violations stay as the start has them.

The repair session reads each corner's Liberty and the start database and
removes the fill. It estimates every net from placement with the run file's
layer RC and then reads each corner's SPEF over the estimates, so that the
resizer times the start on its extracted parasitics and estimates only the
nets that it changes. The SDC is read after the SPEF with ``clock_tree_built``
set, as sign-off reads it. Read before the tree, the SDC sets its port budgets
against an ideal clock edge, and the hold repair then pads the port paths with
delay cells.

Every wire and guide is set aside while the resizer works. With the old
routes in place the resizer takes them for its own global routes, so that its
pin swaps crash and its rebuffering stops on routes that miss the new pins
(RSZ-0074). The repair is ``repair_design``, then ``repair_timing -setup`` with
a margin of 0, ``-repair_tns 100`` and every move on, then ``repair_timing
-hold`` with the run file's ``hold_margin_ps``, with only the run file's cells
allowed. New and resized cells are legalized with every other cell locked.

The route is the ECO route (see Held wires), and it may also reroute the
clock nets that the repair changed. It reroutes a net when its pins changed or
moved:

* every net of a new or moved cell
* every net whose list of pins changed
* every net of a resized cell whose new master differs from the old one in
  outline or pin shapes

A Vt swap keeps its nets' wires, and every other net keeps its wire and its
guides. The routed result is extracted with the run file's rules.

.. list-table::
   :header-rows: 1

   * - File in ``COMPARE_OUT``
     - Contents
   * - ``mode_MODE.log``
     - The timing of the start in one mode
   * - ``repair.log``, ``repair.result``
     - The repair, with the start's and the repaired figures in the repair's
       own timing, and the nets to reroute
   * - ``repaired.odb``
     - The repaired and legalized database before the route
   * - ``final.odb``, ``spef/``
     - The routed result and its extraction
   * - ``judge/``
     - The judge's figures, written by ``make compare``


Worker protocol
---------------

A run is one controller and one timing worker for each scene, each a separate
``openroad`` process. The controller listens on a loopback TCP port and starts
each worker with that port and its scene. A worker connects, sends
``hello SCENE``, and then serves requests until it is told to exit.

Each message in either direction is a decimal byte count, a newline, and that
many bytes of UTF-8. A request is a Tcl script. The reply is a two-element Tcl
list: ``ok RESULT`` or ``error MESSAGE``. The controller sends a request to
every worker before it reads any reply, so the workers run in parallel.
A worker's log goes to ``log/worker_MODE_CORNER.log``, never to the socket.

.. list-table::
   :header-rows: 1

   * - Request
     - Reply
   * - Any ``eco::`` edit command
     - Empty
   * - ``ecofix::worker::trial_begin``
     - Empty. Saves what an undo needs, the parasitics of touched nets included
   * - ``ecofix::worker::trial_undo``
     - Empty. Restores the state at ``trial_begin``
   * - ``ecofix::worker::trial_commit``
     - Empty
   * - ``ecofix::worker::figures``
     - A dict of the scene's figures (as in the report)
   * - ``ecofix::worker::digest``
     - The netlist digest and the digest of the edited nets' parasitics
   * - ``ecofix::worker::memory``
     - The worker's peak resident memory in kB
   * - ``ecofix::worker::exit``
     - Empty, and the worker exits
