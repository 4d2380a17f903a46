frame_sync and status in one raster cycle
=========================================

The constraints no longer time ``frame_sync`` and ``status[1:0]`` over two raster cycles.
They are held to the specification's 5.0 ns output delay at the ``raster_clk`` pin in one
cycle, which leaves 4.70 ns after the 0.3 ns setup uncertainty. This record gives the
three ways that were tried to meet it, all judged at the clock tree stage on a fresh build
from synthesis (commit 0c81eae with the new constraints), with the placement estimate at
the slow corner and 5% derate. None met the budget. The flow keeps the second way.

Before
------

With the registers on the tree, as the flow of commit 0c81eae builds it, they are clocked
at 2.35 ns through 14 buffers, and the pins change up to 6.75 ns after the clock edge:

.. code-block:: text

   port         corner            earliest ns    latest ns
   frame_sync   slow_1p08V_125C         5.908        6.754
   status[0]    slow_1p08V_125C         5.908        6.753
   status[1]    slow_1p08V_125C         5.908        6.753

Trials
------

Each trial is a change to ``flow/clock_tree.tcl`` (the third also to ``flow/scan.tcl``),
followed by ``make cts``. The figures are the latest change at each pin
(``scripts/output_change.tcl`` on ``5_cts.odb``), the setup WNS of ``cts_slack.txt``, the
worst clock slew at the three clock pins and the least fast-corner hold on any path out of
the three registers after repair.

=====  ==========  ===========  ===========  ========  ==========  ==========
Trial  frame_sync  status[0]    status[1]    WNS (ns)  Clock slew  Hold, fast
=====  ==========  ===========  ===========  ========  ==========  ==========
1      4.938 ns    4.943 ns     4.944 ns     -0.244    0.291 ns    0.355 ns
2      4.893 ns    4.900 ns     4.901 ns     -0.201    0.073 ns    0.185 ns
3      4.862 ns    4.868 ns     4.870 ns     -0.170    0.073 ns    0.213 ns
=====  ==========  ===========  ===========  ========  ==========  ==========

Trial 1 follows the plan as it stood, with the registers straight on the pad net. The pad
drove the three registers over about 300 um of wire as well as the three root buffers,
0.126 pF in all, so its own delay rose to 0.25 ns and its edge at the register clock pins
to 0.27 to 0.29 ns. That breaks the 0.20 ns clock-path limit (``scripts/clock_slew.tcl``
failed on six pins, the root buffer's input among them) and costs 0.09 ns of clock to
output against a sharp edge.

Trial 2 puts one ``sg13g2_buf_16`` (``raster_pad_buffer``) beside the pad, which then
drives nothing else. The buffer drives the three registers and the tree's root buffers.
The edge at the registers is 0.07 ns and every clock pin passes its limit in every mode
and corner. Two other arrangements were timed on the database of trial 1 before it: the
root buffers behind an ``sg13g2_buf_4`` with the registers left on the pad net
(4.868 to 4.875 ns, but the pad's edge stays over the limit), and the registers alone
behind the ``sg13g2_buf_16`` with the roots on the pad net (4.973 to 4.981 ns).

Trial 3 gains 0.03 ns from the faster clock to output of a plain flip-flop. It takes three
registers out of the scan chains for a figure that still misses, so it was not kept.

The best path, trial 3 at ``frame_sync``:

.. code-block:: text

     2    0.244    0.398    0.297    0.297 ^ raster_clk (in)
     1    0.026    0.111    0.139    0.436 ^ u_pad_n_raster_clk/p2c (sg13g2_IOPadIn)
     6    0.116    0.065    0.160    0.596 ^ raster_pad_buffer/X (sg13g2_buf_16)
                   0.069    0.012    0.609 ^ u_core.u_raster_gen.frame_sync_q$_DFFE_PN0P_/CLK (sg13g2_dfrbpq_1)
     2    0.008    0.068    0.319    0.927 ^ u_core.u_raster_gen.frame_sync_q$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1)
     1    0.048    0.169    0.303    1.230 ^ _56651_/X (sg13g2_mux2_2)
     2    5.000    2.084    3.632    4.862 ^ u_pad_n_frame_sync/pad (sg13g2_IOPadOut16mA)
                                    -0.162   slack (VIOLATED)

The kept flow (trial 2) differs only at the register, ``sg13g2_sdfrbpq_1`` with 0.347 ns
of clock to output, and reads -0.193 ns there.

Cause
-----

The board driver into the clock pad (0.297 ns) and the output pad into 5 pF (3.632 ns)
take 3.93 ns of the 4.70 ns. What is left must carry the clock pad, the clock wire to
registers that stand 100 to 300 um from the clock pad, the clock to output and the
boundary-scan mux. The smallest of these seen was 0.93 ns. With no wire at all, the pad
at its least load (0.13 ns), a plain register (0.31 ns) and the mux into the pad
(0.30 ns) would still end at about 4.67 ns. A stronger cell than ``sg13g2_mux2_2`` in
front of the pad gains nothing: by the Liberty tables at this load, an
``sg13g2_a22oi_1`` with an inverter, a ``sg13g2_mux2_1`` with a buffer, or two NAND
stages end 0.01 to 0.03 ns later at the pad, sharper edge into the pad included. The miss stands in the pending list.

Hold and test modes
-------------------

In the kept flow the registers are clocked 0.58 ns after the edge at the slow corner and
0.25 ns at the fast corner, against a raster tree of 2.23 to 2.53 ns and 1.03 to 1.28 ns.
Setup into them keeps at least 3.63 ns. Hold out of them into tree registers needed delay
cells, which the tree stage's own repair added: the least hold slack on such a path is
0.185 ns at the fast corner in ``func`` and ``shift`` (to the next register of the scan
chain), and 1.506 ns at the pins. The registers stay in the scan chains. In ``shift``
the repair leaves 0.051 ns of hold at the fast corner over all scan paths. The
``mbist`` mode reads the ``func`` constraints and gives the same figures.

By ``scripts/clock_skew.tcl``, which now lists the three registers apart and fails unless
each hangs on the pad net or one buffer below it with no register of the tree beside it:

.. code-block:: text

   pad register                                        buffers  clock ns  shared  verdict
   u_core.u_raster_gen.frame_sync_q$_DFFE_PN0P_              1     0.580       0  ok
   u_core.u_raster_gen.status_q[0]$_DFFE_PN0P_               1     0.585       0  ok
   u_core.u_raster_gen.status_q[1]$_DFFE_PN0P_               1     0.586       0  ok
   clock        sinks    min ns    max ns   skew ns     limit    insert  latest sink
   raster_clk    3347     2.228     2.528     0.300     0.300     2.500  ... INSERTION

The buffer puts about 0.08 ns in front of the whole raster tree. On the placement
estimate of the tree stage the raster insertion reads 2.528 ns against 2.5 ns, and
``scan_clk`` skew 1.226 ns against 1.2 ns, where the flow of commit 0c81eae read
2.514 ns (skew 0.366 ns) and 1.200 ns. The flow levels the taps again at global route and
in the ECO, and the routed figures were not read.

At global route (``make build/flow/6_global_route.odb``, on the global route's
parasitics) the kept flow reads 4.857, 4.858 and 4.863 ns at the three pins, -0.157 to
-0.163 ns. They are the only setup misses of ``raster_clk``, and hold is at least
0.059 ns at the fast corner.

The check failed as it must on the database of commit 0c81eae's tree (``NOT ON THE PAD
NET OR ONE BUFFER BELOW IT``, 14 buffers), on the placed database (``SHARES ITS CLOCK NET
WITH THE TREE``, which ``make own-bad`` now looks for) and on a copy with the three
registers renamed (``found 0 of 3``). ``scripts/clock_slew.tcl`` shows the three clock pins
by name and failed on that copy as well.

Not run
-------

Detailed routing, the ECO, sign-off and the own scripts on a routed chip were not run
for these trials.
