ecofix internals
================

ecofix is a set of Tcl files under ``lib/ecofix`` that every process sources.
``bin/ecofix`` starts the controller as ``openroad -no_init -no_splash -exit
lib/ecofix/main.tcl`` with its arguments in the environment variable
``ECOFIX_ARGS``. Every procedure lives in a namespace below ``ecofix``, and
the edit commands live in ``eco``.

Processes
---------

The controller holds the layout copy of the database, with the slow corner's
Liberty loaded for local delay estimates and no SDC or SPEF. It chooses every
candidate and every place. A timing worker holds one scene: the database, its
corner's Liberty and SPEF and its mode's SDC. Every process removes filler and
decap cells (LEF class CORE SPACER) as it loads.

Extraction runs in a short process of its own that reads the routed database
from its file and writes one SPEF for each corner. The controller then reloads
that database file. It never writes a database from a session that ran
``extract_parasitics``.

Files and owners of the interfaces
----------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``main.tcl``
     - Command line and dispatch of ``run``, ``report`` and ``replay``
   * - ``runfile.tcl``
     - ``ecofix::runfile::read PATH`` returns the configuration dict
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
     - Saved parasitics of touched nets and estimates of new wire
   * - ``changelist.tcl``, ``digest.tcl``
     - The change list, its replay and the digests
   * - ``query.tcl``
     - Worker-side timing queries for planning
   * - ``place.tcl``, ``area.tcl``
     - Free sites, nudges and the area budget
   * - ``electrical.tcl``, ``setup.tcl``, ``hold.tcl``
     - The three repair passes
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
   options {area_pct 3 setup_margin_ps 10 ...}
   output  PATH
   runfile PATH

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
   * - ``ecofix::changelist::round N``
     - Starts round N in the change list
   * - ``ecofix::changelist::routed N NETS``
     - Records the nets whose wires round N destroyed
   * - ``ecofix::route::eco_route CONFIG DB_IN NETS DB_OUT LOG``
     - Destroys the wires of NETS in DB_IN, routes incrementally, restores fill
       and supply connections, and writes DB_OUT. Returns a dict with the
       unrouted nets, the router markers and the retried nets
   * - ``ecofix::extract::spef CONFIG DB SPEF_DIR``
     - Extracts in a process of its own and writes ``CORNER.spef`` for each
       corner
   * - ``ecofix::place::find_site MASTER X Y``
     - A legal origin and orientation for MASTER nearest to X Y (DBU) within
       the search radius, with the nudges it needs, or a ``no_room`` dict with
       its evidence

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
   * - ``ecofix::query::setup_endpoints N``
     - The N worst violating setup endpoints as ``{PIN SLACK}`` pairs
   * - ``ecofix::query::hold_endpoints N MARGIN``
     - The hold endpoints below MARGIN as ``{PIN SLACK}`` pairs
   * - ``ecofix::query::path PIN setup|hold``
     - The worst path to PIN as a list of ``{PIN ARRIVAL SLEW}`` dicts with
       the instance and master of each stage
   * - ``ecofix::query::electrical``
     - Nets that break a slew, capacitance or fanout limit, with their
       figures and limits
   * - ``ecofix::query::pin_slacks PINS``
     - The worst setup and hold slack through each pin
