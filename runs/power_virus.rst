Power virus selection
=====================

The power virus is the input pattern and configuration that give the highest power on
the netlist. Candidates were compared by gate-level simulation of the placed netlist
through reset, the configuration packets, servo lock and ten 1080p25 active lines,
with the activity of those ten lines annotated in OpenSTA.

Method
------

.. code-block:: sh

   make -j 4 virus-compare DB=build/place2/3_place.odb

============================  ==============================================================
Item                          Setting
============================  ==============================================================
Netlist                       ``build/place2/3_place.odb`` written by ``write_verilog``,
                              pads and 4,230 scan flip-flops included, no clock tree
Cell models                   the kit's standard-cell and pad Verilog, specify blocks removed,
                              with its flip-flops, latches and clock gates replaced by
                              ``tests/power/sequential_cells.v`` (checked by
                              ``tests/power/cell_check.sv``)
SRAM model                    the kit's behavioural ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
Simulator                     Verilator 5.046, zero delay, SAIF from ``$dumpvars``
Window                        sync edge of active line 1 to the sync edge after line 10 at
                              the DAC (1,681,975 ns to 2,033,975 ns, 35,200 raster cycles)
Liberty                       typical (1.20 V, 25 C) for cells, pads and macros
Parasitics                    placement estimate (``estimate_parasitics -placement``)
Mode                          ``func``, clocks propagated over the ideal clock nets
============================  ==============================================================

The harness (``tests/power/power_tb.sv``) starts a session as the top-level testbench
does. The first active line is recognised only at its end, so the window starts one
line later than the bench's ``virus_start_ns`` and covers input lines 1 to 10. Every
candidate reached its first active line at the same output line, so all windows are
identical.

Candidates
----------

All candidates use the reset configuration except where a register is listed.

=======================  ================================================  ==================================
Candidate                Pixels                                            Registers
=======================  ================================================  ==================================
``virus``                Y 16/235 per pixel, Cb = Cr = 128                 M10 8191, M20 -8192, OFF1 -1004,
                                                                           OFF2 1004
``ramp``                 the workload ramp                                 reset
``luma``                 Y 16/235 per pixel, Cb = Cr = 128                 reset
``luma_chroma``          Y 16/235 per pixel, Cb 16/240 and Cr 240/16 per   reset
                         pair
``random``               hashed Y, Cb and Cr in 1 to 254                   reset
``virus_luma_inverted``  as ``virus``                                      ``virus`` and M00 -2560, OFF0 587
``virus_preemph``        as ``virus``                                      ``virus`` and PE_GAIN 63
``virus_subcarrier``     as ``virus``                                      ``virus`` and NCO_FCW 0x70000000
``virus_chroma``         as ``luma_chroma``                                as ``virus``
=======================  ================================================  ==================================

Results
-------

Power is for the whole chip. The core column leaves out the pad cells. The ratio is to
the previous virus. Every candidate annotated 139,883 of 139,933 pins (the 50 others
are bond-pad pins).

=======================  ==========  =============  ==============  ============  =========  =====
Candidate                Total (mW)  Internal (mW)  Switching (mW)  Leakage (uW)  Core (mW)  Ratio
=======================  ==========  =============  ==============  ============  =========  =====
``virus_luma_inverted``  109.13      68.20          40.92           13.47         70.83      1.005
``virus_preemph``        109.13      68.21          40.91           13.47         70.85      1.005
``virus``                108.62      68.08          40.53           13.47         70.70      1.000
``luma_chroma``          107.54      67.52          40.01           13.46         70.25      0.990
``virus_chroma``         107.47      67.47          39.98           13.48         70.76      0.989
``virus_subcarrier``     106.26      67.47          38.78           13.47         69.45      0.978
``random``               105.09      65.72          39.35           13.49         69.50      0.967
``luma``                 102.13      66.83          35.29           13.43         69.11      0.940
``ramp``                 101.55      64.56          36.98           13.49         67.85      0.935
=======================  ==========  =============  ==============  ============  =========  =====

``virus_luma_inverted`` is the highest at 109.133 mW against 109.131 mW for
``virus_preemph``, and it becomes the virus. Its configuration is given in the
specification (Verification, Power virus). The new expected lines were generated by the
model, and a copy of the bench with the two added packets passes ``+test=virus`` on the
RTL.

Breakdown of the previous virus:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             5.36e-02   1.17e-03   2.88e-06   5.47e-02  50.4%
   Combinational          5.63e-03   9.90e-03   5.44e-06   1.55e-02  14.3%
   Clock                  2.34e-05   2.49e-04   3.01e-09   2.72e-04   0.3%
   Macro                  1.38e-04   0.00e+00   5.10e-06   1.43e-04   0.1%
   Pad                    8.71e-03   2.92e-02   3.39e-08   3.79e-02  34.9%

The flip-flops' clock pins take half of the power whatever the pattern, so the
candidates differ by only 7%. The spread lies in the combinational logic, where the
per-pixel luma step and the full chroma swing of the virus matrix add about 3 mW over
the ramp.

Activity file
-------------

Verilator's SAIF counts toggles from ``$dumpvars`` but times every net from zero as if
it were 0 before the dump. The first comparison read these files as written and would
have diluted every activity by the ratio of run time to window (5.8). The SAIF is
therefore rewritten by ``tests/power/saif_window.awk``, which moves DURATION and T0 to
the window start and fails where T0 and T1 do not add up to the window.

A first annotation escaped ``$`` in the flat flip-flop names, and OpenSTA matched none
of the 4,230 flip-flops:

.. code-block:: text

   saif        114394
   unannotated 25539
   virus_compare: FAIL, virus annotates 114394 of 139933 pins

The names are now left as written, and the comparison fails whenever fewer than 95% of
the pins are annotated.

Final netlist of the fifth route
--------------------------------

The comparison was repeated on the final database of ``fifth_route`` with the typical
SPEF of its whole sign-off run (``make virus-compare DB=build/v6/7_final.odb
SPEF=<sign-off>/parasitics/typ_1p20V_25C.spef``). ``virus_luma_inverted``, the sign-off
workload, stays the highest, 0.05% above ``virus_preemph``, and sign-off's own power run
on the same database read 101.21 mW:

.. code-block:: text

   candidate             total_mW intern_mW switch_mW   leak_uW   core_mW   ratio annotated
   virus_luma_inverted     101.18     52.61     48.55     17.47     64.18   1.006    100.0%
   virus_preemph           101.13     52.58     48.54     17.47     64.17   1.005    100.0%
   virus                   100.62     52.44     48.16     17.47     64.01   1.000    100.0%
   virus_chroma             99.77     52.23     47.52     17.47     64.38   0.992    100.0%
   luma_chroma              99.40     51.96     47.43     17.45     63.42   0.988    100.0%
   random                   98.52     51.74     46.76     17.47     64.25   0.979    100.0%
   virus_subcarrier         97.93     51.53     46.38     17.48     62.44   0.973    100.0%
   ramp                     94.60     50.22     44.35     17.47     62.21   0.940    100.0%
   luma                     92.00     49.48     42.50     17.43     60.29   0.914    100.0%

Final netlist of the seventh route
----------------------------------

The comparison was repeated on the final database of ``seventh_route`` with the typical
SPEF of its whole sign-off run (``make -j 4 virus-compare DB=build/v9/7_final.odb
SPEF=<sign-off>/parasitics/typ_1p20V_25C.spef``), since the clock trees had been rebuilt
with fewer stages after the fifth route. ``virus_luma_inverted`` stays the highest, 0.04%
above ``virus_preemph``, and sign-off's own power run on the same database read 93.80 mW.
Every candidate annotated 150,286 pins:

.. code-block:: text

   candidate             total_mW intern_mW switch_mW   leak_uW   core_mW   ratio annotated
   virus_luma_inverted      93.77     46.35     47.41     16.82     56.78   1.006    100.0%
   virus_preemph            93.73     46.31     47.40     16.81     56.76   1.006    100.0%
   virus                    93.21     46.17     47.02     16.81     56.61   1.000    100.0%
   virus_chroma             92.36     45.96     46.39     16.81     56.96   0.991    100.0%
   luma_chroma              92.00     45.68     46.30     16.79     56.01   0.987    100.0%
   random                   91.12     45.47     45.64     16.82     56.85   0.978    100.0%
   virus_subcarrier         90.51     45.25     45.24     16.82     55.02   0.971    100.0%
   ramp                     87.19     43.94     43.23     16.81     54.80   0.935    100.0%
   luma                     84.59     43.20     41.37     16.78     52.88   0.907    100.0%

Internal power fell by 6.3 mW from the fifth route, across which the clock trees were
rebuilt; no breakdown by group was run on this netlist. The order of the
candidates is unchanged.

Final netlist of the release run
--------------------------------

The comparison was run again on the final database of ``release_run`` with the typical SPEF
of the main configuration's release sign-off run (``make -j 4 virus-compare
DB=build/release/7_final.odb SPEF=<sign-off>/parasitics/typ_1p20V_25C.spef``, where
``build/release`` holds the release build's flow folder; 37 minutes beside a layout build).
``virus_luma_inverted`` stays the highest, 0.05% above ``virus_preemph``, and the sign-off
power run on the same database read 92.92 mW. Every candidate annotated 150,366 pins:

.. code-block:: text

   candidate             total_mW intern_mW switch_mW   leak_uW   core_mW   ratio annotated
   virus_luma_inverted      92.89     45.91     46.96     16.79     55.89   1.006    100.0%
   virus_preemph            92.84     45.87     46.95     16.79     55.87   1.006    100.0%
   virus                    92.32     45.73     46.57     16.79     55.71   1.000    100.0%
   virus_chroma             91.54     45.56     45.96     16.78     56.15   0.992    100.0%
   luma_chroma              91.24     45.30     45.92     16.77     55.25   0.988    100.0%
   random                   90.40     45.09     45.30     16.79     56.13   0.979    100.0%
   virus_subcarrier         89.62     44.81     44.79     16.79     54.13   0.971    100.0%
   ramp                     86.45     43.54     42.88     16.79     54.06   0.936    100.0%
   luma                     83.87     42.83     41.02     16.75     52.17   0.908    100.0%

The order of the candidates is the seventh route's, and every total is 0.8 to 0.9 mW lower.

Final netlist of mux_in_channel
-------------------------------

The comparison was run again on the final database of ``mux_in_channel``
(runs/mux_in_channel.rst), with the typical SPEF of its main sign-off run (``make -j3
virus-compare DB=build/flow/7_final.odb
SPEF=build/signoff/taikodrum/parasitics/typ_1p20V_25C.spef``). That database lacks the
ECO's second round, 16 slew buffers, a hold delay cell and an antenna diode, against the
chip that the flow builds. ``virus_luma_inverted`` stays the highest, 0.05% above
``virus_preemph``, and the sign-off power run on the same database read 93.83 mW. Every
candidate annotated 149,673 pin activities:

.. code-block:: text

   candidate             total_mW intern_mW switch_mW   leak_uW   core_mW   ratio annotated
   virus_luma_inverted      93.80     46.41     47.37     16.71     56.80   1.006    100.0%
   virus_preemph            93.75     46.38     47.36     16.71     56.79   1.005    100.0%
   virus                    93.24     46.24     46.99     16.71     56.64   1.000    100.0%
   virus_chroma             92.34     46.01     46.31     16.70     56.95   0.990    100.0%
   luma_chroma              91.96     45.71     46.23     16.69     55.97   0.986    100.0%
   random                   91.02     45.47     45.54     16.71     56.75   0.976    100.0%
   virus_subcarrier         90.53     45.32     45.20     16.72     55.04   0.971    100.0%
   ramp                     87.09     43.93     43.14     16.71     54.70   0.934    100.0%
   luma                     84.54     43.22     41.31     16.67     52.84   0.907    100.0%

Final netlist of release 1.1
----------------------------

The comparison was run again on the final database of ``second_release_run``
(runs/second_release_run.rst), the chip of release 1.1, with the typical SPEF of its main
configuration's release sign-off run (``make -j 4 virus-compare DB=build/flow/7_final.odb
SPEF=build/signoff/taikodrum/parasitics/typ_1p20V_25C.spef`` in the clone of that run, 35
minutes beside a layout build). The IR repair changed nothing on this chip, so this is
also the repaired database's netlist. ``virus_luma_inverted`` stays the highest, 0.04%
above ``virus_preemph``, and the sign-off power run on the same database read 93.84 mW.
Every candidate annotated 149,708 pin activities:

.. code-block:: text

   candidate             total_mW intern_mW switch_mW   leak_uW   core_mW   ratio annotated
   virus_luma_inverted      93.80     46.42     47.37     16.72     56.81   1.006    100.0%
   virus_preemph            93.76     46.38     47.36     16.71     56.79   1.005    100.0%
   virus                    93.25     46.25     46.99     16.71     56.64   1.000    100.0%
   virus_chroma             92.34     46.01     46.31     16.71     56.95   0.990    100.0%
   luma_chroma              91.96     45.71     46.23     16.69     55.98   0.986    100.0%
   random                   91.03     45.47     45.54     16.71     56.76   0.976    100.0%
   virus_subcarrier         90.54     45.32     45.20     16.72     55.05   0.971    100.0%
   ramp                     87.09     43.94     43.14     16.71     54.70   0.934    100.0%
   luma                     84.55     43.22     41.31     16.68     52.84   0.907    100.0%

The order is that of ``mux_in_channel``, and no total moves by more than 0.01 mW.

Open items
----------

* The two leading candidates lie within 0.05% of each other on the final netlists of the
  fifth and seventh routes, of the release run, of ``mux_in_channel`` and of release 1.1, which is within the error of a window of ten lines.
* ``virus_luma_inverted`` and ``virus_preemph`` raise different units and were not
  tried together.
* The macro power of 0.14 mW for eight macros read on most raster cycles is low and
  has not been checked against the macro's Liberty.
* The sign-off power window is the bench's own (input lines 0 to 9), one line earlier
  than this window.

Sequential cell models
----------------------

On the first clock-gated netlist (the tree database of the gated RTL, placement estimate)
the ``ramp`` candidate never saw an active line, and ``virus_luma_inverted`` read 74.2 mW
with 30.6 mW in the pads against 37.0 mW on the release. Decoding the configuration
registers from its SAIF showed every register that no packet writes at 0 instead of its
reset value. Verilator 5.046 turns the kit's sequential primitives (``ihp_dff_r``,
``ihp_latch``) into blocking assignments in an order of its own choosing, so a flip-flop
can see a value made on the same edge. Each gate is open in reset, so every gated register
is clocked on the edge on which the synchronized reset rises, and those registers loaded
their D input instead of keeping the reset value. On the ungated netlist each held
register fed its own Q back and the scan mux stood in front of every flip-flop, which hid
the ordering. The result also changed with unrelated edits to the bench.

The harness now drops the kit's sequential cells (``tests/power/drop_cells.awk``, which
fails on a missing one or on a cell left with a sequential primitive) for models written
with nonblocking assignments (``tests/power/sequential_cells.v``). A short self-checking
bench (``tests/power/cell_check.sv``: a shift register, a reset release through a gate and
a capture through a gate) must pass before the power bench is built. ``make power-bad``
runs both checks on bad inputs and requires them to fail (``sg13g2_dlhq_9 keeps a
sequential primitive`` and ``CELL CHECK FAIL, 21 errors`` with the kit's models).

====================================================  ===============  ===============
Netlist and candidate                                 before (mW)      after (mW)
====================================================  ===============  ===============
gated RTL, tree database, ``ramp``                    no active line   79.07
gated RTL, tree database, ``virus_luma_inverted``     74.2             85.61
release 1.2 tree database, ``virus_luma_inverted``    96.11            96.11
====================================================  ===============  ===============

On the release netlist every net common to both activity files has the same T0, T1 and
TC, so the earlier comparisons stand. The other seven candidates were not run again on the
gated netlist.

Final netlist of repair_build
-----------------------------

The comparison was run on the final database of run repair_build (runs/repair_build.rst),
the clock-gated chip with the servo and configuration repair, with the typical SPEF of its
main configuration's record sign-off run (``make -j 6 virus-compare
DB=build/flow/7_final.odb SPEF=build/signoff/taikodrum/parasitics/typ_1p20V_25C.spef``,
25 minutes). ``virus_luma_inverted`` stays the highest, 0.13% above ``virus_preemph``, and
the sign-off power run on the same database read 81.90 mW. Every candidate annotated
146,512 pin activities:

.. code-block:: text

   candidate             total_mW intern_mW switch_mW   leak_uW   core_mW   ratio annotated
   virus_luma_inverted      81.86     36.29     45.55     16.04     44.87   1.008    100.0%
   virus_preemph            81.75     36.22     45.51     16.04     44.78   1.006    100.0%
   virus                    81.24     36.08     45.14     16.04     44.63   1.000    100.0%
   virus_chroma             80.42     35.90     44.51     16.04     45.03   0.990    100.0%
   luma_chroma              80.11     35.63     44.46     16.01     44.13   0.986    100.0%
   random                   79.29     35.46     43.82     16.03     45.02   0.976    100.0%
   virus_subcarrier         78.52     35.15     43.35     16.04     43.03   0.967    100.0%
   ramp                     75.23     33.88     41.34     16.03     42.84   0.926    100.0%
   luma                     72.72     33.15     39.55     15.99     41.02   0.895    100.0%

The order is that of third_gating_build, and every total is 0.04 to 0.41 mW lower. The
workload, the ``ramp`` candidate, reads 75.23 mW.
