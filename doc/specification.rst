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
     - Slack that a reroute with no edits can move. Worst endpoints and near
       hold misses are driven past it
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
   * - ``route_retries``
     - 2
     - Routes that a round may try after a failed route check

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

The exit status is 0 on success, 1 when a run ends with a miss, 2 on bad
input, and 3 when the tool itself fails. Bad input stops the run before any edit, with a message that begins
with ``ecofix: error:``, and the input files are never written.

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

``PINS`` is a list of ``INSTANCE/PIN`` names. Coordinates are in DBU, and a
location is the lower-left corner of the placed cell, as in DEF. A cell that
``eco::move`` takes to another row gets that row's orientation.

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
   eco::route -round 1 -nets {n1 n2 n3} -markers 0
   eco::end -digest 9b1c...04

The digest is the SHA-1 of the sorted lines ``INSTANCE MASTER X Y ORIENT``
and ``NET PIN...`` of every instance and net, filler and decap cells excluded.
``eco::begin`` stops a replay on a database whose digest differs. It also
records the run file's route settings, without its file names, so that a
replay routes each round as the run did. ``-markers`` of ``eco::route`` is the
count of router markers after the run's route, which a replay prints beside
its own.
``eco::end`` gives the digest of the netlist and placement after the last
round.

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
   * - ``ecofix::worker::exit``
     - Empty, and the worker exits
