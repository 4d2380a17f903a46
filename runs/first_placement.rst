First placement of the chip
===========================

The whole chip was taken from RTL through detailed placement with ``make place``, at
``TAPS`` = 4, with the floorplan, pad ring, macros, keep-out and power grid of the
Architecture, Floorplan and Power grid sections. Timing is at the slow corner in
``func`` with ideal clocks, placement-estimated parasitics, 5% derate, 3% setup
uncertainty and scan flip-flops in place of the flip-flops. There is no clock tree and no
timing repair yet, so the figures show where the RTL and the placement stand before
closure.

Results
-------

=====================  ========
Stage                  Time (s)
=====================  ========
synthesis              38
floorplan              4
power grid             10
global placement       34
detailed placement 41
=====================  ========

Synthesis gives 28,568 logic cells and 1,694 buffers and ties, with 8 macros and 68 pads.
Utilization over the core less the keep-out is 49.7% after global placement, against the
53% the core is sized for. The floorplan check passes on every item.

============  ==========  ============  =========  =======  ==========
Clock         Setup WNS   Setup TNS     Endpoints  Failing  Hold WNS
============  ==========  ============  =========  =======  ==========
raster_clk    -9.765      -2,870.451    6,174      511      2.439
dac_clk       -1.672      -7.400        40         11       2.703
vid_clk       4.565       0.000         1,860      0        2.586
tck           3.492       0.000         265        0        0.464
============  ==========  ============  =========  =======  ==========

The failing endpoints group by unit as follows:

===================  =======  ==========  ============================================================
Unit                 Failing  WNS (ns)    Worst path
===================  =======  ==========  ============================================================
``interp``           383      -9.765      ``step_q[0]`` to ``partial_sum[13]``
``csc``              125      -6.853      ``luma3[5]`` to ``partial_carry4[10]``
``status``           2        -1.624      ``raster_gen.status_q[0]`` to the pin
``frame_sync``       1        -0.632      ``raster_gen.frame_sync_q`` to the pin
``dac_d``            11       -1.672      ``preemph.dac_data[7]`` to the pin
===================  =======  ==========  ============================================================

The interpolator path runs from the phase step register through 44 cells to the partial
sums, and the matrix path is similar, so both need more pipeline stages in the RTL. An
earlier placement of the same netlist, with the supply pads in another order, also
missed the servo decision from the window registers to ``bank_select`` by 2.1 ns. The
``frame_sync`` path reads as follows:

.. code-block:: text

   0.348    0.348 ^ u_core.u_raster_gen.frame_sync_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.553    0.901 ^ _48338_/X (sg13g2_mux2_1)
   0.403    1.303 ^ wire2652/X (sg13g2_buf_8)
   4.029    5.332 ^ u_pad_n_frame_sync/pad (sg13g2_IOPadOut16mA)
            4.700   data required time
           -0.632   slack (VIOLATED)

The register is placed far from its pad, the boundary-scan mux is mapped to
``sg13g2_mux2_1`` instead of the planned ``sg13g2_mux2_2``, and the pad takes 4.0 ns into
5 pF against the 3.62 ns of the budget. The register must be placed beside the north pads
and clocked from the pad net before the tree is built. The ``dac_d`` misses come from the
ideal ``dac_clk``, whose pad delay is not counted before the tree.

Changes made during the run
---------------------------

In ``shift`` one endpoint was unconstrained (``u_mbist.u_reset_sync.stage1/D``). With
``test_mode`` high the reset bypass puts the ``rst_n`` pin on every domain reset, and the
BIST sequencer samples that net as data. The tester holds ``rst_n`` high through shift and
capture, so the ``shift`` constraints now hold it at 1 by case analysis.

The EXTEST paths from the boundary-scan update registers to the output pins were held to
the one-raster-period bound between ``tck`` and ``raster_clk``, and missed it by 4.25 ns
at ``frame_sync``. The tester strobes these pins on ``tck``, so they are now bounded to
half a ``tck`` period.

One electrical repair after global placement left 555 slew violations, mostly on the
long nets from the west strip to the write pins of the second macro column. A second
repair on the legalized placement, followed by incremental legalization, leaves 42 slew
and 24 capacitance violations.

=====================================  ==========  =========
Item                                   Before      After
=====================================  ==========  =========
unconstrained endpoints in ``shift``   1           0
EXTEST paths to the pins, WNS (ns)     -4.246      37.788
max slew violations after placement    555         42
=====================================  ==========  =========

Open and unchecked
------------------

* Yosys reports 192 combinational loops through ``interp.sv`` lines 228 to 233.
* The fast corner is not loaded before the tree, so hold is not judged here.
* The scan chains are not stitched, and the unconnected scan inputs are left out of the
  endpoint check until they are.
* The output pads carry 5 pF against the 2.1 pF limit of the slow-corner Liberty.
* The early sign-off run on the placed database gives SIGNOFF PARTIAL with all of lock,
  sdc, constrained and exceptions passing. Its note that the bound from ``vid_clk`` to
  ``tck`` matches no path yet is left for the full run to decide.
