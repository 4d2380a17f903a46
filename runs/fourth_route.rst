Fourth route: closure of the third route's misses
=================================================

The frozen RTL was taken from synthesis to a filled GDS with ``make layout`` in
``build/flow`` and put through a whole sign-off run. Each miss of the third route was
taken at its cause: the line store's port registers, the clock trees, the
``frame_sync`` and ``status`` budget, the Metal2 notch, the mutant survivors and the
flow's estimates. Figures before the route are on the flow's placement or global-route
estimates with the RC of ``flow/rc.tcl``, and figures after it on extracted parasitics
with one corner loaded a session.

Flow RC as sign-off reads it
----------------------------

The platform's ``setRC.tcl`` wrote the cut layers' resistance into the database at a
tenth of the technology LEF's (Via1 2 ohm against 20), so every estimate before
extraction read better than sign-off. ``flow/rc.tcl`` now sets the LEF's cut resistances
and layer values fitted net by net to the sign-off SPEF of the third route at the slow
corner (5,279 nets for capacitance, 8,727 for resistance), and the fast corner takes
0.88/1.12 of the capacitance. The placement estimate's wire values are sign-off's R and C
of the nets routed over 200 um, per um of their Steiner trees.

==================  =============  =============  =============  =============
Layer               R before       R now          C before       C now
                    (ohm/um)       (ohm/um)       (fF/um)        (fF/um)
==================  =============  =============  =============  =============
Metal1              8.55           0.69           0              0.126
Metal2              2.54           0.437          0.169          0.142
Metal3              1.54           0.445          0.183          0.149
Metal4              0.63           0.438          0.166          0.175
Metal5              0.68           0.442          0.086          0.225
placement, signal   2.07           1.32           0.173          0.209
placement, clock    2.49           1.23           0.145          0.202
==================  =============  =============  =============  =============

On the third route's final database the worst register endpoint read +0.243 ns at
global route with the old values and +0.237 ns with the new ones, against +0.236 ns in
sign-off. Over nets routed longer than 500 um the global-route estimate of capacitance
went from 0.80 to 1.02 of sign-off's and that of resistance from 1.41 to 1.06. The
placement estimate now reads register slack about 0.05 ns worse than sign-off (median
over the endpoints).

Metal2 notch
------------

The M2.b marker of the third route sat where net4990 reaches pin A of an
``sg13g2_nand2_1`` at (2,605.44, 922.32) um. The Via1 on the pin is on the track grid,
but the wire leaves it 5 nm to the left at x = 2,606.875 um, the centre of the pin,
which spans 1.27 to 1.60 um in the cell. The pin covers only one on-track access point,
so pin access added two more at its centre and at the edges of the enclosure, and the
router drew its wire through one of them. The via pad and the wire then stood 0.205 um
apart, against 0.21 um. Of the 410 signal pin shapes of the 52 cells used, 24 have their
centre 5 nm off a 0.48 um column, so no track offset removes it. The detailed router now
asks for one access point a pin (``-min_access_points 1``), which leaves only on-track
points wherever a pin covers one. A trial detailed route of the third route's global
route with it left no wire point 1 to 9 nm off a track, where the third route's final
DEF had 1,146 of them on 282 nets. The floorplan now lays the 0.48 by 0.42 um tracks
itself (``flow/tracks.tcl``), in place of the global-route stage.

Line store port registers
-------------------------

The nine slew and twelve capacitance misses of the third route were ``channel_word`` and
``macro_word`` outputs driven by ``sg13g2_sdfrbpq_1`` flops far from the macro pins.
``flow/place_line_store.tcl`` now traces each macro's read pins to their registers and
fixes 76 of them a macro on the pin edge for global placement, and the 64
``channel_word`` registers at the east mouth of their channel. Placement and global
route repair to half the Liberty limits (1.25 ns and 0.15 pF), and scan stitching buffers
``scan_en`` and ``test_mode`` from ``sg13g2_buf_2`` up. Trial runs on the committed tree
gave:

=======================================  ================  ==============
Global-route estimate, slow corner       third route       now
=======================================  ================  ==============
``channel_word`` Q slew and load         2.34 ns, 373 fF   0.38 ns, 114 fF
``B_DOUT`` load (limit 64 fF)            63 fF             15 fF
line store pins over a sign-off limit    8                 0
worst ``SCE`` slew (placement, shift)    1.86 ns           0.90 ns
=======================================  ================  ==============

Clock trees
-----------

The third route's raster registers sat up to 23 buffers deep, because the builder
repeated the trunk every 100 um with ``sg13g2_buf_8`` stages on 26 fF. The trees are now
laid out from the data flow (``flow/clock_tree.tcl``, described in the architecture's
clock structure section): a root buffer beside each clock pad, trunks of
``sg13g2_buf_16`` at most 600 um apart to a hub at the centre of each region's sinks,
tiles of at most 600 um with a tap each, and the builder only below the taps. The taps
are levelled with delay buffers, and the macro clock pins hang on true leaves of their
clock. The SDC limits clock-path slew to 0.20 ns.

Two faults of the first trial were mended before this run. The builder left one branch
net in the largest east tile with 32 loads, which is now split behind four buffers. Two
write clock pins of the east macro column had no pixel leaf within 700 um and read
0.26 ns of slew at the typical corner; every macro pin more than 300 um from its leaf
now gets a buffer half way (five pins).

Arrival spread per register region at the slow corner in ``func``, read on the final
databases with the sign-off SPEF and the derates removed, ns (earliest to latest, and the
spread):

=================  ========================  ========================
Region             Third route               Fourth route
=================  ========================  ========================
**raster clock**
east region        3.358 to 3.813 (0.455)    2.765 to 2.979 (0.214)
channel A          3.375 to 3.972 (0.597)    2.829 to 3.473 (0.644)
channel B          3.070 to 3.883 (0.814)    2.875 to 3.399 (0.524)
north band         3.580 to 4.159 (0.579)    3.098 to 3.114 (0.016)
south band         3.514 to 3.721 (0.207)    2.961 to 3.448 (0.487)
macro clock pins   3.532 to 3.687 (0.155)    2.980 to 3.473 (0.493)
offset registers   0.603 to 0.611            on the tree
whole clock        3.070 to 4.159 (1.089)    2.765 to 3.473 (0.708)
**pixel clock**
west strip         3.318 to 3.879 (0.561)    2.555 to 2.741 (0.186)
east region        3.154 to 3.815 (0.661)    2.390 to 2.562 (0.172)
channel A          3.333 to 3.726 (0.393)    2.552 to 2.583 (0.031)
channel B          3.244 to 3.926 (0.682)    2.581 to 2.603 (0.022)
macro clock pins   3.472 to 3.801 (0.329)    2.590 to 2.780 (0.190)
whole clock        3.154 to 3.970 (0.815)    2.390 to 2.780 (0.391)
=================  ========================  ========================

Every region but the channels now lies within 0.22 ns. The pixel clock met the 0.404 ns
that the skew script then applied to it, though not its present limit of 0.3 ns. The
raster clock does not. Its taps were levelled on the placement estimate, and the trunks
that reach channel A, the south band and the macro row between the channels cross macro
rows 2 and 3 in one 820 um wire, which the router takes around the macros. Those regions
arrive up to 0.5 ns after the east region, and the six trunk
inputs at the end of such wires read up to 0.670 ns of slew at the slow corner against
the 0.20 ns clock-path limit. The estimate had them at 0.190 ns. Channel A and the south
band also hold early registers from the east region's levelled taps, which widens their
own spread. Raster insertion is 3.473 ns against the quarter period of 2.5 ns.

Output budget of ``frame_sync`` and ``status``
----------------------------------------------

With the pads 100 um apart and the three registers straight on the ``raster_clk`` pad
net, a trial of the new tree on a placement without the line store changes still missed
by 0.15 ns on the placement estimate:

.. code-block:: text

     2    0.244    0.398    0.297    0.297 ^ raster_clk (in)
     4    0.097    0.285    0.218    0.516 ^ u_pad_n_raster_clk/p2c (sg13g2_IOPadIn)
                   0.218    0.023    0.539 ^ u_core.u_raster_gen.status_q[1]$_DFFE_PN0P_/CLK
     2    0.008    0.064    0.384    0.923 ^ u_core.u_raster_gen.status_q[1]$_DFFE_PN0P_/Q
     1    0.048    0.175    0.300    1.223 ^ _57712_/X (sg13g2_mux2_2)
     2    5.000    2.084    3.635    4.859 ^ u_pad_n_status_1/pad (sg13g2_IOPadOut16mA)
                                    -0.159   slack (VIOLATED)

Moving the registers beside the clock pad made it worse (-0.47 ns at ``status[1]``),
since the data wire then costs more than the clock wire saves, and
``sg13g2_dfrbpq_2`` gained 0.01 ns. The outputs are therefore timed over two raster
cycles with hold on the launching edge, as the reason above the exception in
``constraints/func.sdc`` states. The testbench checks in every run that each of the three
pins holds every value for at least one line, and the Interface specification states
the receiver's uncertainty. The registers now hang on the tree, join the scan chains,
and the ``[[timing.offset]]`` entry is gone.

DAC hold
--------

With the new tree the DAC delay cells at a 0.25 ns pre-route margin left ``dac_d[13]``
0.20 ns short of setup at the slow corner. The margin is now 0.1 ns, as in the routed
ECO, which read +0.19 ns at the guard. The route then took 0.4 ns of DAC hold
(``dac_d`` at -0.318 ns before the ECO), and one ECO round left -0.092 ns; the ECO now
runs up to four rounds on the extracted wires and a hold repair with the fast corner
alone, which read one raster path at -0.032 ns where the two-corner session read
+0.052 ns. Both ended at +0.103 and +0.055 ns in the ECO's own session.

Results
-------

The whole chip was built with ``make layout`` in ``build/flow`` at commit d7710e6, with
the ECO of commit 5ff6dc8 run outside make on the routed database, because the first
ECO pass of this run left ``dac_d`` at -0.092 ns. Worst slack per stage, in ns, raster
clock unless stated:

=====================================  ===========  ==========  ==========================
Stage                                  Setup        Hold        Other
=====================================  ===========  ==========  ==========================
placement                              0.364        0.465       utilization 52.3%
clock trees and three repair sessions  0.085        0.050       643 + 463 + 400 hold
                                                                buffers, 126 DAC delay
                                                                cells
global route and repair                0.036        0.052       overflow 0, 34 hold buffers
detailed route (before the ECO)        -0.128 (3)   -0.008 (2)  0 violations
ECO, three sessions                    0.210        0.052       13 + 17 + 6 hold buffers,
                                                                17 DAC delay cells
ECO route and final reports            0.183        0.027       0 violations, 2.84 m of
                                                                wire, 324,733 vias
=====================================  ===========  ==========  ==========================

The first whole sign-off run (``signoff run signoff/taikodrum.toml -j 8 --record``, 36
minutes) ran every check in every mode and at every corner. Slack, clocks, electrical,
DRC, LVS (25 of 25), IR, routing, antennas, crossings, equivalence, gate-level
simulation, bench, coverage and mutants all passed. Slack, clocks, electrical and DRC
failed only on their stale rows in ``signoff/pending``, so its verdict was SIGNOFF FAIL.
The rows were removed and a second whole run made (``-j 12 --record``, 33 minutes). It
passed 28 checks and failed mutants alone, because the command's proof of the
``modulator`` ``partial_sum4`` bit 2 mutant stopped undecided and the draw read 25 of 30;
its verdict is SIGNOFF FAIL, and ``runs/signoff.csv`` holds its figures:

=======================  ==================  ==================
Figure                   Third route         Fourth route
=======================  ==================  ==================
setup slack              -0.164 ns           +0.183 ns
hold slack               +0.034 ns           +0.027 ns
slew misses              9 pins              0
capacitance misses       12 pins             0
clock-pin slew, typical  288.6 ps (46 pins)  within 150 ps
DRC markers              1 (M2.b)            0
cell area                733,489 um2         792,700 um2
power                    89.4 mW             101.3 mW
static IR drop (VSS)     0.77%               0.47%
mutants                  24 of 30            26 of 30
=======================  ==================  ==================

The project's own scripts on the same database: utilization 54.7%, current density at
most 50.0% of the 70% limit (Metal1), drop at the clock buffers 0.59% (VSS), TopMetal2
spacing, the scan shift through all eight chains and the four-state reset pass. Clock
skew and clock slew fail as described above. ``make own-bad`` showed each of them failing
on its bad input. The IR map of the sign-off run (``make own-ir-map``, typical corner, 1x
power):

.. image:: ir_map_fourth_route.png

Mutants
-------

The ``mbist`` run now makes each macro fail in turn through a model that wraps the kit's
behavioural core, and reads exactly that macro's fail bit through the TAP, which catches
the ``mbist_collar`` fail-value mutant. The ``modulator`` ``partial_sum4`` bit 2
survivor was proved unobservable (runs/mutants.rst) and the sign-off command's own proof
settles it in 3 s. With both, ``signoff run --only design,bench,coverage,mutants``
caught 26 of 30 over all modules and 18 of 20 in control logic, as did the first whole
sign-off run. On a loaded machine the same proof stopped undecided twice (a CI run made
while this route was running, and the second whole run at ``-j 12``), each time with 25
of 30. Its log ends after the bounded check of eight frames, without the induction step
that had settled it in 3 s. The command gives a proof 20 s of CPU, and the same command
run alone took 17.8, 18.6 and 23.2 s. The bar therefore rests on that proof finishing,
because no other survivor has an input that the specification allows to show it; a CI
run on a quiet machine after this route also read 25 of 30.

Not run or still open
---------------------

* Raster skew 0.708 ns against 0.3 ns and insertion 3.473 ns against 2.5 ns, and six
  trunk inputs over the 0.20 ns clock-path limit, all from the trunks that cross macro
  rows 2 and 3. A trunk through the channels, or a tap levelling on routed clock wires,
  is the next step. Both stand in ``signoff/pending``.
* Power rose from 89.4 to 101.3 mW with the new trees, the hold buffers and the line
  store buffering. The virus comparison was not run again on this netlist, so the
  choice of ``virus_luma_inverted`` rests on the third route's netlist.
* The DAC ECO of this run was run outside make with the committed script on the routed
  database; ``make layout`` runs the same steps.
* The trial route of the M2.b cause was not put through the kit's DRC; the fourth route
  was, and has no marker.
* The mutant bar rests on one equivalence proof, as above.
* The kit's extra-rule DRC decks were left out, as before.
