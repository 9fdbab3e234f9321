# ecofix

ecofix is a post-route timing ECO tool for routed, extracted ASAP7 blocks,
written in Tcl on OpenROAD. It clears slew, capacitance and hold violations and
cuts setup TNS at the slow corner, in both modes of a block, with edits that fit
legally. Every edit carries its reason, and the change list replays on a fresh
copy of the start database.

The tool is specified in `doc/specification.rst`, its internals in
`doc/internals.rst`, and the review of its plan in `doc/design_review.rst`. The
fft test block is specified in `doc/fft.rst`.

## Installing

You need OpenROAD, OpenSTA (`sta`), Yosys, Verilator, `signoff` and
OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`), and tcllib. The CI
script `.ci/run` installs the Debian packages it needs and checks for the rest.

Make `build/` a link to a folder with room (a full-size fft takes about 20 GB):

    ln -s /var/cache/ecofix-build build

## Running

    bin/ecofix report RUNFILE
    bin/ecofix run RUNFILE
    bin/ecofix run RUNFILE -no_route
    bin/ecofix replay -db START -changes LIST -out DB

## Testing

The test command is:

    make ci

It runs the unit tests on the small cases, then takes the reduced fft through
the stock flow, runs ecofix on it with one routed round, judges the result and
runs the sign-off groups that bear on it. Each stage prints its time.

## Status

Nothing is met yet. See the known issues.

## Known issues

- The tool is not built yet.
- The fft test block is not built yet.
