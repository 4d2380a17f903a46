Seventh route: a pixel root for the east region
===============================================

The sixth route passed the sign-off command and every project check but one:
``scripts/clock_skew.tcl`` read 1.216 ns of ``scan_clk`` skew in ``shift`` at the slow
corner, against 1.2 ns. In ``shift`` the pixel registers take the raster root through the
test clock mux, whose trunk runs about 2 mm from the raster pad to the west strip, and
then the whole pixel tree, while the raster registers take the raster tree alone. The
latest sinks were the macros' write clock pins at 3.293 ns, the earliest raster registers
at 2.077 ns.

The trunk to the mux is already as short as the floorplan allows (1,975 um against 1,987
um straight from pad to mux), so the pixel tree itself was shortened. Its east region,
552 of the 755 pixel sinks and the farthest from the mux, was fed through a hub, two
buffers more than a trunk straight from the root. The ``clock_mux`` output now drives a
second root buffer, as the raster pad already does, and it takes a trunk to each of the
six east tiles (``flow/clock_tree.tcl``, ``east_root``). This run rebuilds the chip from
the sixth route's ``4_scan.odb`` with ``make`` in ``build/v9``.

====================================  ==============  ==============
Level of the pixel taps, slow corner  sixth_route     seventh_route
====================================  ==============  ==============
tree, placement estimate              2.806 ns        2.549 ns
route, levelled by the ECO            2.563 ns        2.374 ns
====================================  ==============  ==============

The wide clock wires of the sixth route's ECO were given in the same way (eleven nets).

Results
-------

The whole sign-off run on ``build/v9`` (``signoff run signoff/taikodrum.toml -D
build=build/v9 -j 12 --record``, signoff 1.6d, nothing else running until its mutant check
had ended) passed every check::

   PASS  slack        60 of 60 items passed
   PASS  clocks       30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS taikodrum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same database with the sign-off SPEF (``make
signoff-own`` with ``BUILD=build/v9``) all pass:

.. code-block:: text

   clock        sinks    min ns    max ns   skew ns     limit    insert  latest sink
   raster_clk    3350     2.072     2.306     0.234     0.300     2.500  u_core.u_preemph.dac_data[3]$_DFF_PN0_/CLK
   vid_clk        755     2.154     2.444     0.290     0.404     3.367  u_core.u_line_store.g_bank[3].u_sram.u_macro/A_CLK
   scan_clk      4105     2.072     3.258     1.187     1.200    10.000  u_core.u_line_store.g_bank[3].u_sram.u_macro/A_CLK

The ``shift`` skew improved by only 0.029 ns, against the 0.19 ns by which the pixel taps
came down. The mux now drives two root buffers, and the macros' write clock pins, which
hang on relay buffers half way from their leaves, stay the latest sinks. The margin of
0.013 ns is thin: the route of a later layout can take it.

=========================================  ================  ================
Figure, sign-off or own script             sixth_route       seventh_route
=========================================  ================  ================
setup, slow corner                         +0.250 ns (DAC)   +0.126 ns (DAC)
``raster_clk`` setup inside the chip       +0.874 ns         +0.782 ns
hold                                       +0.084 ns         +0.106 ns
raster insertion, slow (limit 2.5 ns)      2.304 ns          2.306 ns
pixel insertion, slow (limit 3.367 ns)     2.566 ns          2.444 ns
raster skew, slow (limit 0.3 ns)           0.227 ns          0.234 ns
pixel skew, slow (limit 0.3 ns)            0.252 ns          0.290 ns
``scan_clk`` skew in shift, slow (1.2 ns)  1.216 ns          1.187 ns
worst clock-path slew, slow (0.20 ns)      0.168 ns          0.168 ns
clock-pin slew, typical (0.15 ns)          0.051 ns          0.050 ns
power at the virus workload                93.6 mW           93.8 mW
static drop, worst rail, 1x                0.38% (VDD)       0.39% (VDD)
drop at clock buffers, 1.25x               0.48% (VDD)       0.49% (VDD)
current density, worst                     42.0% (Metal1)    42.2% (Metal1)
DRC markers, LVS                           0, 25 of 25       0, 25 of 25
utilization (``check_floorplan.tcl``)      54.3%             54.3%
=========================================  ================  ================

The DAC output's setup fell from +0.250 to +0.126 ns. The clock at ``dac_data[5]`` and at
``dac_clk`` is the same as on the sixth route, and so are the nine hold delay cells and the
boundary-scan logic between the register and the pad driver, but their placement and
wires take 0.126 ns more.

Static drop at the sign-off power, from the sign-off IR run (``make own-ir-map``):

.. image:: ir_map_seventh_route.png

What was not run
----------------

* The power-virus comparison was not repeated on this netlist.
* The kit's extra-rule DRC decks were left out, as in every whole run.
* ``make signoff`` was not run from a clean checkout. The chip was rebuilt with ``make``
  from the fourth route's ``4_scan.odb``, as for the sixth route.
