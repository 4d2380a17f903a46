Second route of the chip
========================

The TAPS = 6 netlist was taken from synthesis to GDS with ``make layout`` in
``build/flow``, with the fixes below in the floorplan, placement, scan, clock-tree,
routing and report stages. Timing after routing is on OpenRCX parasitics, written to a
SPEF and read back, with one corner loaded a session, 5% derate and the
specification's uncertainty. Figures before the route are on the flow's placement or
global-route estimates.

Macro gaps
----------

The floorplan stage now puts a placement blockage over each of the six gaps narrower
than 40 um between two macros, and over the 20 by 20 um square where the column gap
crosses the gap between rows 2 and 3. Global placement then leaves them empty. Repair
still puts wire buffers on long nets across the macro block, whose middle lies about
400 um from a free row, so every legalization now allows 400 um across and 450 um up
and down. The largest move was 393.5 um, at global placement. Global routing converged
after 8 extra iterations with no overflow:

.. code-block:: text

   Total          3532847        388406           10.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3648355 um

The floorplan check now also fails when a gap has no blockage or holds a cell. It was
seen to fail on the placed database of run B (445 cells in six open gaps).

Pad terminals
-------------

``place_bondpad`` left each of the 50 signal ports as a TopMetal2 box on its bond pad.
The floorplan stage now replaces it by a Metal5 box on the pad pin of the pad cell,
which the pad cell carries on Metal2 to TopMetal2. The floorplan check reads the
terminals as well as the wires. It failed on the routed database of run A and the
placed database of run B with ``dac_clk terminal on TopMetal2``, and passes on this run.
Reading a routed database no longer stops the check, because the wires are walked path
by path instead of through their bounding box.

frame_sync and status
---------------------

The three registers are now plain ``sg13g2_dfrbpq_1`` flip-flops outside the scan
chains, which hold 4,070 flip-flops in chains of 508 to 509. The boundary-scan mux drives
the pad with no wire buffer, because the net into the pad is marked do-not-touch. The
tree moves behind ``raster_root_buffer`` beside the ``raster_clk`` pad, so the pad pin
drives two buffer inputs.

Clocking the registers straight from the pad net was worse than one buffer, because
the registers lie beside their own pads, up to 900 um from the clock pad, and the pad
then drives that wire at a slew of 0.55 ns. On placement estimates:

======================================  ==========  =========  =========
Clock of the three registers            frame_sync  status[0]  status[1]
======================================  ==========  =========  =========
pad net, no buffer                      -0.351      -0.409     -0.430
``sg13g2_buf_8`` beside the pad         -0.319      -0.390     -0.414
``sg13g2_buf_16`` beside the pad        -0.289      -0.358     -0.382
``sg13g2_buf_8`` among the registers    -0.509      -0.490     -0.510
======================================  ==========  =========  =========

The flow keeps the ``sg13g2_buf_16`` beside the pad. After routing the outputs still
miss by 0.15 to 0.18 ns at the slow corner:

.. code-block:: text

   0.297    0.297 ^ raster_clk (in)
   0.155    0.452 ^ u_pad_n_raster_clk/p2c (sg13g2_IOPadIn)
   0.161    0.614 ^ raster_offset_buffer/X (sg13g2_buf_16)
   0.020    0.634 ^ u_core.u_raster_gen.frame_sync_q$_DFFE_PN0P_/CLK (sg13g2_dfrbpq_1)
   0.311    0.944 ^ u_core.u_raster_gen.frame_sync_q$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1)
   0.281    1.225 ^ _57711_/X (sg13g2_mux2_2)
   3.624    4.850 ^ u_pad_n_frame_sync/pad (sg13g2_IOPadOut16mA)
           -0.150   slack (VIOLATED)

The budget in the plan counts 0.18 ns for the clock pad, but the ``raster_clk`` pin
alone takes 0.30 ns, because the constraints drive every input, the clock included,
from an ``sg13g2_buf_4`` into the 0.24 pF of the pad. Without the buffer and with no
clock wire the path would still end within about 10 ps of the 4.70 ns. The budget needs
a decision in the plan.

DAC hold
--------

The fast-corner session of the tree stage puts delay cells between each DAC register
and its boundary-scan mux with ``insert_buffer``, one round at a time, until every pin
has 0.1 ns of hold. The last step takes ``sg13g2_dlygate4sd2_1`` or ``sd1_1`` where less
than 0.25 ns is missing. A separate session with the slow corner alone stops the flow
when the DAC setup slack falls below 0.3 ns. Each cell costs about 2.5 times its
fast-corner delay in slow-corner setup, which the first attempt with ``sd3_1`` alone
showed: 147 cells brought hold to at least 0.12 ns and setup to -0.80 ns.

The forwarding buffer and the 20 registers were on eleven leaves, and the 5%
derates of the separate branches cost about 0.3 ns of hold and as much setup. They now
share three leaves below one new buffer. The hold miss before the cells fell from
1.64 to 1.28 ns, and 127 cells brought it to at least 0.13 ns with 0.58 ns of setup on
placement estimates. After routing three pins still miss by up to 0.09 ns at the fast
corner, while setup keeps 0.67 ns at the slow corner.

Clock skew
----------

The macros had a tree of their own, four buffers deep against sixteen for the
registers. The clock-tree stage now takes their 32 clock pins off before the tree is
built and hangs each on the nearest register leaf of its former net that drives fewer
than 8 pins. In front of each clock gate, buffers are inserted until the registers
below it are within 0.05 ns of the others. The flow's own estimate put the BIST
engine's registers 0.28 ns behind the others, so none was inserted. By
``scripts/clock_skew.tcl`` on placement estimates, slow corner, ``func``:

============  ==============  ===========  =================  ==============
Clock         Run A skew      Run A sinks  This run skew      This run sinks
============  ==============  ===========  =================  ==============
raster_clk    1.144 ns        2,708        0.654 ns           3,347
vid_clk       0.911 ns        755          0.136 ns           755
============  ==============  ===========  =================  ==============

The macros now arrive within 10 ps of the register mean. The remaining raster skew is
the BIST engine, whose registers arrive 0.42 ns early by this estimate and late by the
flow's own. The two estimates differ on the long root wire (0.10 against 0.42 ns), so
the gate balancing must be judged on extracted parasitics.

The macro clock pins no longer arrive early, so the macros' own hold time (0.86 to
0.99 ns at the slow corner) must come from the data path. Hold repair before routing
works on estimates that are slower than the routed wires, and after routing 19 paths
into the macros' write-data inputs miss hold by up to 0.40 ns at the slow corner.

Antennas
--------

Global routing repairs antennas with jumpers first (81 jumpers on 62 nets) and then
with diodes (182). After detailed routing, each round of diodes is legalized again with the
flow's wider reach if the placer stops with DPL-0036, and the stage ends with
``check_placement``. Two rounds left no violation (11 nets and 16 diodes, then 1 net
and 1 diode), and no legalization failed.

Parasitics in the report
------------------------

``extract_parasitics`` alone leaves the timer without parasitics. The reports of the
first route, and the first report of this run, were therefore on wires without
resistance or capacitance:

.. code-block:: text

   Found 43555 unannotated drivers.

The report stage now writes the SPEF, reads it back and stops when a driver with a load
has no parasitics. The check failed on the first database of this run, whose new clock
nets had the names of their buffers, so that the SPEF reader took internal nodes for
instance pins (``pin dac_clock_leaf_1:22 not found``). The nets now end in ``_out``.

Electrical repair after the tree
--------------------------------

Global routing read -1.767 ns of raster setup with 100 failing endpoints. The worst path
had an ``sg13g2_nor2b_1`` driving 0.29 pF at a slew of 3.7 ns, left by legalization after
the hold repair, which had moved cells up to 179 um. ``repair_design`` now runs inside
the incremental global route before hold repair, which also excludes ``dac_d`` there
as in the tree stage. It fixed 29 slew and 45 capacitance violations, and raster setup
then read -0.387 ns on three endpoints (``frame_sync`` and ``status``).

Results
-------

=====================================  ==============  ===============
Stage                                  Runtime         Result
=====================================  ==============  ===============
synthesis                              46 s            35,765 cells
floorplan and power grid               20 s
global placement and pad cells         40 s            52.1%
detailed placement and setup repair    56 s            +0.449 ns
scan stitching                         60 s            8 chains
clock trees and repair                 80 s            399 hold buffers
fast-corner hold and DAC cells         92 s            127 delay cells
global route, repair, antennas         1 min 43 s      overflow 0
detailed route, 8 threads              7 min 47 s      0 violations
antenna rounds and reroute             7 min 27 s      0 antennas
fill cells and outputs                 1 min 47 s
six report sessions                    2 min each
stream, seal ring and metal fill       5 min 50 s
Activ, GatPoly and fine metal fill     over 10 min     not finished
=====================================  ==============  ===============

Wire length is 2.83 m with 307,059 vias.

Timing after routing, worst slack per clock in ns:

==========  ======  ======  =========  =========  =========  =========
Mode        Corner  Clock   Setup WNS  Setup TNS  Hold WNS   Hold fail
==========  ======  ======  =========  =========  =========  =========
func        slow    raster  -0.176     -0.490     -0.077     2
func        slow    vid     5.414      0.000      -0.395     19
func        slow    dac     0.671      0.000      1.725      0
func        slow    tck     4.775      0.000      0.268      0
func        fast    raster  2.639      0.000      -0.253     11
func        fast    vid     6.501      0.000      -0.257     15
func        fast    dac     3.303      0.000      -0.090     3
func        fast    tck     6.612      0.000      0.013      0
shift       slow    scan    10.752     0.000      -1.099     333
shift       fast    scan    15.463     0.000      -0.742     344
mbist       slow    raster  -0.176     -0.490     -0.077     2
mbist       fast    raster  2.639      0.000      -0.253     11
==========  ======  ======  =========  =========  =========  =========

In ``mbist`` every clock reads as in ``func`` at both corners. In ``shift`` the pixel
registers hang on ``raster_clk`` behind the test clock mux, which the tree feeds from a
leaf, so they arrive about 1.8 ns after the raster registers. Every chain link from a
raster to a pixel register then misses hold. No stage of the flow repairs hold in
``shift``.

Against the first route, whose routed timing was read without wire parasitics and is
marked with an asterisk:

=============================================  ============  ==========
Item                                           Run A or B    This run
=============================================  ============  ==========
global route overflow                          9,671         0
largest move at a legalization after the tree  733 um        179 um
signal terminals above Metal5                  50            0
antenna diodes left unplaced                   1 (run B)     0
``frame_sync`` and ``status`` setup (ns)       -0.164 \*     -0.176
``dac_d`` hold, fast corner (ns)               -1.317 \*     -0.090
``dac_d`` pins missing hold                    20 \*         3
raster skew, placement estimate (ns)           1.144         0.654
pixel skew, placement estimate (ns)            0.911         0.136
=============================================  ============  ==========

Open and unchecked
------------------

* ``frame_sync`` and ``status`` miss the 5.0 ns output budget by 0.15 to 0.18 ns. The
  plan's budget leaves out the 0.30 ns of the clock pin.
* Hold after routing misses on 21 paths at the slow corner, 19 of them into macro
  write-data inputs, and on 26 at the fast corner, among them the macro read-data
  registers of the BIST collar and 3 ``dac_d`` pins by up to 0.09 ns. Hold needs a repair
  on extracted parasitics after routing, or a margin at the macro pins before it.
* Hold in ``shift`` (333 endpoints, -1.10 ns). The test clock mux should take
  ``raster_clk`` from the root of the tree, and the tree stage should repair hold in
  ``shift`` as well.
* 8 slew and 15 fanout violations off the pads, on nets that diodes and hold buffers
  were added to after the last electrical repair.
* The BIST engine branch is balanced on an estimate that disagrees with the skew
  script by 0.7 ns. Raster skew is 0.654 ns against the 0.3 ns target.
* The fill step of the stream had not finished after 10 minutes, so this run has no
  checked GDS yet. Sign-off, DRC, LVS, IR drop and the project's own scripts were not
  run on this database.

Hold closure after routing
--------------------------

The run was repeated from the clock-tree stage in ``build/hold`` with three changes
for hold in ``shift`` and ``func``.

The test clock mux took ``raster_clk`` from ``clknet_1_0_2_raster_clk_in``, a branch of
the tree of the non-register sinks, so in ``shift`` the pixel registers hung about 1.8 ns
below the raster registers:

.. code-block:: text

   0.211    1.818 ^ clkbuf_1_0_2_raster_clk_in/X (sg13g2_buf_8)
   0.505    2.323 ^ u_core.u_pixel_clock_mux.u_mux/X (sg13g2_mux2_2)
   0.644    4.961 ^ clkbuf_leaf_186_u_core.pixel_clk/X (sg13g2_buf_8)
           -1.099   slack (VIOLATED)

The clock-tree stage now connects the mux input ``A1`` to ``raster_root_buffer_out``.
A second session of the stage then reads the ``shift`` constraints, in which
``scan_en`` is free, and repairs hold at both corners with a margin of 0.05 ns. On
placement estimates it found -0.521 ns (slow) and -0.567 ns (fast) on 536 and 580
endpoints and inserted 953 buffers (0.6% of the area). Raster
setup at global route was unchanged (-0.388 against -0.387 ns).

Hold repair before routing works on estimates, so a hold ECO was tried on the routed
database. It takes three sessions, each on OpenRCX parasitics written to
a SPEF and read back:

================  =========  ====================================  ============
Session           Corners    Repair                                Cells added
================  =========  ====================================  ============
``func``          slow fast  ``repair_timing -hold``, ``dac_d``    11
                             excluded
``shift``         slow fast  ``repair_timing -hold``               33
``func``, DAC     fast       delay cells at the ``dac_d`` pins     10
================  =========  ====================================  ============

Every repair runs between ``global_route -start_incremental`` and
``-end_incremental`` and is legalized. The wires of each net whose pins changed, or
whose cells were added, moved or resized, are removed. The last session routes the open
nets with ``detailed_route`` and repairs antennas as the route stage does. The margin
is 0.03 ns, because buffer nets have no extracted parasitics until they are routed.

A detailed route on a routed database read back from disk stopped at the first
iteration on nets into macro and pad pins, touched or not:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(619.47, 940.9) end=(619.68, 943.2), layer Metal2 on net net486
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2014.32, 319.855) end=(2004, 321.72), layer Metal3 on net tdo_en_out

Removing the wires of the 31 nets named and routing again stopped on 28 others, all on
the macro pin rows (y = 940.9 and 2052.67 um) or at a pad. On ``6_eco_shift.odb`` the
same 28 nets came back in three more rounds after their wires had been removed, so the
wire is not the only source of the message. The last session therefore
also removes the wires of the 2,370 nets on a macro pin or on the core side of a pad
before it routes. The router then did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 329062.
   [INFO DRT-0199]   Number of violations = 325437.

These are the first two iterations, and a second attempt gave the same first figure. The
ECO was stopped there, so this run has no routed ECO database, and ``final.tcl`` and the
report sessions were run on ``6_route.odb`` instead.

The routed database of this run, before the ECO, against the second route. Both are on
extracted parasitics from the report sessions. Slack is in ns, with the number of
failing hold endpoints in parentheses:

======  ======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Clock   Setup before    Setup after     Hold before     Hold after
======  ======  ======  ==============  ==============  ==============  ==============
func    slow    raster  -0.176          -0.178          -0.077 (2)      -0.146 (10)
func    slow    vid     5.414           5.362           -0.395 (19)     -0.392 (15)
func    slow    dac     0.671           0.666           1.725           1.716
func    fast    raster  2.639           2.637           -0.253 (11)     -0.053 (3)
func    fast    vid     6.501           6.452           -0.257 (15)     -0.264 (15)
func    fast    dac     3.303           3.301           -0.090 (3)      -0.093 (3)
shift   slow    scan    10.752          10.666          -1.099 (333)    -0.392 (25)
shift   fast    scan    15.463          15.396          -0.742 (344)    -0.264 (37)
======  ======  ======  ==============  ==============  ==============  ==============

In ``mbist`` every clock reads as in ``func`` at both corners. The remaining misses in
``shift`` are the same paths as in ``func``, from the pixel registers into the macro
write-data pins.

Repair on the extracted parasitics of this run, with the new nets still unrouted and
without parasitics, reached these figures in the ECO sessions:

===========================  ==================  ==================
Session                      Before              After
===========================  ==================  ==================
``func``, slow and fast      -0.392 (39)         0.037 (0)
``shift``, slow and fast     -0.548 (51)         0.045 (0)
``dac_d``, fast              -0.093 (3)          no report
===========================  ==================  ==================

Open and unchecked
^^^^^^^^^^^^^^^^^^

* The hold ECO does not route. The cause of DRT-1010 on read-back wires into the macro
  pins was not found, and a route that removes those wires leaves over 300,000
  violations. The ECO script is therefore not part of the flow, and ``7_final`` is built from
  ``6_route.odb``.
* The ECO figures above rest on unrouted buffer nets and were not confirmed by a
  report session.
* The shift repair before routing added 953 buffers. Whether the pixel tree on the root
  buffer is now early or late against the raster tree in ``shift`` was not measured.
  Choosing the mux input by the mean register arrival in ``shift`` could save most of
  these buffers.
* ``frame_sync``, ``status``, the clock skew and the GDS remain as listed above.
