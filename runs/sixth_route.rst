Sixth route: clock trees with fewer stages
==========================================

The fifth route met every clock check but one: the raster clock's latest register was
clocked 3.164 ns after the edge at its pin at the slow corner, against the plan's 2.5 ns.
Its latest path had 0.41 ns of board and pad, 1.0 ns of root and trunks, 0.54 ns of delay
buffers and 0.79 ns in the tile's leaf tree, six buffers deep. This run keeps the RTL, the
floorplan and the placement of the fourth and fifth routes (``4_scan.odb`` was reused)
and rebuilds the chip from the clock tree on with ``make`` in ``build/v7``.

Where the time went
-------------------

The tree stage of the fifth route printed each tap's arrival on the placement estimate.
Every raster tap was levelled to the BIST clock gate's taps in channel B (3.25 ns), while
the latest ungated tap stood at 2.88 ns. Placement had left the gate beside its enable
logic in channel A, 2 mm from the raster pad, and the gated registers in channel B were
fed from there, 1 mm back north. Below each tap the tool's tree builder grew a binary tree,
two branches a level. In the east region the hub stood at the centre of the sinks, so the
trunk to the northern tiles ran 0.9 mm south past them and back.

Changes
-------

All in ``flow/clock_tree.tcl``, with the plan's section "Clock structure":

* The BIST clock gate is moved beside the raster root and fed from the root net. Its
  output buffer is a ``sg13g2_buf_8`` that drives a trunk to each gated tile.
* The east region has a root buffer of its own on the raster pad, which drives a trunk to
  each of its seven tiles and the DAC branch.
* A hub stands at the point of its tiles' spread nearest the root, so that no path turns
  back, and regions far from a root with fanout to spare take trunks straight to their
  tiles.
* Tiles hold at most 448 sinks, and below each tap the flow builds its own tree of eight
  branches a level: leaf groups of at most 7 sinks within 250 um, then groups of at most 8
  within 400 um. The largest tiles are two buffers deep, against five or six.

Tap arrivals of the raster clock at the slow corner, ns (middle of each tap's earliest and
latest register, the level that every tap is brought to):

=====================================  ==============  ==============
Stage                                  fifth_route     sixth_route
=====================================  ==============  ==============
tree, placement estimate               3.253           2.344
global route, trimmed and levelled     3.167           2.228
route, levelled by the ECO             3.214           2.320
=====================================  ==============  ==============

Setup after the ECO's route
---------------------------

The first pass of this run ended at -0.054 ns of setup on two interpolator registers in
channel A (``func``, slow corner, the flow's final report). The ECO's setup repair had
brought them to +0.050 ns, and its route, which lays every signal wire again, took 0.10
ns back. A second pass with a setup margin of 0.15 ns repaired them to +0.163 ns and
ended at -0.023 ns. The path ran through three gates of drive 1 into 0.06 to 0.07 pF at
0.86 to 1.09 ns of slew, so the delay of each followed any change of its wire::

   3    0.071    1.085    0.930    7.143 ^ _54516_/Y (sg13g2_o21ai_1)
   3    0.073    0.861    1.114    8.257 v _54546_/Y (sg13g2_a22oi_1)
   2    0.058    0.898    0.751   10.931 ^ _54622_/Y (sg13g2_o21ai_1)
                                    -0.023   slack (VIOLATED)

116 outputs of the chip were above 0.75 ns at the slow corner. The ECO's ``func`` session
(``flow/hold_eco.tcl``) now holds data nets to 0.75 ns before its setup repair, which
resized 57 cells and added 115 buffers on 136 nets, and keeps the 0.15 ns margin. The
third pass ended at +0.821 ns on ``raster_clk``, and the chip's worst setup is now the DAC
output (+0.250 ns).

==================================  ===========  ===========  ===========
Final report, ``func``, slow        first pass   second pass  third pass
==================================  ===========  ===========  ===========
ECO setup margin                    0.05 ns      0.15 ns      0.15 ns
data-net slew held to               library      library      0.75 ns
``raster_clk`` setup before route   +0.050       +0.163       +0.175
``raster_clk`` setup after route    -0.054       -0.023       +0.821
==================================  ===========  ===========  ===========

Clock wires across rows 2 and 3
-------------------------------

On the third pass, ``scripts/clock_slew.tcl`` found one clock pin over the 0.20 ns limit at
the slow corner in every mode::

   over  gated_0_block_2_tile_1_3/A          raster_clk 0.207 ns, limit 0.200 ns

The gap between the macro columns is blocked for cells, so a trunk that crosses rows 2 and
3 there runs about 830 um with no buffer. With channel A fed straight from the raster
root and the gate's root, six trunks now cross side by side, against two before, and
their far ends read 0.172 to 0.207 ns. The ECO's route (``flow/eco_route.tcl``) now gives
every clock wire longer than 650 um from its driver a non-default rule of twice the width
and spacing on Metal2 to Metal5. Eleven nets took it (the six crossings, two other
crossings of the TAP clock, the south trunk's crossing and two east trunk segments
that legalization had stretched past 650 um). The chip was routed again from the same routed database in ``build/v8``,
where the crossings read under 0.17 ns and the worst clock-path slew at the slow corner
is 0.168 ns at the raster root's input.

Results
-------

The whole sign-off run on the chip of ``build/v8`` (``signoff run signoff/taikodrum.toml
-D build=build/v8 -j 12 --record``, signoff 1.6d) passed every check::

   PASS  slack        60 of 60 items passed, 353 s
   PASS  clocks       30 of 30 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS taikodrum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same run on the third pass's chip (``build/v7``) had passed everything but the mutant
bar, where the proof of the modulator mutant did not finish while the project's own
simulations and the ``build/v8`` route shared the machine (25 of 30). The run on
``build/v8`` was made with nothing else running, and read 26 of 30.

The project's own checks ran on the same database with the sign-off SPEF (``make
signoff-own`` with ``BUILD=build/v8``). All pass but the clock skew in ``shift`` at the
slow corner:

.. code-block:: text

   clock        sinks    min ns    max ns   skew ns     limit    insert  latest sink
   raster_clk    3350     2.077     2.304     0.227     0.300     2.500  u_core.u_preemph.dac_data[3]$_DFF_PN0_/CLK
   vid_clk        755     2.314     2.566     0.252     0.404     3.367  u_core.u_line_store.g_bank[3].u_sram.u_macro/A_CLK
   scan_clk      4105     2.077     3.293     1.216     1.200    10.000  u_core.u_line_store.g_bank[3].u_sram.u_macro/A_CLK SKEW

In ``shift`` the pixel registers take the raster root through the test clock mux, the
mux's 1,975 um trunk and the whole pixel tree, while the raster registers take the raster
tree alone. On the third pass's chip the spread was 1.176 ns. The ECO's wide clock wires
made the trunks that cross to channel A about 0.04 ns faster after the taps had been
levelled, and the BIST collar registers there became the earliest. The route finder
refused the shorter route of the mux's trunk, 1,562 um along the north band and down the
west strip, because 861 um of it lies outside the core rows, where no buffer can stand,
against the 850 um allowed. A further attempt would give the route finder the top row of
the core as a channel, so that this trunk loses a buffer, and would assign the wide-wire
rule at the tree stage, so that every levelling step sees it.

=========================================  ================  ================
Figure, sign-off or own script             fifth_route       sixth_route
=========================================  ================  ================
setup, slow corner                         +0.248 ns         +0.250 ns (DAC)
``raster_clk`` setup inside the chip       +0.248 ns         +0.874 ns
hold                                       +0.101 ns         +0.084 ns
raster insertion, slow (limit 2.5 ns)      3.164 ns          2.304 ns
raster insertion, typical and fast         2.031, 1.395 ns   1.482, 1.016 ns
raster skew, slow (limit 0.3 ns)           0.228 ns          0.227 ns
pixel skew, slow (limit 0.3 ns)            0.254 ns          0.252 ns
``scan_clk`` skew in shift, slow (1.2 ns)  not recorded      1.216 ns
worst clock-path slew, slow (0.20 ns)      0.189 ns          0.168 ns
clock-pin slew, typical (0.15 ns)          met               0.051 ns
power at the virus workload                101.2 mW          93.6 mW
static drop, worst rail, 1x                0.46% (VDD)       0.38% (VDD)
drop at clock buffers, 1.25x               0.57% (VDD)       0.48% (VDD)
current density, worst                     48.6% (Metal1)    42.0% (Metal1)
DRC markers, LVS                           0, 25 of 25       0, 25 of 25
utilization (``check_floorplan.tcl``)      54.7%             54.3%
cell area                                  791,962 um2       771,799 um2
=========================================  ================  ================

Power fell by 7.6 mW, mostly in the clock tree: the flow's own trees use fewer buffers
than the tree builder's, and no longer need 0.54 ns of delay buffers on most taps.

Static drop at the sign-off power, from the sign-off IR run (``make own-ir-map``):

.. image:: ir_map_sixth_route.png

What was not run
----------------

* The power-virus comparison was not repeated on this netlist. ``virus_luma_inverted`` was
  the highest on the fifth route's netlist, by 0.05%.
* The kit's extra-rule DRC decks were left out, as in every whole run.
* ``make signoff`` was not run from a clean checkout. The chip was rebuilt with ``make``
  from the fourth route's ``4_scan.odb``. Since that database was made, the constraints
  gained the clock-path slew limit and ``flow/procs.tcl`` the tree and tap procedures,
  which the stages up to scan do not use, but no clean rebuild has confirmed that they
  give the same database.
