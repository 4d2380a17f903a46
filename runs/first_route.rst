First route of the chip
=======================

The back end was run twice with ``make layout``: scan stitching, clock trees, global and
detailed routing, fill cells and the stream with seal ring and fill. Run A started from
the placed database of the first placement (``TAPS`` = 4) and run B from the placed
database of the placement closure (``TAPS`` = 6). Timing after the tree is on
placement-estimated parasitics with both corners loaded. Timing after routing is on
OpenRCX parasitics with one corner loaded a session, so that ``dac_clk`` takes the pad
delay of its own corner. Setup is at the slow corner and hold at the fast corner, in
``func``, with 5% derate and the specification's uncertainty.

Scan chains
-----------

The scan flip-flops of the raster and pixel domains are cut into eight bands from south
to north and walked in 50 um columns from west to east. Chain *n* enters from the
``vid_d[n]`` input pad and leaves through the test mux in front of ``dac_d[n]``. The
157 TAP and boundary-scan registers go back to plain flip-flops. The chain order is
written to ``scan_chains.txt`` in the build folder, one header line a chain (index,
input pin, output pin, length) followed by the flip-flops from the input onward.

=====  =============  ===================
Run    Scan flops     Chain length
=====  =============  ===================
A      3,437          429 to 430
B      4,073          509 to 510
=====  =============  ===================

Global route overflow
---------------------

The first global route of run A did not converge. After 50 extra iterations it stopped
with overflow on every layer, almost all of it in edges of zero capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          422595         80964           19.16%             1 /  4 / 845
   Metal3          748357        132065           17.65%             4 /  1 / 1010
   Metal4         1027335         91979            8.95%             1 /  5 / 3527
   Metal5         1334560        104162            7.80%             3 /  1 / 4289
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion map put 9,103 of the 9,220 overflowing edges over macro rows 2 and 3. The
nets with most overflow had pins at x = 1,248 to 1,253 um or y = 1,495 to 1,502 um,
which is inside the 20 um gaps between the macro columns and between the back-to-back
rows. Placement, tree and repair had put buffers and registers there. The macros block
Metal1 and Metal3 over their whole area and most of Metal2 and Metal4, so a net from a
cell in a gap can only leave along the gap.

The clock-tree stage now puts a placement blockage over every gap narrower than 40 um
between two macros before the tree is built, and legalizes with a displacement of up to
800 um by 200 um, since a cell in a column gap must travel past a whole macro. The cells
moved up to 733 um, which cost about 1.4 ns of setup before repair. The blockage belongs
in the floorplan, ahead of global placement.

=====================================  ==========  ==========
Item                                   Before      After
=====================================  ==========  ==========
global route overflow, run A           9,671       0
global route extra iterations          50          15
raster_clk setup WNS after CTS (ns)    -2.427      -3.887
=====================================  ==========  ==========

Results
-------

================================  ==========  ==============
Stage                             Run A       Run B
================================  ==========  ==============
scan stitching                    46 s        52 s
clock trees and repair            4 min 16 s  4 min 43 s
hold at the fast corner alone     1 min 5 s   36 s
global route and antennas         2 min 45 s  1 min 42 s
detailed route, 8 threads         9 min 46 s  10 min 54 s
antenna repair and reroute        8 min 52 s  failed
fill cells and outputs            1 min 40 s
stream, seal ring, metal fill     7 min 2 s
Activ and GatPoly fill            2 min 3 s
================================  ==========  ==============

Detailed routing of run A went from 10,184 violations after the first pass to none after
the fourth. Antenna repair then found 10 nets, and two rounds of diodes and rerouting left
none. Wire length is 2.91 m, with 274,264 vias.

Timing per clock after the tree (placement parasitics):

============  =====  ==========  ===========  =======  ==========
Clock         Run    Setup WNS   Setup TNS    Failing  Hold WNS
============  =====  ==========  ===========  =======  ==========
raster_clk    A      -3.887      -102.731     95       0.052
vid_clk       A      2.780       0.000        0        0.057
tck           A      3.803       0.000        0        0.052
raster_clk    B      -1.423      -8.798       10       0.049
vid_clk       B      3.761       0.000        0        0.054
tck           B      5.360       0.000        0        0.052
============  =====  ==========  ===========  =======  ==========

Run B missed setup on ``status[1]`` and the other pad outputs after repair. Its global
route converged after 10 extra iterations with no overflow, and raster setup read -2.525
ns on global-route parasitics. Its detailed route reached no violations after seven
passes. Antenna repair then found 17 nets, and the stage stopped because the detailed
placer could not legalize one diode (``ANTENNA_267``, DPL-0036), so run B has no routed
database.

Timing per clock after routing (OpenRCX parasitics, run A):

============  ==========  ===========  =======  ==========  =======
Clock         Setup WNS   Setup TNS    Failing  Hold WNS    Failing
============  ==========  ===========  =======  ==========  =======
raster_clk    -0.164      -0.469       3        0.044       0
dac_clk       3.552       0.000        0        -1.317      20
vid_clk       4.740       0.000        0        0.090       0
tck           5.945       0.000        0        0.050       0
============  ==========  ===========  =======  ==========  =======

The three failing raster endpoints are ``frame_sync`` and ``status[1:0]``. The register
is clocked through ``raster_offset_buffer`` straight from the pad net, as planned, but
the clock pad alone takes 0.43 ns against the 0.18 ns of the budget:

.. code-block:: text

   0.297    0.297 ^ raster_clk (in)
   0.135    0.433 ^ u_pad_n_raster_clk/p2c (sg13g2_IOPadIn)
   0.161    0.594 ^ raster_offset_buffer/X (sg13g2_buf_4)
   0.348    0.942 ^ u_core.u_raster_gen.frame_sync_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.230    1.172 ^ _48338_/X (sg13g2_mux2_2)
   0.136    1.308 ^ wire2652/X (sg13g2_buf_16)
   3.556    4.864 ^ u_pad_n_frame_sync/pad (sg13g2_IOPadOut16mA)
           -0.164   slack (VIOLATED)

Utilization over the core less the keep-out is 50.7% with 36,868 cells, fill aside.
Run A was then taken to GDS.

Sign-off of run A, ``--only placement,macros,grid,routing,antenna``: every item of
placement, macros, grid and antenna passes, and only the pending rows for them fail,
because nothing fails under them any more. Routing passes its router check, opens,
shorts and layers, and fails ``top_layer`` on the 50 pad nets, whose port pins are the
bond pads on TopMetal2. Every routed signal wire is on Metal1 to Metal5.

DAC hold
--------

With both corners loaded, ``dac_clk`` takes the slow pad delay (3.60 ns) at the fast
corner, so the DAC hold read -5.39 ns and the repair inserted 163 buffers that served
nothing. The clock-tree stage now leaves the ``dac_d`` hold out of the two-corner repair,
and a second session with the fast corner alone repairs hold. There the DAC still misses
by 1.29 ns, and ``repair_timing`` inserts nothing on the pad nets. Clock and data leave
through like pads, so the data changes about 0.1 ns after ``dac_clk`` at the pins, where
the DAC needs 1.0 ns. Delay cells for 1.3 ns at the fast corner would add about 3 ns at
the slow corner, where the setup slack is 3.55 ns with one corner loaded. The hold of
``dac_d`` is left open for a decision on the budget.

Keep-out and fill
-----------------

The stream draws the no-fill layers of Activ, GatPoly and Metal1 to Metal5 over the
keep-out. The kit's ``filler.py`` then fills Metal1 to TopMetal2 in 6.5 minutes. Its
Activ and GatPoly step had reached 29 GB after 10 minutes on the whole die and was
stopped, so Activ and GatPoly are filled by the flow's own tiles (an Activ square of
3.4 um and a GatPoly bar of 1.4 by 3.4 um in a 10 by 5 um tile), 2 um clear of every
cell outline. Global Activ coverage is then 37.6% and GatPoly 15.3%.

The keep-out check was seen to fail on a copy of the stream with one Metal1 box inside
the keep-out. On the GDS of run A it failed for real: 67 n-well shapes, 0.16 um wide,
reached into the keep-out from the fill cells at the ends of the rows beside its west
edge, which stop 0.08 um short of it. The final stage now leaves the last site of those
rows empty. A placement blockage there was tried first and dropped, because the
placement stage fixes pad-side cells on those sites. With 67 fill cells left out, the
check passes on the final GDS of run A.

The density deck (``run_drc.py --density_only``, 11 minutes on 4 threads) passes Activ
and GatPoly with this fill and fails the local coverage of Metal1 to Metal3 in 800 um
windows over the east region, where the routed logic leaves the kit's fill squares no
room:

============  ======================  ==========
Rule          Window (um)             Coverage
============  ======================  ==========
M1Fil.h       2000,400 to 2800,1200   21.8%
M2Fil.h       2000,1200 to 2800,2000  17.8%
M3Fil.h       2000,1200 to 2800,2000  22.0%
============  ======================  ==========

Before the own Activ and GatPoly fill the deck also failed AFil.g, AFil.g2 and GFil.g.

Open and unchecked
------------------

* The ``dac_d`` hold at the fast corner, -1.32 ns on all 20 pins.
* ``frame_sync`` and ``status`` miss their output budget by 0.16 ns at the slow corner.
* Raster skew is 2.96 ns at the slow corner. The BIST engine's gated branch runs 1.7 ns
  behind the main tree, and the macros' clock pins about 2 ns ahead of the flip-flops.
* The pad nets fail the sign-off ``top_layer`` check on their TopMetal2 bond pads.
* Timing here is from OpenRCX in the flow, not from sign-off's extraction, and the
  ``shift`` and ``mbist`` modes were not timed after routing.
* Metal1 to Metal3 local density over the east region (table above).
* Run B stopped at antenna repair. The antenna loop must legalize its diodes beside the
  blocked macro gaps.
* DRC and LVS were not run.
