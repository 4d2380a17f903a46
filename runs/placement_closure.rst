Placement closure at TAPS = 6
=============================

The chip was taken through detailed placement twice on one netlist, the first synthesis
of the whole chip at ``TAPS`` = 6. The first run used the flow as it stood after the
first placement, and the second the flow with the pad-side placement and the repair
settings described below. Timing is at the slow corner in ``func`` with ideal clocks,
placement-estimated parasitics, 5% derate, 3% setup uncertainty and scan flip-flops.

The netlist
-----------

=======  ===========  ================  ========================
TAPS     Logic cells  Buffers and ties  Run
=======  ===========  ================  ========================
4        28,568       1,694             `first_placement`_
6        34,065       1,700             this record
=======  ===========  ================  ========================

.. _first_placement: first_placement.rst

Cause
-----

With the earlier flow the worst raster path ran to ``status[1]``. The register and its
boundary-scan mux were placed far from the north pads, and an ``sg13g2_mux2_1`` drove
0.22 pF of wire, so the pad took 4.8 ns instead of 3.6 ns:

.. code-block:: text

   0.427    0.427 ^ u_core.u_raster_gen.status_q[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   1.088    1.515 ^ _57712_/X (sg13g2_mux2_1)
   4.833    6.348 ^ u_pad_n_status_1/pad (sg13g2_IOPadOut16mA)
            4.700   data required time
           -1.648   slack (VIOLATED)

``frame_sync``, ``status[0]`` and all 13 failing ``dac_d`` pins showed the same pattern.
The worst path between registers missed by 0.63 ns from ``raster_gen.line[9]`` to the
configuration working registers. ``repair_design`` had buffered that load enable with
six ``sg13g2_buf_1`` in series, at 0.58 to 1.49 ns each. The placed netlist held 3,160
``sg13g2_buf_1``, and no setup repair was run.

Fix
---

Before global placement, each output pad is traced back through the logic that serves
only that pad and its boundary-scan capture, up to the register clocked straight from the
``raster_clk`` pad net. These cells are fixed in the rows nearest the pad. The global
placement stage stops when ``frame_sync``, ``status`` or a ``dac_d`` pin is not driven
by exactly one such register. The check failed once, on ``dac_d[0]``, while the trace
still refused the net shared with the boundary-scan capture.

The cell that drives a pad is changed to ``sg13g2_mux2_2`` or, where it is another
gate, gets an ``sg13g2_buf_4`` beside the pad. The other loads of the ``frame_sync``
and ``status`` registers are moved behind an ``sg13g2_buf_2`` fixed beside the register,
because with the raster logic on its output the clock-to-output of ``frame_sync_q`` was
0.57 ns instead of 0.31 ns. The input registers of ``vid_d`` are fixed beside the west
pads, and every other non-clock input pad drives an ``sg13g2_buf_4`` beside it. The
clock-forwarding buffer of ``dac_clk`` is also fixed beside its pad.

Electrical repair no longer uses ``sg13g2_buf_1`` and runs with a slew margin of 40% and
a capacitance margin of 20%. Setup repair runs after detailed placement with a 0.3 ns
margin, followed by legalization. The global placement stage now ends with legalization,
because at ``TAPS`` = 6 both flows left cells over the keep-out edge in the unlegalized
database, which the floorplan check rejects. ``set_max_fanout 8`` is set on the design
in the common constraints. No ``set_max_transition`` is set, because a design-wide limit
would also apply to the output pads, which drive the 5 pF board load at 2.08 ns.

Results
-------

===================================  ============  ===========
Item                                 Earlier flow  This flow
===================================  ============  ===========
``raster_clk`` setup WNS (ns)        -1.648        0.451
``raster_clk`` setup TNS (ns)        -11.415       0.000
``raster_clk`` failing endpoints     20            0
``dac_clk`` setup WNS (ns)           -1.086        0.323
``dac_clk`` failing endpoints        13            0
``vid_clk`` setup WNS (ns)           4.968         5.548
worst hold, any clock (ns)           0.464         0.464
slew violations off the pads         17            0
capacitance violations off the pads  0             0
``sg13g2_buf_1`` in the netlist      3,160         6
buffers in the netlist               3,783         3,891
utilization after placement          51.8%         52.1%
===================================  ============  ===========

The 24 slew and 24 capacitance violations that remain in both runs are the pad pins of
the output pads, which carry the board load. Setup repair found six endpoints within its
0.3 ns margin and resized one cell:

.. code-block:: text

   [INFO RSZ-0094] Found 6 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.021 | ...
      final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.321 | ...

The output paths now read as follows, and ``status[0]`` and ``status[1]`` are within
1 ps of it:

.. code-block:: text

   0.313    0.313 ^ u_core.u_raster_gen.frame_sync_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.304    0.618 ^ _57711_/X (sg13g2_mux2_2)
   3.632    4.249 ^ u_pad_n_frame_sync/pad (sg13g2_IOPadOut16mA)
            4.700   data required time
            0.451   slack (MET)

The worst path between registers runs from ``u_core.u_csc.control[66]`` through 22
cells of the matrix row into ``partial_sum4[44]``, with 0.630 ns of slack. The
floorplan check passes on every item after global and after detailed placement, and the
early sign-off run on the placed database passes lock, exceptions, constrained and sdc.
The placed chip of this run:

.. image:: placement_closure.png

Open and unchecked
------------------

* Clocks are ideal. The ``frame_sync`` and ``status`` registers must stay on the
  ``raster_clk`` pad net or one buffer below it when the tree is built. With the 0.18 ns
  clock pad and 0.20 ns buffer of the budget, their slack is expected near 0.07 ns.
* ``dac_d`` is timed against an ideal ``dac_clk``, so neither the forwarded clock's pad
  delay nor the 1.0 ns DAC hold is judged before the tree.
* The fast corner is not loaded, so hold is not judged here.
* The reset tree from ``u_raster_reset.u_bypass`` is nine ``sg13g2_buf_2`` stages deep
  and arrives at the interpolator registers after 6.35 ns. It meets recovery by 3.3 ns,
  but one stage drives 0.28 pF in 1.5 ns.
