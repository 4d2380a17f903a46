Integration notes
=================

Taikodrum-VTX is placed on the camera board between the image signal processor (ISP) and
a 10-bit video DAC. It takes BT.1120 video and its pixel clock from the ISP, returns
``frame_sync`` so that the ISP can follow the output raster, and drives the DAC with a
forwarded clock. The die is 3,030 um square with 68 pads, and the delivered GDS contains
the pad ring, seal ring and fill. Figures in this chapter come from the final database of
layout run mux_clean_build, the chip that the flow of commit eff84e0 builds from a clean
checkout, and the main configuration's sign-off run on it, unless another run is named. The README lists what is still open.

Pins
----

``doc/pin_list.rst`` gives every pad with its side, order, pad cell, drive, supply and
bond-pad centre. It is generated from the final database by ``make pin-list``, and the
board and the bonding diagram follow it. All signal pads are 3.3 V I/O cells of the
IHP SG13G2 kit. Outputs are specified into a board load of 5 pF each, trace and receiver
included, and the timing at the pins below holds only up to that load.

=====================  ====================================================
Pins                   Board connection
=====================  ====================================================
``vid_clk``            ISP pixel clock
``vid_d[15:0]``        ISP BT.1120 data, luma on ``[15:8]``
``raster_clk``         raster clock oscillator
``frame_sync``         ISP frame synchronization input
``status[1:0]``        host or ISP general-purpose inputs
``dac_clk``            DAC clock
``dac_d[19:0]``        DAC data, two samples a clock
``rst_n``              board reset, active low
``tck``, ``tdo``       JTAG header
``tms``, ``tdi``       JTAG header, with a pull-up each
``trst_n``             power-on reset or a pull-down, and the JTAG header
``test_mode``          tied low, driven only by a production tester
``scan_en``            tied low, driven only by a production tester
=====================  ====================================================

Supplies and power-up
---------------------

=========  ====  ========  =====================
Net        Pads  Nominal   Range timed
=========  ====  ========  =====================
``VDD``    6     1.2 V     1.08 V to 1.32 V
``VSS``    6     0 V
``IOVDD``  3     3.3 V     3.0 V to 3.6 V
``IOVSS``  3     0 V
=========  ====  ========  =====================

Every pad of a net must be bonded and connected. The core supply pads stand on all four
sides and the I/O supply pads on the north, east and south sides. Sign-off took 93.8 mW
over the power-virus window at the typical corner, 37.0 mW of it in the pad cells with
5 pF on every output. The power grid was sized for this load.

The design itself places no order on ``VDD`` and ``IOVDD``. The resets come up in this
order:

#. ``rst_n`` and ``trst_n`` are held low while both supplies rise.
#. ``raster_clk`` must run while ``rst_n`` is low. ``rst_n`` stays low for at least 16
   ``raster_clk`` cycles after both supplies are within range, so that the memory BIST
   sequencer can leave its exit window. ``vid_clk`` need not run.
#. ``trst_n`` stays low for at least 100 ns and rises while ``tms`` is high. Because
   ``trst_n`` has no synchronizer, this keeps the TAP in Test-Logic-Reset at every ``tck``
   edge near the release. The pull-up on ``tms`` gives this when no tester is connected.
#. ``rst_n`` rises. Each clock domain leaves reset on its own clock through a
   two-register synchronizer, and the raster side starts output line 1 in the fourth
   raster cycle after its domain leaves reset. The pixel domain leaves reset once
   ``vid_clk`` runs.

``rst_n`` does not reset the TAP, as IEEE 1149.1 requires, and ``trst_n`` resets only the
TAP. The Interface specification, section Resets, gives what each reset does alone and
the outputs during reset. The first output frame that can carry video is the first whose
decision line sees an input frame start.

Clocks
------

==============  ===================================  ==============  =========  =================
Clock           Source                               Frequency       Timed at   Setup uncertainty
==============  ===================================  ==============  =========  =================
``raster_clk``  oscillator, asynchronous to the ISP  99.0 MHz        10.0 ns    0.300 ns
``vid_clk``     ISP, forwarded with ``vid_d``        74.25 MHz       13.468 ns  0.404 ns
``tck``         JTAG tester                          10 MHz at most  100 ns     3.0 ns
==============  ===================================  ==============  =========  =================

The three clocks are asynchronous to each other. Hold uncertainty is 50 ps on every
clock. The setup uncertainty is all that timing allows for period jitter, so a source
with more jitter than the table gives needs a new timing run. ``raster_clk`` is timed
1% faster than its nominal frequency. The servo absorbs the difference between the
oscillator and the ISP by repeating or leaving out one vertical-blanking line, as the
Interface specification describes, provided that ``vid_clk`` stays between 0.36% below
and 0.088% above three quarters of ``raster_clk``. In the 720p rasters the upper limit is
0.13%. With a ``WIN_LO`` of 0, 1 or 2 the lower limit is 0.10%, 0.17% or 0.26%. Where
``WIN_HI`` is below min(``WIN_LO``, 5) the lower limit is that of a ``WIN_LO`` one less,
except that with a ``WIN_HI`` of 0 and a ``WIN_LO`` of 0 or 1 it is 0.08% (0.05% in 720p).
The Architecture, section Line store and servo, derives these limits.

Every input, the clock inputs included, presents 0.24 pF at its pin (0.240 pF to
0.244 pF over the three corners, from the timing models of ``make views``). Each clock
pad drives its own clock tree on the die, so the board sees only the pad. Sign-off drove
every input from a ``sg13g2_buf_4`` cell (``constraints/common.sdc``), which gives a
sharper edge than a board driver. Slower board edges at ``vid_clk`` and ``vid_d`` were
not analysed.

``dac_clk`` is ``raster_clk`` forwarded through the clock tree and an output pad of the
same type as the data. Outputs use ``sg13g2_IOPadOut16mA`` and are timed into 5 pF.

DAC timing at the pins
----------------------

The DAC samples ``dac_d`` on the rising edge of ``dac_clk``. Each cycle carries two
10-bit samples. ``dac_d[9:0]`` holds the earlier sample and ``dac_d[19:10]`` the later
one, so the DAC must accept two samples a clock and convert at twice the raster clock
(198 MS/s). The chip is timed to the DAC's 4.5 ns setup and 1.0 ns hold at the chip pins
with 0.3 ns of setup uncertainty, so the data must change between 1.0 ns and 5.2 ns
after the ``dac_clk`` edge at the pins.

====================================  =======  ==========
Check at the pins (sign-off)          Corner   Worst slack
====================================  =======  ==========
``dac_d`` setup, DAC setup 4.5 ns     slow     0.467 ns
``dac_d`` hold, DAC hold 1.0 ns       fast     0.102 ns
====================================  =======  ==========

The data therefore change between about 1.10 ns and 4.73 ns after the ``dac_clk`` edge at
the pins. Skew between the ``dac_clk`` and ``dac_d`` traces adds directly to these
figures, so the traces must be routed to matched length. A ``dac_clk`` trace that is
slower than a data trace by more than the 0.102 ns hold slack breaks hold at the DAC.

ISP timing at the pins
----------------------

The ISP must change ``vid_d`` between 1.0 ns and 6.0 ns after the rising edge of
``vid_clk`` at the chip pins, and the chip captures on the next rising edge.

====================================  =======  ==========
Check at the pins (sign-off)          Corner   Worst slack
====================================  =======  ==========
``vid_d`` setup, change by 6.0 ns     slow     5.539 ns
``vid_d`` hold, change from 1.0 ns    slow     0.268 ns
====================================  =======  ==========

``frame_sync`` is high for the whole of output line 1 of each output frame. An ISP that
times its frame from ``frame_sync`` must start its line 1 between 4.05 and 7 output
lines before the rising edge of ``frame_sync`` with the reset window
(min(``WIN_LO``, 5) + 1.05 to min(``WIN_HI``, 5) + 2 lines in general), in every raster. This places the decision
distance inside the servo window. An ISP that starts anywhere else is brought into lock
by repeated lines within one frame time.

The ISP sends configuration packets in the luma byte of vertical-blanking lines. A
change takes effect at an output frame start, and every output frame uses one whole
configuration.

Sampling frame_sync and status
------------------------------

``frame_sync`` and ``status[1:0]`` are timed in one raster cycle against a 5.0 ns output
delay at the ``raster_clk`` pin. Their registers are clocked from a buffer beside the
``raster_clk`` pad, ahead of the raster clock tree. On the final database of run
antenna_build, with the parasitics of its main sign-off run, ``make output-change``
(``scripts/output_change.tcl``) reads the paths launched by ``raster_clk`` into these pins:
they change between 1.55 ns (fast corner) and 4.90 ns (slow corner) after the rising edge
of ``raster_clk`` at its pin. The latest change is 0.20 ns later than the 4.70 ns that the
output delay and the 0.3 ns setup uncertainty allow, so the output delay that holds is
4.79 ns. The miss is listed as open, because the board driver and the output pad into
5 pF alone take 3.93 ns.

===============  ===============  ===============
Pin              Earliest, fast   Latest, slow
===============  ===============  ===============
``frame_sync``   1.547 ns         4.903 ns
``status[0]``    1.549 ns         4.903 ns
``status[1]``    1.549 ns         4.903 ns
===============  ===============  ===============

A receiver must follow these rules:

* A receiver clocked by ``raster_clk`` samples on the next rising edge when its setup
  time and the board's clock skew come within 4.79 ns, and otherwise allows one raster
  cycle of uncertainty in where a change falls.
* A receiver on its own clock synchronizes the pins and allows one raster period plus its
  own sampling period.
* The receiver acts on the level. Every value lasts at least one output line, which is
  2,200 raster cycles in the shortest format (720p60).

``status[0]`` is high after a normal servo decision and low after a repeat, a drop or a
missed frame. ``status[1]`` is high for the output frame after an input frame that
carried a packet with a bad checksum. A slow general-purpose input can read both.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, IDCODE 0x0A7D1001 and a
42-cell boundary-scan register on every signal pad except the clocks and the TAP's own
pins. The Interface specification, section Test access port, gives the instructions and
the order of the boundary-scan cells. No BSDL file is delivered. ``tck`` runs at 10 MHz
at most, ``tdi`` and ``tms`` need 20 ns of setup and hold at the rising edge of ``tck``,
and ``tdo`` is valid 30 ns after the falling edge. ``tdo`` is high impedance outside
Shift-IR and Shift-DR. The kit has no pad with a pull-up, so ``tms`` and ``tdi`` need
pull-ups on the board.

Memory BIST is started with ``MBIST_RUN`` and read back with ``MBIST_STAT``, with
``raster_clk`` running and ``test_mode`` low. Done is set between 10,240 and 10,300 raster
cycles after the Update-DR that started it. The active picture is undefined while BIST
runs, and sync and burst continue on the DAC pins.

For scan, a production tester sets ``test_mode`` to 1 and clocks ``raster_clk`` at
25 MHz. ``scan_en`` selects shift, ``vid_d[7:0]`` carry the inputs of the eight chains
and ``dac_d[7:0]`` their outputs. The chains are balanced to within one register, and the
TAP and boundary-scan register are not scanned. The layout build lists the chains of the
delivered database in ``scan_chains.txt`` beside it. No test patterns are delivered.

Reserved corner
---------------

The north-east corner of the core, 250 x 250 um, is reserved for the process monitor and
fuse bank that mask merge adds. The core spans x 355.2 to 2,674.56 um and y 355.32 to
2,672.46 um of the die, so the corner lies flush with the core's north-east corner.

=====================================  =======================  =======================
Reserved corner                        x (um)                   y (um)
=====================================  =======================  =======================
die coordinates                        2,424.56 to 2,674.56     2,422.46 to 2,672.46
core coordinates                       2,069.36 to 2,319.36     2,067.14 to 2,317.14
=====================================  =======================  =======================

The database has a placement blockage and a routing blockage on Metal1 to Metal5 there,
and the GDS carries the no-fill layers of Activ, GatPoly and Metal1 to Metal5
(datatype 23) over it. ``scripts/check_keep_out.py`` finds no shape below TopMetal1 in it
in the final GDS. No signal of the design enters the corner. Only these power straps
cross it, joined to each other by TopVia2 where they cross, with no via below TopMetal1:

===========  =====  ===================================  ===============================
Layer        Net    Position in the die (um)             Extent
===========  =====  ===================================  ===============================
TopMetal1    VSS    x 2,483.2 to 2,487.2                 through the corner
TopMetal1    VDD    x 2,491.2 to 2,495.2                 through the corner
TopMetal1    VSS    x 2,583.2 to 2,587.2                 through the corner
TopMetal1    VDD    x 2,591.2 to 2,595.2                 through the corner
TopMetal2    VSS    y 2,483.32 to 2,487.32               ends at x 2,587.2
TopMetal2    VDD    y 2,493.32 to 2,497.32               ends at x 2,595.2
TopMetal2    VSS    y 2,583.32 to 2,587.32               ends at x 2,587.2
TopMetal2    VDD    y 2,593.32 to 2,597.32               ends at x 2,595.2
===========  =====  ===================================  ===============================

These are the straps of the fourth_route database. The fifth_route database was built on the
same floorplan and power grid, and a database repaired later must be read again. The abstract LEF shows the corner as an obstruction on Metal1 to Metal5,
because it carries the routing blockage.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the database named by
``VIEWS_DB``, the GDS named by ``VIEWS_GDS`` and the sign-off parasitics in ``VIEWS_SPEF``.
By default these are the IR repair's database and GDS (``build/ir_eco/7_final.odb`` and
``.gds``) and the parasitics of its sign-off run
(``build/signoff/taikodrum_ir_eco/parasitics``), which ``make signoff`` leaves behind.
Another database is handed over by setting these three. Make compares the dates of
these inputs but never rebuilds them, and a missing input stops the build. The views are
built and never committed.

======================================  ==============================================================
File                                    Contents
======================================  ==============================================================
``taikodrum.gds``                       the final GDS, copied
``taikodrum.lef``                       abstract of the chip (``write_abstract_lef``): 54 pins, 3,030 um
                                        square, obstructions merged per layer
``taikodrum.v``                         netlist without bond pads, fill, decap, I/O fillers and corners
``taikodrum_power.v``                   netlist of every instance with supply pins
``taikodrum_CORNER.lib``                timing model (``write_timing_model``) of the functional mode at
                                        one corner, for slow, typical and fast
``taikodrum_CORNER.spef``               sign-off's extraction at that corner, copied
``taikodrum_MODE.sdc``                  the constraints of ``func``, ``shift`` and ``mbist`` as read on
                                        the final database, with propagated clocks
``check.log``                           sizes and counts of every view, and the result of their check
======================================  ==============================================================

Each timing model is written in a session with only its own corner loaded, because with
several corners loaded the faster models take the slow corner's clock to output. The
model leaves out the constraints' ``sg13g2_buf_4`` driver on the inputs, which would
otherwise add its delay into every arc. On the fast corner that driver added 0.10 ns to
0.17 ns to the ``raster_clk`` insertion. The supply ports are taken out of the models.
``dac_clk`` and ``dac_d`` are given as outputs timed from ``raster_clk``, since the
generated clock on ``dac_clk`` would relate the port to itself. Output arcs are tables
over 1 pF to 15 pF of load. The ``area`` that the tool writes into the model
(6,129,303 um² in the views of run mux_in_channel, built from a final database without the
ECO's second round) is not the die area.

``flow/views_check.tcl`` fails unless the LEF has the database's 54 ports and the die
size, every model has exactly its 50 signal ports with their directions and the voltage
and temperature of its corner, clock to output from ``raster_clk`` falls from slow to
typical to fast on every output, both netlists declare the right ports, and the models
and the LEF read back without a warning. ``make views-bad`` shows it failing on a slow
model written over the fast one with a pin renamed, and ``scripts/pin_list.tcl`` failing
on a database without the ``tdo`` pad.

What sign-off did not run
-------------------------

The kit's extra-rule DRC decks are left out of sign-off (``[decks] extra_rules = false``
in ``signoff/taikodrum.toml``). They run on one thread each and had not ended after
2.5 hours on this die, so they must be run on the merged GDS. The kit's Pad.fR markers
inside the bond pads are not counted as DRC errors. The timing models were not compared
with flat timing of the chip, and cover the functional mode only.
