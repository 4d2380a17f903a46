Releases
========

A release is the chip that ``make`` builds from a clean checkout of its commit, judged by
both sign-off configurations (``signoff/taikodrum.toml`` and, on the IR repair's
database, ``signoff/taikodrum_ir_eco.toml``) and by every own script. Release 1.2 is
signed off.

.. list-table::
   :header-rows: 1
   :widths: 7 10 16 19 17 31

   * - Release
     - Commit
     - Run
     - Main configuration
     - IR repair configuration
     - Change from the previous release
   * - 1.2
     - 73acb42
     - `third_release_run <third_release_run.rst>`_
     - **SIGNOFF PASS**, 30 checks, mutants 26 of 30
     - **SIGNOFF PASS**, 31 checks
     - Same chip as 1.1, every database identical by checksum. Adds the guard against
       two makes on one build folder (bd14197). The mutant proof ended in both runs.
   * - 1.1
     - ded7c71
     - `second_release_run <second_release_run.rst>`_
     - SIGNOFF FAIL on the mutant bar alone (25 of 30, proof without a verdict)
     - **SIGNOFF PASS**, 31 checks
     - Repeatable flow (`repeatable_build <repeatable_build.rst>`_), a buffer on each
       ``vid_d[7:0]`` scan-in branch, and the pixel test clock mux moved into the channel
       between macro rows 2 and 3 (`mux_in_channel <mux_in_channel.rst>`_)
   * - 1.0
     - bc20634, judged at 08bf2e0 and 466e607
     - `release_run <release_run.rst>`_
     - SIGNOFF FAIL in three release runs, the last two on the mutant bar alone (25 of
       30)
     - **SIGNOFF PASS**, 31 checks
     - First chip built by ``make`` from a clean checkout. Three flow faults found on
       the way were fixed, and one crossing entry was added for the chain ends.

Releases 1.1 and 1.2 share one final database, which run ``mux_clean_build`` built first.
The routed picture in the README shows it. Release 1.0's chip is in ``layout_release_run.png``:

.. image:: layout_release_run.png

Release 1.2
-----------

One command, ``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
GATESIM_JOBS=11``, built and judged the chip from a clean checkout at 73acb42 in 2 hours
55 minutes on this machine. Every database from synthesis to the final one is identical
by checksum to release 1.1's. Both configurations gave SIGNOFF PASS as release runs. The
main configuration passed 30 checks, ``record`` and the mutant bar (26 of 30, 18 of 20 in
control logic) among them, and the IR repair's configuration passed 31, ``frozen`` among
them. The IR repair found no hot spot and changed nothing. Every own script passed on the
closed and on the repaired database, and ``make`` ended with exit status 0.

The mutant bar of 26 rests on the command's equivalence proof of the ``modulator``
``partial_sum4`` bit 2 mutant, and no other survivor has an input that the specification
allows to show it (runs/mutants.rst). The proof decides the mutant in about 3 s when it
ends, but it runs under a CPU limit of 20 s fixed in its own command line, which
``patience`` does not raise. In fifteen of the twenty-six runs of the mutant check so far
it ended without a verdict and the draw read 25 of 30. Those runs include all three of the
main configuration's whole runs on the build of release 1.0, every whole run on the chips
of runs ``mux_in_channel`` and ``mux_clean_build``, and both of the main configuration's
release runs on the build of release 1.1. In both release runs of release 1.2 it ended.
Nothing in the project made it end, so the two ``tool:`` rows of ``signoff/pending`` stay,
and a run in which the proof does not end reads SIGNOFF OPEN. ``make own-modulator-carry``
(``scripts/modulator_carry.tcl``, also run by ``make ci``) stands in for the proof. With
every input and register of the modulator free, it proves that the carry row of each
lane's reduction is 0 in bits 2 to 0, which is what the mutant's equivalence rests on.

Some figures of the release are not in the README's table. ``raster_clk`` setup inside
the chip is +0.497 ns in the flow's final report, where the DAC output sets the +0.467 ns,
and ``frame_sync`` and ``status`` are timed over two raster cycles. Synthesis gives 35,815
logic cells, and 34,066 remain on the final database. Raster insertion is 1.498 ns at the
typical corner and 1.029 ns at the fast one. The gate-level scan capture covers all 4,073
chain registers in five patterns. The power virus ``virus_luma_inverted`` reads 93.80 mW
on the final netlist, 0.04% above ``virus_preemph``. DRC counts no marker, and the kit's
Pad.fR markers inside the bond pads are not counted. ``make own-bad`` showed each own
check failing on its bad input on the builds of releases 1.0, 1.1 and 1.2.

Release 1.1
-----------

Release 1.1 was built and judged by the same command from a clean checkout at ded7c71, in
4 hours 3 minutes. Its final database is identical by checksum to that of run
``mux_clean_build``. The IR repair's configuration gave SIGNOFF PASS as a release run with
31 checks, and every own script passed on both databases. The main configuration passed
29 checks, ``record`` among them, and failed only the mutant bar, 25 of 30 against 26,
because the proof of the equivalent mutant did not end. ``make signoff`` therefore ended
with an error, and release 1.1 was not signed off by the main configuration. A second
release run of the main configuration on the same build, with little else on the
machine, read the same result. The chip has no hot spot (worst squares 0.537% VDD and
0.493% VSS at 1.25 times the virus power).

Release 1.0
-----------

Release 1.0 is the chip that ``make`` built from a clean checkout at bc20634, judged at
08bf2e0 and 466e607, whose flow, RTL and constraints are those of bc20634. The first adds
one crossing entry for the chain ends into the boundary-scan cells to the sign-off
configuration, and the second records the new layout's figures in ``runs/signoff.csv``.
The steps of ``make signoff`` were run one at a time in the same checkout, with the same
targets. The IR repair's configuration gave SIGNOFF PASS on the repaired database, with
31 checks, ``frozen``, ``lock``, ``record`` and the mutant bar among them, and every own
script passed on both databases. The main configuration failed the mutant bar, 25 of 30
against 26, in all three of its release runs on this build. The first also failed
``record``, because the record still held the seventh route's figures, and the second and
third passed the other 29 checks (runs/release_run.rst). Release 1.0 was made from this
database with that item open, and it was not signed off. The chip has no hot spot (worst
squares 0.492% VDD and 0.399% VSS at 1.25 times the virus power). The comment above
``patience`` in ``signoff/taikodrum.toml`` was corrected after these runs, and no setting
changed.

Three earlier clean builds found three faults that rebuilds from older scan databases had
hidden, and each was fixed in the flow. A fixed DAC register was sized up past its row
end. A scan chain ended on a DAC register whose extra wire took 0.45 ns from the
``dac_d`` budget. The post-route ECO's single route lost 0.18 ns of input hold, so a
second round now follows it. runs/release_run.rst gives each build and its commit.

From release 1.0 to release 1.1
-------------------------------

The flow changed twice between the two releases, and ``make`` builds the chip of release
1.1 from the flow of commit eff84e0:

* Every OpenROAD stage runs through ``flow/openroad.sh``, with address randomization off
  and an environment of fixed content (2ac9de1). A second clean build of the release flow
  had given another chip from global placement on, and so failed the record check on the
  exact count of endpoints under an exception. Two builds of the new flow, from checkouts
  of different path lengths and in different environments, gave identical databases from
  the scan stage to the final one and a GDS identical apart from its dates
  (runs/repeatable_build.rst).
* A buffer beside each ``vid_d[7:0]`` input register drives the branch to its scan chain's
  head (2ac9de1). The input's hold delay cell no longer drives that wire, and the
  post-route ECO's second round finds no hold miss.
* The pixel domain's test clock mux stands in the channel between macro rows 2 and 3, at
  the point from which the farthest pixel sink is nearest, with a trunk from each clock
  root (eff84e0). Placement had left it beside the pixel pad, so in ``shift`` the clock ran
  from the raster root to the west side and back east across the macro block. The pixel
  registers came 0.794 ns after their ``func`` arrival, and on the chip of 2ac9de1 (run
  ``repeatable_build``) ``scan_clk`` skew in ``shift`` at the slow corner read 1.316 ns
  against 1.2 ns, the only own script that failed there. On run ``mux_clean_build`` the
  offset is 0.236 ns and that skew 0.737 ns.

Runs mux_in_channel and mux_clean_build
---------------------------------------

Run ``mux_in_channel`` was built from the scan database of run ``repeatable_build`` with
two ``make`` commands. The second was started while the first was still in the post-route
ECO's second round, so its final stage read the first round's database. That chip lacks
16 slew buffers, one DAC hold delay cell, one antenna diode and 12 resized cells that the
flow gives. Its figures, and the record it wrote at commit a123793, are of that chip
(runs/mux_in_channel.rst). A clean clone at a123793 (run ``mux_clean_build``) then built
the chip that the flow builds. Its databases from the scan stage to the ECO's are
identical to those of ``mux_in_channel``, and its final database differs as stated. Its
hold figure lies 8% from the recorded one, so a release run there could only fail the
record check. The one-command release run was stopped as its main run began, and the
steps of ``make signoff`` were run in that clone with ``--record``.

The main configuration's whole run on ``mux_clean_build`` (``signoff run
signoff/taikodrum.toml --record -j 9``, signoff 1.6d, 48 minutes) read SIGNOFF OPEN. It
passed 28 checks, and only the mutant bar stayed open on its pending row, because the
proof of the ``modulator`` mutant ended at its bound of eight frames (25 of 30 against 26).
Its figures were setup +0.467 ns (DAC output), hold +0.084 ns (``shift``, fast corner),
93.84 mW, static drop 0.43% (VDD), cell area 765,851 um2, clock-pin slew 49 ps, DRC 0 and
LVS 25 of 25, and it wrote the main configuration's rows of ``runs/signoff.csv``. The IR
repair found no hot spot on this chip. Its configuration's whole run with ``--record``
read SIGNOFF OPEN with 29 checks passed, ``frozen`` among them, and the mutant bar open
for the same reason (the proof's log empty), and it wrote the ``taikodrum_ir_eco`` rows.
Every own script passed on the closed chip (``make -k -j3 signoff-own``) and on the
repaired one (``make ir-eco-own``). Run ``second_release_run`` then rebuilt this chip from
a clean checkout at ded7c71 in one ``make signoff SIGNOFF_FLAGS=--release``.

Building a release
------------------

``make layout`` builds the chip from RTL to a filled GDS in ``build/flow``, one database a
stage. On release 1.2 this took 52 minutes to the final database at the default thread
counts (``THREADS=4``, ``ROUTE_THREADS=8``), and 21 more for the stream, seal ring and
fill. The figures repeat at those counts, and other counts were not compared. The clock
taps are levelled at the tree, again on the global route (``flow/clock_level.tcl``) and
once more on the extracted routed chip (``flow/eco_clock_level.tcl``). After the route, a
scripted ECO stage (``flow/eco_clock_level.tcl``, ``flow/hold_eco.tcl``,
``flow/eco_route.tcl``) repairs slew, setup and hold on extracted parasitics and routes
the chip again on the kept guides, in two rounds, the second on the wires of the first.

``make ci`` is the test that ``.ci/run`` starts at every landing. It runs ``signoff run
--only lock,design,bench,coverage,mutants``, the modulator carry proof, the flow through
global placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), ``signoff run --early`` on the placed
database and ``scripts/check_floorplan.tcl``.

``make signoff`` builds what is missing and runs the main sign-off configuration (27
minutes at ``-j 10`` on release 1.2). The project's own checks (``make signoff-own``,
which also draws the IR map and runs the gate-level scan capture and BIST, about 45
minutes at ``-j 3``) then run beside
the IR repair and its configuration's sign-off run, and last the own checks run on the
repaired database. A failing step does not stop the later ones, and ``make signoff`` then
fails at the end. ``SIGNOFF_JOBS`` sets the sign-off command's jobs. A second top-level
``make`` in the same checkout stops at once while the first is still running
(``flow/make_lock.sh``), because it would build from the first one's intermediate
databases, and ``MAKE_LOCK=off`` skips that check.
``SIGNOFF_FLAGS=--release`` makes both sign-off runs release runs, in which nothing may be
open. The hot-spot IR repair is a scripted ECO on the routed database (``eco/``, ``make
ir-eco``) with its own sign-off configuration, ``signoff/taikodrum_ir_eco.toml``, which
freezes the ports, pins, outline and logic of the closed chip. The plan derives its
thresholds (Power grid, Hot spots). Other targets are described where they are used: ``make ir-eco`` in
runs/ir_eco.rst, ``make virus-compare`` in runs/power_virus.rst, and ``make views``,
``make views-bad`` and ``make output-change`` in doc/integration.rst.

The README's picture is the flow's own picture of the routed database, shrunk to 600
pixels::

    $PYTHON_EXE scripts/layout_picture.py build/flow/reports/route.png runs/layout.png 600
