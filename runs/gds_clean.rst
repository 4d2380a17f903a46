Clean GDS of run A
==================

The GDS of run A was streamed again from the routed database of the first route, with
the Activ and GatPoly fill and the metal fill reworked. The database, its cells and its
wires are unchanged, so the stream, the seal ring and the kit's metal fill are the same
as before and only ``flow/fill.py`` produces new shapes.

.. code-block:: sh

   make BUILD=build/gds/v2 build/gds/v2/7_final.gds
   run_drc.py --path=build/gds/v2/7_final.gds --topcell=taikodrum --density_only --density_thr=3
   run_drc.py --path=build/gds/v2/7_final.gds --topcell=taikodrum --table=metal1 --table=metaln \
       --table=metalnfiller --no_feol --no_density --disable_extra_rules --mp=2
   run_drc.py --path=build/gds/7_final.gds --topcell=taikodrum --table=activfiller \
       --table=gatpolyfiller --no_beol --no_density --disable_extra_rules --mp=2
   signoff run signoff/taikodrum.toml -D build=build/gds --only drc,lvs --out build/gds/signoff -j 6
   signoff run signoff/taikodrum.toml -D build=build/gds/v2 --only lvs --out build/gds/v2/signoff -j 2

``build/gds`` holds the first version of the new fill and ``build/gds/v2`` the final one.
They differ only in where the fine metal squares stand, so the front-end results of the
first apply to both.

The GDS rule of the Makefile is now two targets. ``7_metal_fill.gds`` holds the stream,
the seal ring and the kit's metal fill (5 min 24 s), and ``7_final.gds`` adds the flow's
own fill and checks the keep-out (8 min 7 s), so a change of ``flow/fill.py`` no longer
repeats the first three steps.

LVS shorts and front-end fill rules
-----------------------------------

The first sign-off run found the flow's own Activ and GatPoly fill inside the rows:

.. code-block:: text

   fail shorts: 37337 shorts: VDD [_26229_/VDD (854.64, 1929.69)] with VSS [_26229_/VSS (854.64, 1929.69)], ...
   fail devices: 84791 devices or device layers are drawn outside the netlist's cells: diffusion or poly over a cell at (2063.00, 2543.90), ...

The fill script skipped every cell whose name contains ``FILL`` when it collected the
occupied area, to leave out the kit's metal fill cells. That also dropped the 687,441
``sg13g2_fill_2`` and 11,703 ``sg13g2_fill_1`` filler cells, which cover 4.35 mm² of the
rows, so fill tiles were placed over the fillers beside every logic cell. The extraction
joined that fill to the cells' own diffusion, which tied VDD to VSS in cells such as
``_26229_`` and merged the inner nodes of neighbouring fillers. The same tiles broke
AFil.c, AFil.c1, AFil.d, GFil.d and GFil.e against the cells' own layers.

Every instance except the seal ring, vias and fill patterns now counts as occupied,
fillers, pads and bond pads included. Its GDS bounding box holds all of its layers (the
well of a standard cell reaches 0.24 um past its site), and the keep-out is that box
grown by 1.1 um, the largest distance of AFil.c, AFil.d, GFil.d and GFil.e. Fill also
stays 2 um inside the seal ring and 1.1 um outside the north-east keep-out.

The free area outside cells is only about 1.2 mm², the channels around the macros, the
gap between the core and the pad ring, and the ends of the rows. The old tile (an Activ
square of 3.4 um and a GatPoly bar of 1.4 by 3.4 um in 10 by 5 um) would give 35.4%
Activ and 15.7% GatPoly there, too close to the limits of 35% and 15%. The new tile is
5 by 10 um with an Activ bar 4.84 um high below a GatPoly bar 4.13 um high, both over the
full tile width, so a row of tiles draws two long bars that stay under the 5 um width
limit of AFil.a and GFil.a. Activ and GatPoly fill never overlap, so no dummy transistor
is drawn. Places too small for a tile get a 4.16 by 4.58 um Activ square.

Metal density
-------------

The kit's ``filler.py`` places 1 um squares on a fixed grid with 1.5 to 2.0 um between
them, and needs about 1.84 um of clear space at a grid point. Over the routed east region
that left Metal2 at 8.4% drawn and 9.5% fill in the window from 2,000,1,200 to
2,800,2,000, although a 1 um square fits in another 33.6% of it.

``flow/fill.py`` now looks at the die in squares of 200 um and, where Metal1, Metal2 or
Metal3 covers less than 32% of a square, adds 1 um squares wherever they fit 0.42 um
clear of every wire and fill shape (KLayout's ``fill_region_multi``). Macros and pads
are left out. The first version placed the squares on a fixed 1.42 um grid, which raised
the Metal2 window above only to 24.9%:

.. code-block:: text

   window_bbox_um    : (2000.000,1200.000) - (2800.000,2000.000)
   ratio_percent     : 24.892
   limit_percent     : 25.000 (min)

The final version lets each free polygon take the origin that fits best, and the window
reached 28.5%. The same windows of Metal1 and Metal3 went from 21.8% to 43.9% and from
22.0% to 34.6%.

Pad exits
---------

Pad.fR (a recommended exit of 7 um of metal from the pad opening) marks every pad on
Metal3 to TopMetal1, and 477 and 95 edges on Metal2 and TopMetal2. The same counts come
from a copy of the GDS that holds only the pad cells, I/O fillers, corners and bond pads,
so no routing and no fill of the design takes part. The I/O cell's ``pad`` pin is a
70 by 3 um strip on Metal2 to TopMetal2 at its outer edge, and the cell's own ring metal
starts 4 um further in. The bond pad abuts that strip, so every exit ends after 3 um, and
on TopMetal2 the gaps between the cell's fingers add edges. Exit metal can't be drawn in
the 4 um gap without shorting the pad to the ring.

A trial copy with every bond pad moved 7 um outward and a 70 by 10 um strip on Metal2 to
TopMetal2 between bond pad and pin had no Pad.fR marker on any layer. The bond pad would
then stand 26.6 um from the seal ring. This is a change of the floorplan (bond pad
offset) and of the database (the strip as a pad-net wire), not of the stream, and it was
not made. The sign-off tool's description of its decks says that it notes the markers of
the kit's bond pad against its I/O cell and does not count them. That was not seen here,
because the sign-off DRC run was stopped (below).

Results
-------

Before is the first sign-off run of run A, after is the final GDS.

============================================  ==========  ==========
Item                                          Before      After
============================================  ==========  ==========
LVS shorts                                    37,337      0
LVS devices outside the netlist's cells       84,791      0
AFil.c                                        763,248     0
AFil.c1                                       88,018      0
AFil.d                                        20,654      0
GFil.d                                        388,111     0
GFil.e                                        11,150      0
M1Fil.h windows (min 25%)                     3           0
M2Fil.h windows                               4           0
M3Fil.h windows                               2           0
Activ density (min 35%)                       37.62%      36.26%
GatPoly density (min 15%)                     15.34%      16.21%
Metal1 / Metal2 / Metal3 density              36.6/38.8/  43.8/40.7/
                                              45.4%       47.5%
Pad.fR, Metal2 / TopMetal2 / others (each)    477/95/68   477/95/68
============================================  ==========  ==========

The filler rules of the extended deck (AFil.a, AFil.a1, AFil.b, GFil.a to GFil.c,
GFil.j and the width, space and maximum width of the Metal1 to Metal3 fill) were run
alone on the fill layers of the final GDS and found nothing. The keep-out check passes
on the final GDS and failed on a copy with one Metal2 fill square inside the keep-out.

=======================================================  ===============
Run                                                      Time
=======================================================  ===============
stream, seal ring and the kit's metal fill               5 min 24 s
own fill and keep-out check                              8 min 7 s
density deck, 3 threads                                  14 min 44 s
Activ and GatPoly filler tables, 2 parts                 3 min 48 s
Metal1, Metaln and metal filler tables, 2 parts          8 min 56 s
sign-off front-end deck (first version)                  7 min 13 s
sign-off back-end deck (first version)                   9 min 17 s
sign-off LVS, each version                               23 min 16 s to 23 min 19 s
=======================================================  ===============

Open and unchecked
------------------

* Pad.fR stays at 477, 95 and 68 markers a layer until the bond pads move (above).
* The extended rules of the sign-off deck were stopped after 4 to 22 minutes on the first
  version, because they run on one thread each and take over an hour on this die. The
  sign-off ``drc`` item therefore reads as a failed run, and no whole sign-off DRC exists
  for the final GDS.
* LVS of the sign-off passes every item on both versions (736,461 instances, 37,206 nets
  and 54 ports compared). Its run fails only because the row ``taikodrum:lvs`` of the
  pending list has nothing left under it.
* Global Activ density has 1.26 points of margin. Any growth of the row area takes free
  area from the fill, because fill never enters a row.
