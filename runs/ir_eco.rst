IR hot-spot ECO on the fourth route
===================================

The hot-spot repair (``eco/hot_spots.py`` and ``eco/ir_repair.tcl``, driven by
``eco.mk``) was run on the final database of ``fourth_route`` with the IR map of that
route's whole sign-off run::

    make -f Makefile -f eco.mk ir-eco IR_ECO_IR=<fourth route sign-off>/ir
    signoff run signoff/taikodrum_ir_eco.toml -D build=<ECO build> -D start=build/flow/7_final.odb \
        --only grid,ir,power,frozen,routing,parasitics,slack,goals

The plan defines a hot spot as a 10 um square above 18.7 mV or a clock buffer above
14.0 mV, both at 1.25 times the virus power (7/9 of the 2% and 1.5% limits).

Hot spots of the fourth route
-----------------------------

The fourth route has no hot spot, so the ECO changed nothing. The finder's lines::

    VDD worst square 6.84 mV (0.570%) at 2240 1490 um, 0 over 18.67 mV
    VSS worst square 7.08 mV (0.590%) at 1370 2440 um, 0 over 18.67 mV
    VDD 0 cells over 14.00 mV
    VSS 0 cells over 14.00 mV

The VSS peak lies on the first row above the north-east macro (die y 2,441.9). Its rail
has no via stack under the VSS straps that cross it, because pdngen leaves out stacks in
the macro halo, and it is fed from a stack at its west end (x 1,253). Its drop rises from
4.6 mV there to 7.1 mV, against 3.5 mV on the next row up. The VDD peak is not local. It
lies over the east region, whose rows all read 5.7 to 6.8 mV, which is mesh drop. The
third route's 0.77% at 1x (VSS) was on the same row, at 89.4 mW. The fourth route reads
0.47% at 101.3 mW there, and the cause of the change was not traced.

The ECO ran before the template fix described below. Its edit session was run again
with the fixed script on the same map and again reported ``ir_repair: changes 0``. ECO
figures from sign-off's frozen check: 0 cells added, moved, removed or resized and 0
nets rerouted. The edit session removed and the fill stage put back the same 640,751
fill cells.

==============================================  ======================  ======================
Figure                                          Before (fourth route)   After the ECO
==============================================  ======================  ======================
hot squares, VDD and VSS                        0, 0                    0, 0
worst square at 1.25x, VDD                      6.84 mV (0.570%)        6.84 mV (0.570%)
worst square at 1.25x, VSS                      7.08 mV (0.590%)        7.08 mV (0.590%)
sign-off IR at 1x, VDD and VSS                  0.456%, 0.472%          0.456%, 0.472%
hot clock buffers                               0 of 1,653              0 of 1,653
worst clock buffer at 1.25x, VDD and VSS        0.570%, 0.590%          0.570%, 0.590%
current density, share of the 70% limit         50.0% (Metal1, VDD)     50.0% (Metal1, VDD)
setup slack, func and mbist (slow, typ, fast)   0.183, 2.260, 3.233 ns  0.183, 2.260, 3.233 ns
setup slack, shift (slow, typ, fast)            6.748, 7.981, 8.669 ns  6.748, 7.981, 8.669 ns
hold slack, func and mbist (slow, typ, fast)    0.270, 0.151, 0.037 ns  0.270, 0.151, 0.037 ns
hold slack, shift (slow, typ, fast)             0.270, 0.151, 0.027 ns  0.270, 0.151, 0.027 ns
==============================================  ======================  ======================

The sign-off run above passed frozen, parasitics, slack (60 of 60), routing, grid,
power and ir. Goals reported an error only for ``bench_line_cycles`` and
``die_area_um2``, which come from checks that the run left out. The ECO's own goals
passed (``ir_drop_pct`` 0.472 against 1.24 and ``cells_removed`` 0). Of the project's
own scripts on the repaired database, utilization, current density, clock-buffer drop,
TopMetal2 spacing, scan shift and the four-state reset pass.
Clock skew (raster 0.708 ns at the slow corner) and clock slew (six trunk inputs, up to
0.670 ns) fail with the figures that ``signoff/pending`` holds for the fourth route. The
map after the ECO is the same picture as the one before it, byte for byte:

.. image:: ir_map_fourth_route.png

Exercise of the repair path
---------------------------

``make ir-eco-exercise`` runs the same ECO on a copy of the map whose VSS drop is 2.7
times the measured one. Only the finder sees the copy. The repaired chip is judged by a
fresh sign-off IR run at the real power. A second copy, with the VDD drop 2.8 times the
measured one, marks nine squares over the east region on row y 1,490 and drives the
new-strap branch, which the first copy does not reach.

First attempt
~~~~~~~~~~~~~

The first attempt took its via templates from the first stack and the first TopMetal1 to
TopMetal2 via of each net in the database. Those belong to the rings, so the stacks came
out 10 um wide under 4 um straps and the strap's top via 18 by 13.3 um. Sign-off's
routing check found the second on the VDD copy::

    fail shorts: 1 shorts: VDD to VSS on TopMetal1 at 2283.600 1494.995 um

On the VSS copy the two stacks reached 1.0 um from the VDD straps on TopMetal1, under
the 1.64 um spacing. Routing passed there because it leaves supply spacing to DRC, which
was not run. The templates are now taken from the 4 um straps alone, and each new shape is
checked against the other net's supply shapes with its layer's spacing before it is
placed.

That attempt also showed why the ECO needs two rounds. After the first round's route,
sign-off read setup at -0.077 ns on one path in ``u_interp`` (``history[36]`` to
``partial_sum[13]``) in ``func`` and ``mbist`` at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.0767 ns (at least 0), u_core.u_interp.history[36]$_DFFE_PN0P_/Q
        to u_core.u_interp.partial_sum[13]$_DFF_PN0_/D; 1 of 9201 endpoints miss, by 0.0767 ns in all

The repair had timed the nets of the 22 moved clock cells on their old wires and read
+0.221 ns. A second round on the routed wires read the same -0.077 ns from its own
extraction and repaired it to +0.097 ns, so ``eco.mk`` now runs two rounds.

Second attempt
~~~~~~~~~~~~~~

The new-strap branch ran on the VDD copy, with its squares alone given to
``eco/ir_repair.tcl`` and the route of ``flow/eco_route.tcl`` after it, since no cell
changed. It placed two TopMetal1 stubs at x 2,205 and 2,275 from the VDD TopMetal2 strap
above row y 1,493.1, each with a 4 by 4 um top via and one stack onto that rail, and the
stacks that they feed cover the other seven squares. The route ended with 0 violations.
Sign-off passed frozen, grid and routing on the filled database (0 shorts, 0 opens, 0
rule violations). It counted 0 cells changed and 11,850 nets rerouted, because the route
removes every signal wire and routes again on the kept guides, as the post-route stage
does. Power and IR were not run on this copy.

The VSS copy then ran through ``eco.mk`` as it stands, with the fixed templates and two
rounds. The finder marked 8 squares on the row above the north-east macro (up to 19.1 mV)
and 647 cells over 14.0 mV, of which 22 are clock-tree cells. Two stacks went under the
VSS straps at x 1,285.2 and 1,385.2 on that row and reach all eight squares. The 22 clock
cells moved 26 to 51 um (the larger of the two axes) to squares that read 7.5 to 12.2 mV
on the scaled map, and their legalization moved no other cell. The first round added 1
hold buffer in ``func`` and 4 in ``shift``, and its route left the same path at -0.079
ns. The second round resized 2 gates and swapped 4 pins, which gave +0.095 ns on its own
extraction, and found no hold to repair. Both routes ended with 0 violations, the first
after one round of antenna repair on 2 nets. Sign-off passed frozen, parasitics, slack
(60 of 60), routing, grid, power and ir on the filled database.

===========================================  ======================  ======================
Figure (real power)                          Before (fourth route)   After the exercise
===========================================  ======================  ======================
VSS on the row above the north-east macro    up to 7.07 mV           up to 3.17 mV
worst square at 1.25x, VDD                   6.84 mV (0.570%)        6.43 mV (0.536%)
worst square at 1.25x, VSS                   7.08 mV (0.590%)        5.25 mV (0.438%)
sign-off IR at 1x, VDD and VSS               0.456%, 0.472%          0.429%, 0.350%
worst clock buffer at 1.25x, VDD and VSS     0.570%, 0.590%          0.536%, 0.438%
current density, share of the 70% limit      50.0% (Metal1, VDD)     49.8% (Metal1, VDD)
cells added, moved, removed, resized         n/a                     5, 31, 0, 2
nets rerouted, router violations             n/a                     12,851, 0
setup, func and mbist (slow, typ, fast)      0.183, 2.260, 3.233 ns  0.110, 2.260, 3.234 ns
setup, shift (slow, typ, fast)               6.748, 7.981, 8.669 ns  6.736, 7.974, 8.665 ns
hold, func and mbist (slow, typ, fast)       0.270, 0.151, 0.037 ns  0.250, 0.193, 0.065 ns
hold, shift (slow, typ, fast)                0.270, 0.151, 0.027 ns  0.346, 0.193, 0.065 ns
===========================================  ======================  ======================

Sign-off counts 31 moved cells, 22 of them the clock cells. The other nine were not
traced, and the legalization after the timing repairs is the likely mover. The drop fell
on both rails because the moved cells include the clock buffers with the largest current
in the east region, and the two stacks take the row above the macro to the level of the
rows beside it. The map of the exercise's chip, at the real power:

.. image:: ir_eco_exercise.png

Not run
-------

No DRC or LVS was run on any of the ECO's databases, so the spacing of the new supply
shapes rests on the clearance check in ``eco/ir_repair.tcl`` and on the routing check.
No GDS was built from the exercises. A whole sign-off run of
``signoff/taikodrum_ir_eco.toml`` on the repaired chip was started and stopped during its
first checks (lock, design, size, structure, crossings, equiv, bench, placement and
antenna had passed), to leave the machine to the exercises. The repaired chip equals the fourth
route's, whose whole runs are in ``fourth_route``.

Fifth route
-----------

The ECO was run on the final database of ``fifth_route`` with the IR map of that route's
whole sign-off run (``make ir-eco BUILD=build/v6 IR_ECO_INPUT=build/v6/7_final.odb
IR_ECO_IR=<sign-off>/ir IR_ECO_BUILD=build/ir_eco_v6``). It found no hot spot either:

.. code-block:: text

   VDD worst square 6.86 mV (0.571%) at 2240 1490 um, 0 over 18.67 mV
   VSS worst square 5.39 mV (0.449%) at 2030 1000 um, 0 over 18.67 mV
   VDD 0 cells over 14.00 mV
   VSS 0 cells over 14.00 mV

The repaired database therefore equals the closed one, apart from the fill that the final
stage puts back. The first whole sign-off run of ``signoff/taikodrum_ir_eco.toml`` on it
passed 30 checks, frozen among them (0 cells added, removed, resized or moved, 0 nets
rerouted), with setup +0.248 ns, hold +0.101 ns, 0.457% of drop at 101.2 mW, its goals
(``ir_drop_pct`` 0.457 against 1.24, ``cells_removed`` 0), and 26 of 30 mutants. It
failed only on ``record``, because ``runs/signoff.csv`` had no row for this configuration
yet. It was run again with ``--record`` (``-j 12``), which wrote that row and passed 29
checks. That run drew 25 of 30 mutants, the command's proof of the modulator mutant having
stopped at its CPU limit, so its verdict was SIGNOFF OPEN on the tool row of
``signoff/pending``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 304 s
   OPEN  mutants      1 of 2 items passed, 982 s
   PASS  lvs          25 of 25 items passed, 2274 s
   PASS  drc          3 of 3 items passed, 2417 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN taikodrum_ir_eco (not signed off): 29 passed; open: mutants

==============================================  ======================  ======================
Figure, fifth route                             Before (closed chip)    After the ECO
==============================================  ======================  ======================
hot squares, VDD and VSS                        0, 0                    0, 0
worst square at 1.25x, VDD                      6.86 mV (0.571%)        6.86 mV (0.571%)
worst square at 1.25x, VSS                      5.39 mV (0.449%)        5.39 mV (0.449%)
sign-off IR at 1x, VDD and VSS                  0.457%, 0.359%          0.457%, 0.359%
worst clock buffer at 1.25x, VDD and VSS        0.571%, 0.449%          0.571%, 0.449%
current density, share of the 70% limit         48.6% (Metal1, VSS)     48.6% (Metal1, VSS)
setup slack, worst (func and mbist, slow)       +0.248 ns               +0.248 ns
hold slack, worst (func and mbist, fast)        +0.101 ns               +0.101 ns
==============================================  ======================  ======================

On the repaired database the project's own scripts gave the closed chip's results:
utilization, clock-path slew, current density, clock-buffer drop, TopMetal2 spacing, scan
shift, the four-state reset and the modulator carry proof pass, and the raster clock's
insertion delay misses at the slow corner (3.164 ns against 2.5 ns) as on the closed
chip. The gate-level scan capture and BIST runs were not repeated on it, since its netlist
is the closed chip's (runs/gate_level.rst). The map after the ECO is the one before it:

.. image:: ir_map_fifth_route.png

Sixth route
-----------

The ECO ran again on the sixth route's final database (``make ir-eco`` with
``BUILD=build/v8``, ``SIGNOFF_OUT`` at that route's sign-off run and
``IR_ECO_BUILD=build/ir_eco_v8``). It found no hot spot and changed nothing::

   VDD worst square 5.73 mV (0.478%) at 2130 1590 um, 0 over 18.67 mV
   VSS worst square 5.05 mV (0.421%) at 1540 1090 um, 0 over 18.67 mV
   wrote build/ir_eco_v8/hot_spots.txt: 0 hot squares and cells, share 0.778 of each limit

Its configuration's whole sign-off run (``signoff run signoff/taikodrum_ir_eco.toml -D
build=build/ir_eco_v8 -D start=build/v8/7_final.odb -j 10 --record``) passed all 30
checks, frozen and the mutant bar among them, and ended SIGNOFF PASS. Setup, hold, IR,
clock-buffer drop and current density are the closed chip's (runs/sixth_route.rst). The
project's own scripts were not run on the repaired database, since it is the closed
chip's, whose results, the ``shift`` skew miss among them, stand for it.

Seventh route
-------------

On the seventh route's final database (``IR_ECO_BUILD=build/ir_eco_v9``) the ECO found no
hot spot either, and changed nothing (``ir_repair: changes 0``)::

   VDD worst square 5.87 mV (0.489%) at 2150 1700 um, 0 over 18.67 mV
   VSS worst square 5.04 mV (0.420%) at 1540 1090 um, 0 over 18.67 mV

Its configuration's whole sign-off run (``signoff run signoff/taikodrum_ir_eco.toml -D
build=build/ir_eco_v9 -D start=build/v9/7_final.odb -j 10 --record``) passed 29 checks,
frozen, slack, IR, DRC and LVS among them, and failed only the mutant bar: the command's
proof of the modulator mutant left an empty log, and the draw read 25 of 30. When it ran,
``signoff/pending`` held no mutant row, so the verdict was SIGNOFF FAIL; with the row now
listed again (runs/mutants.rst) the same result reads SIGNOFF OPEN. The run was not
repeated.

Release run (release 1.0)
-------------------------

On the final database of run release_run, ``make ir-eco`` in the release checkout
(``IR_ECO_BUILD=build/ir_eco``, with the IR map of the main configuration's first whole
run) found no hot spot and changed nothing (``ir_repair: changes 0``)::

   VDD worst square 5.90 mV (0.492%) at 2110 1810 um, 0 over 18.67 mV
   VSS worst square 4.79 mV (0.399%) at 1660 2040 um, 0 over 18.67 mV
   wrote build/ir_eco/hot_spots.txt: 0 hot squares and cells, share 0.778 of each limit

The edited database went straight to fill and the GDS. Its configuration's record was
written by ``signoff run signoff/taikodrum_ir_eco.toml -D build=build/ir_eco -D
start=build/flow/7_final.odb --record --only ...`` (the figure checks, parasitics and ir),
and its whole run (the same command without ``--record`` and ``--only``) gave
SIGNOFF PASS with 31 checks, frozen, record and the mutant bar among them. The project's own scripts on the repaired database (``make -k
ir-eco-own``, with that record run's parasitics and IR) all passed, with the closed chip's
figures: skew 0.203 ns (raster), 0.266 ns (pixel) and 1.091 ns (``scan_clk`` in
``shift``) at the slow corner, IR 0.393% (VDD) and 0.319% (VSS), and the gate-level
capture and BIST runs. The hand-off views
were built from this database (``make views``) and their check passed.

Release 1.2
-----------

In run ``third_release_run`` (commit 73acb42), ``make signoff`` ran the repair on the final
database with the IR map of the main configuration's release run. The finder marks a
10 um square above 7/9 of the 2% limit (18.67 mV) and a cell supply pin above 7/9 of the
1.5% clock-buffer limit (14.00 mV), both at 1.25 times the virus power. It marked no hot
spot, so the edit session changed nothing and the edited database went straight to fill::

   VDD worst square 6.44 mV (0.537%) at 1550 1890 um, 0 over 18.67 mV
   VSS worst square 5.92 mV (0.493%) at 1600 940 um, 0 over 18.67 mV
   VDD 0 cells over 14.00 mV
   VSS 0 cells over 14.00 mV
   ir_repair: stacks added 0, straps added 0, clock buffers moved 0
   ir_repair: changes 0

The ECO configuration's release run gave SIGNOFF PASS with 31 checks, and its ``frozen``
check counted 0 cells added, moved, removed or resized and 0 nets rerouted. The maps before
and after the repair were drawn by ``scripts/ir_map.py`` from the IR runs of the two
configurations (typical corner, 1x the virus power). The two maps are equal, byte for
byte, because the finder marked no hot spot and the repair changed nothing. The finder,
run again on the IR run after the repair, printed the same four lines. Release 1.1 (run
``second_release_run``) has the same final database and the same figures.

==============================================  ======================  ======================
Figure, release 1.2                             Before (closed chip)    After the repair
==============================================  ======================  ======================
hot squares and hot cells                       0, 0                    0, 0
worst square at 1.25x, VDD                      6.44 mV (0.537%)        6.44 mV (0.537%)
worst square at 1.25x, VSS                      5.92 mV (0.493%)        5.92 mV (0.493%)
sign-off IR at 1x, VDD and VSS                  0.429%, 0.394%          0.429%, 0.394%
worst clock buffer at 1.25x, VDD and VSS        0.476%, 0.448%          0.476%, 0.448%
current density, share of the 70% limit         51.9% (Metal1, VSS)     51.9% (Metal1, VSS)
setup slack, worst (DAC output, slow)           +0.467 ns               +0.467 ns
hold slack, worst (``shift``, fast)             +0.084 ns               +0.084 ns
==============================================  ======================  ======================

Map before the repair (``runs/ir_map_release_before_repair.png``):

.. image:: ir_map_release_before_repair.png

Map after the repair (``runs/ir_map_release_after_repair.png``):

.. image:: ir_map_release_after_repair.png
