Third route of the chip and the first whole sign-off
====================================================

The frozen RTL was taken from synthesis to a filled GDS with ``make layout`` in
``build/flow``, with the hold margins, the keep-out rows and a first form of the
post-route ECO below, and the whole sign-off command was run on it. What that run found
changed the ECO and the extraction, and the ECO was run again from the same routed
database in ``build/v5`` (commit 2e295d9). That database is the final chip, and a second
whole sign-off run and the project's own scripts were run on it. Timing after routing is
on OpenRCX parasitics, written to a SPEF and read back, with one corner loaded a
session, 5% derate and the specification's uncertainty. Figures before the route are on
the flow's placement or global-route estimates.

Hold margins before routing
---------------------------

On the routed second route the macros' clock pins arrived up to 0.75 ns after the
registers that write them, against about 0.3 ns on the estimates, and 19 write-data paths
missed hold by up to 0.39 ns at the slow corner. The hold repairs of the tree, shift,
fast-corner and global-route sessions now take 0.5 ns of hold uncertainty at the 32
macro clock pins (``macro_hold_uncertainty`` in ``flow/procs.tcl``, which stops unless it
finds all 32). The sign-off constraints keep the specification's uncertainty. The
fast-corner session keeps 0.15 ns of hold margin in place of 0.1 ns, and 0.25 ns at the
``dac_d`` pins, which had lost up to 0.19 ns to routing.

The DAC setup guard read only the first path group into ``dac_d``, which is the EXTEST
bound on ``tck``, and so checked nothing. It now takes the worst slack over every group.
Routed slack came 0.06 to 0.09 ns above the guard's estimate on the last two routes, so
its floor is 0.05 ns. This run read 0.097 ns at the guard and 0.164 ns after routing.

A trial route with these margins on the second route's floorplan (not kept) took func
hold after routing from -0.392 to -0.062 ns and shift hold from -0.392 to -0.032 ns.

Keep-out rows
-------------

In the trial route's GDS, ``scripts/check_keep_out.py`` failed with ``layer 31/0: 9
shapes``: a cell in the last site of a row beside the reserved corner reaches up to
0.21 um into the keep-out with its n-well. The rows beside the keep-out now stop one site
short. On this run the check passes (``keep-out ... is empty below TopMetal1``).

Hold ECO, first form
--------------------

The second route's ECO removed the wires of the nets it touched and routed again on the
routed database. The router stopped on wires read back from disk (DRT-1010), and with
those nets opened as well it did not converge. The first form of the ECO
stage (``flow/hold_eco.tcl``, ``flow/eco_route.tcl``) worked in four sessions:

================  =========  =======================================  ============
Session           Corners    Repair on the routed wires               Cells added
================  =========  =======================================  ============
``func``          slow fast  ``repair_timing -hold``, margin 0.05 ns  2
``shift``         slow fast  ``repair_timing -hold``, margin 0.05 ns  108
``func``, DAC     fast       delay cells at ``dac_d``, margin 0.1 ns  1
route             slow fast  every signal and clock wire removed,     40 + 5 + 33
                             global and detailed route, antennas      diodes
================  =========  =======================================  ============

Each repair session extracts the wires as they stand, writes the SPEF and reads it
back. The route session removes the wires of all 44,182 non-supply nets and routes the
chip again with the routing stages' settings. It converged as the first route did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10000.
   ...
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.

Because the clock wires are routed again as well, the clock arrivals move, and hold
slack changes by up to 0.2 ns on paths between the raster tree and the pixel tree
behind the test clock mux.

Results of the first ECO
------------------------

=====================================  ==============  ===============
Stage                                  Runtime         Result
=====================================  ==============  ===============
synthesis and mode checks              40 s            35,765 cells
floorplan to detailed placement        1 min 41 s
scan stitching                         53 s            8 chains of 508 to 509
clock trees and three repair sessions  4 min 32 s      1,896 hold buffers, 133 DAC delay cells
global route, repair, antennas         1 min 46 s      overflow 0, 29 hold buffers
detailed route and antenna rounds      12 min 25 s     0 violations, 0 antennas
hold ECO, three repair sessions        3 min 12 s      111 cells
ECO route                              13 min 57 s     0 violations, 0 antennas
fill cells and outputs                 1 min 37 s
six report sessions                    2 min each
stream, seal ring, metal fill          5 min 44 s
Activ, GatPoly and fine metal fill     9 min 56 s      keep-out empty
=====================================  ==============  ===============

The ECO route has 2.78 m of wire and 313,857 vias. Timing in ns, worst slack per clock,
failing endpoints in parentheses; the routed row is from the ECO's first session, on
the routed database before the ECO:

======  ======  ======  ===============  ===============  ===============
Mode    Corner  Clock   Routed setup     Routed hold      Final hold
======  ======  ======  ===============  ===============  ===============
func    slow    raster  -0.150 (3)       0.278            0.285
func    slow    vid     5.387            -0.086 (2)       0.287
func    slow    dac     n/a              n/a              2.149
func    fast    raster  2.672            -0.009 (1)       0.007
func    fast    vid     6.563            0.063            0.053
func    fast    dac     n/a              n/a              0.122
shift   slow    scan    10.647           -0.311 (3)       0.059
shift   fast    scan    15.441           -0.166 (57)      -0.141 (3)
======  ======  ======  ===============  ===============  ===============

Final setup is -0.180 ns at the slow corner in ``func`` and ``mbist`` on ``frame_sync``
and ``status`` (three endpoints), and positive everywhere else. In ``mbist`` every clock
reads as in ``func``.

First whole sign-off run
------------------------

``signoff run signoff/taikodrum.toml -D build=build/flow -j 4`` on this database took
56 minutes (the mutant draw, 3,354 s, is the longest check). Every check ran, in every
mode and at every corner. Structure, equivalence, crossings, gate-level simulation, the
RTL check, routing, power, IR drop and parasitics passed and failed only on their stale
pending rows. LVS passed (25 of 25). What it found:

=============  ===========================================================================
Check          Finding
=============  ===========================================================================
slack          setup -0.097 ns at the slow corner on 8 internal endpoints
               (``u_cfg_regs.working[321]`` to ``u_line_store.read_addr[44]``), which the
               flow's report had at positive slack; ``frame_sync`` and ``status`` -0.195 ns;
               hold in ``shift`` -0.107 ns (fast, 3 endpoints) and -0.063 ns (typical, 2),
               all scan links from ``u_cfg_regs`` and ``u_line_store`` into pixel registers
electrical     10 pins over the slew limit and 16 over 300 fF at the slow corner, on
               ``u_line_store.channel_word`` outputs routed across the macro block
clocks         clock-pin slew 280 ps at the typical corner on 34 of 4,230 pins (at most 150)
drc            M4Fil.h: Metal4 and its fill under 25% in two 800 um windows at
               x = 2,400 um, y = 1,200 and 1,600 um; nothing else is counted
mutants        24 of 30 caught, 3 proved equivalent, 1 set aside (bar 85%)
ir             0.77% drop (VSS), 0.43% (VDD), at 89.4 mW
=============  ===========================================================================

Extraction against sign-off
---------------------------

The flow's report sessions read -0.150 ns of setup at the slow corner before the ECO and
no internal miss, where sign-off read -0.097 ns on internal paths. Two differences in
extraction account for it:

* The platform's ``setRC.tcl`` sets the cut layers' resistance with ``set_layer_rc -via``,
  which writes it into the database: Via1 to Via4 at 2 ohm against the technology LEF's
  20, and TopVia1 and TopVia2 at 0.4 and 0.22 against 4.0 and 2.2. OpenRCX reads them
  from there. Sign-off uses the kit's values.
* Sign-off scales the rules' capacitance by 1.12 at the slow corner and 0.88 at the fast
  one, which its own note states; the flow used the nominal rules at both.

``extract_corner_spef`` in ``flow/procs.tcl`` now sets the cut resistances back from the
technology LEF and scales coupling and ground capacitance with ``adjust_rc`` before it
writes the SPEF. Extracted this way, the same database read -0.10 ns on
``read_addr[44]``, -0.20 ns on ``status[1]`` and -0.11 ns of ``shift`` hold at the fast
corner, each within 5 ps of sign-off. The ECO and report sessions use it.

Clock wires in a fresh global route
-----------------------------------

The three ``shift`` hold misses were at +0.07 to +0.22 ns on the routed database before
the ECO, so the ECO did not touch them. A second ECO with a 0.15 ns margin in ``shift``
(241 hold buffers in place of 108) ended with the same three misses to the picosecond.
The capture clock of ``u_cfg_regs.shadow[320]`` arrived 0.17 ns later after the ECO:
the net ``clknet_5_29_0_u_core.pixel_clk`` above its leaf grew from 941 to 2,064 um and
from 0.19 to 0.40 pF when global routing ran afresh, although the clock wire of the whole
chip grew by only 0.8%. The route session of the ECO therefore no longer runs global
routing. Each repair session runs inside ``global_route -start_incremental`` and
``-end_incremental``, which gives new guides only to the nets it changed, and the route
session removes every wire, keeps every guide and runs only the detailed router. It stops
if a connected net has no guide.

ECO with the guides kept
------------------------

The ECO was run again from the same ``6_route.odb`` in ``build/v5`` with these changes
(commit 2e295d9). Two earlier attempts stopped: with setup repair on both corners,
``dac_clk`` read -4.4 ns at ``dac_d`` from the mixed pad delays and the repair took the
DAC delay cells apart (the DAC session then found -1.04 ns of hold), and with the delay
cells marked do-not-touch the flag stayed in the database and stopped the DAC session
(RSZ-3017). The func session now leaves ``dac_d``, ``frame_sync`` and ``status`` out of
setup repair, holds the delay cells only for that repair, and clears the flag after it.

================  =========  ==========================================  ============
Session           Corners    Repair on the routed wires                  Cells added
================  =========  ==========================================  ============
``func``          slow fast  ``repair_design`` (29 slew, 7 fanout),      10 + 5
                             setup (none found at 0.05 ns), hold
``shift``         slow fast  ``repair_timing -hold``, margin 0.05 ns     81
``func``, DAC     fast       delay cells at ``dac_d``, margin 0.1 ns     1
route             slow fast  detailed route on the kept guides, two      11 diodes
                             antenna rounds
================  =========  ==========================================  ============

The detailed route converged in the same number of iterations as a first route
(10,175 violations after the first, 0 after the seventh) and took 21 minutes with the
antenna rounds. It has 2.78 m of wire and 313,312 vias.

Timing from the flow's report sessions, on parasitics extracted as sign-off extracts
them, in ns with failing endpoints in parentheses. The columns before are read by each
mode's ECO session ahead of its repair (``shift`` after the func session's 15 cells):

======  ======  ======  ============  ============  ============  ============
Mode    Corner  Clock   Setup before  Hold before   Final setup   Final hold
======  ======  ======  ============  ============  ============  ============
func    slow    raster  -0.163 (3)    0.258         -0.164 (3)    0.256
func    slow    vid     4.833         -0.146 (3)    4.909         0.084
func    slow    dac     n/a           n/a           0.122         2.174
func    fast    raster  2.667         0.036         2.662         0.038
func    fast    vid     6.525         0.071         6.442         0.048
func    fast    dac     n/a           n/a           3.089         0.108
shift   slow    scan    10.527        -0.339 (3)    10.529        0.225
shift   fast    scan    15.529        -0.136 (21)   15.475        0.034
======  ======  ======  ============  ============  ============  ============

The three setup misses are ``frame_sync``, ``status[0]`` and ``status[1]``. In ``mbist``
every clock reads as in ``func``. The ECO sessions load both corners and so do not read
``dac_clk``; the DAC session alone read +0.03 ns of hold on ``dac_d[19]`` before its one
delay cell.

Sign-off run on the final chip
------------------------------

``signoff run signoff/taikodrum.toml -D build=build/v5 -j 8 --record`` on this database
took 40 minutes, in every mode and at every corner, and ended ``SIGNOFF OPEN``: 24
checks passed, and mutants, drc, slack, clocks and electrical are open on rows of
``signoff/pending``. Its figures are in ``runs/signoff.csv``.

=============  ============================================================================
Check          Result
=============  ============================================================================
slack          58 of 60 items; setup -0.164 ns only at ``frame_sync`` and ``status`` (slow
               corner, func and mbist, 3 endpoints, 0.479 ns in all); every register path
               met; hold met in every mode and corner, worst +0.034 ns (shift, fast)
electrical     16 of 28 items; slew up to 2.796 ns (limit 2.507) on 9 pins and capacitance
               up to 440.5 fF (limit 300) on 12 pins, all on ``u_line_store``
               ``channel_word`` and ``macro_word`` nets across the macro block
clocks         27 of 30 items; clock-pin slew up to 288.6 ps at the typical corner on 46 of
               4,230 pins (limit 150)
drc            3 of 4 items; one M2.b marker at (2,606.88, 924.12) um, where the route of
               ``net4990`` jogs 5 nm off its track; M4Fil.h is gone; 844 Pad.fR markers inside the kit's bond
               pads are not counted; the extra-rule decks were left out
lvs            25 of 25
ir             0.769% (9.2 mV) at 89.4 mW
mutants        24 of 30 caught (3 equivalent, 1 set aside), 18 of 20 in control logic
=============  ============================================================================

The worst clock-pin slew of the first sign-off run, ``u_vid_rx.stage_data[18]`` at
280 ps, hangs on ``clkbuf_5_2_0_u_core.pixel_clk``, one ``sg13g2_buf_8`` whose 8 sinks
run from x = 497 to 1,714 um along the macro pin row, on 1,422 um of wire in both
databases. The capture registers of ``u_vid_rx`` sit beside the west pads, and the tree
reaches them across the macro block. The ``channel_word`` nets that miss the slew and
capacitance limits are driven by ``sg13g2_sdfrbpq_1`` flip-flops over up to 1,844 um. The
flow keeps every scan flip-flop off the repair's list, so ``repair_design`` cannot size
such a driver up; why it put no buffer on these nets was not traced.

Own scripts
-----------

``make signoff-own`` with ``FINAL_DB`` and ``SIGNOFF_OUT`` on this run, in ``build/own-v5``:

=======================  ========  ===================================================================
Script                   Result    Figure
=======================  ========  ===================================================================
utilization              pass      53.6% of the core less the keep-out (target 53%)
clock skew               fail      raster 1.090, 0.705, 0.521 ns and pixel 0.815, 0.560, 0.438 ns at
                                   the slow, typical and fast corners (limit 0.3 ns, and 0.404 ns
                                   for the pixel clock in the script of that time); insertion 4.16
                                   and 3.97 ns at the slow corner (2.5 and 3.37); shift passes
                                   (scan_clk 1.090 ns against 1.2)
clock slew               N/A       no SDC sets ``set_max_transition -clock_path``
current density          pass      at most 54.4% of the 70% limit (Metal1, VSS), at 1.25 times power
drop at clock buffers    pass      0.547% (VDD), 0.961% (VSS) of 1,329 buffers at 1.25 times power
TopMetal2 spacing        pass      closest 5.00 um between VDD and VSS lines over 50 um
scan shift               pass      pattern 0011 through 8 chains in 517 shift cycles, final netlist
four-state reset         pass      no unknown control output in 800 raster cycles after reset
=======================  ========  ===================================================================

``make own-bad`` failed each of them on its bad input in this session. The TopMetal2
check first stopped on the routed database (``dbWire`` has no ``getShapes`` in Tcl); it
now walks each wire path by path. ``make signoff-own`` also writes the IR map below
(``scripts/ir_map.py``, 10 um squares, worst pin of each square, typical corner, 1x
power).

.. image:: ir_map_third_route.png

Power virus
-----------

``make virus-compare DB=build/v5/7_final.odb SPEF=<sign-off typical SPEF>`` on the final
netlist, with the sign-off run's extracted parasitics:

=======================  ==========  =====
Candidate                Total (mW)  Ratio
=======================  ==========  =====
``virus_luma_inverted``  89.37       1.006
``virus_preemph``        89.32       1.006
``virus``                88.81       1.000
``virus_chroma``         88.07       0.992
``luma_chroma``          87.89       0.990
``random``               87.04       0.980
``virus_subcarrier``     86.12       0.970
``ramp``                 83.20       0.937
``luma``                 80.81       0.910
=======================  ==========  =====

``virus_luma_inverted``, the virus since ``power_virus``, stays the highest, 0.05 mW
(0.06%) above ``virus_preemph``; that margin is below what the window and the
zero-delay activity can resolve. The ratio is to the earlier virus pattern. The first
ECO's netlist gave the same order (89.41 mW). Sign-off's power on the bench's virus
window is 89.38 mW.

Open and unchecked
------------------

* ``frame_sync`` and ``status`` miss by up to 0.164 ns; the plan's output budget needs a
  decision (see ``second_route``).
* The ``u_line_store`` slew and capacitance misses need a stronger scan flip-flop on
  those drivers or a buffer on each net.
* Clock-pin slew at the typical corner and the skew of the raster and pixel trees: the
  ``u_vid_rx`` registers beside the west pads need a branch of their own, and the deep
  raster tree spreads its registers by about 1 ns at the slow corner.
* One M2.b marker, on ``net4990``: the detailed route jogs 5 nm off its track
  (Metal2 from x = 2,606.875 to 2,606.88 um at y = 924.0 um) and leaves a notch that the
  router's own check and sign-off's routing check pass. Rerouting that net by ECO was not
  tried.
* The modulator mutant that a test at the pins could catch has no test yet.
* The extra-rule DRC decks were not run.
* The ECO's setup repair found nothing to do on this database at a 0.05 ns margin, so it
  has not been seen at work.
