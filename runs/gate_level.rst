Gate-level scan capture and memory BIST
=======================================

The scan capture and the BIST run through the TAP were simulated on the netlist of the
fourth route's final database (``build/flow/7_final.odb``) with ``gatesim.mk``, in
Icarus 13.0. The SDF came from that database with the sign-off SPEF of the fourth route's
whole sign-off run. The section "Gate-level scan capture and memory BIST" of
``doc/verification.rst`` describes the benches and the models.

Scan capture
------------

Every one of the 4,073 scan registers of the eight chains was compared in each of five
patterns: 747 in the pixel domain and 3,326 in the raster domain, by the clocks that
reach their clock pins in ``func``. No register of the chains is in neither domain. In
test mode both domains take ``raster_clk``, so the capture covers the paths between the
former pixel and raster domains that item SR-2 of ``doc/design_review.rst`` names.

.. code-block:: text

   scan_probes: 8 macros, 4073 registers, 747 pixel, 3326 raster, 0 other
   pattern 0: 747 pixel and 3326 raster registers compared, 5 and 316 of them changed by the capture, 302 clocks gated off
   pattern 1: 747 pixel and 3326 raster registers compared, 47 and 831 of them changed by the capture, 0 clocks gated off
   pattern 2: 747 pixel and 3326 raster registers compared, 251 and 1348 of them changed by the capture, 0 clocks gated off
   pattern 3: 747 pixel and 3326 raster registers compared, 64 and 1295 of them changed by the capture, 0 clocks gated off
   pattern 4: 747 pixel and 3326 raster registers compared, 86 and 1316 of them changed by the capture, 0 clocks gated off
   scan_capture: PASS, 5 patterns, 3735 pixel and 16630 raster captures shifted out as the netlist's D inputs gave them, 453 and 5106 changed by the capture

The first run compared every register with its D pin and failed on 258 registers of the
BIST collars, whose Q kept the loaded 0 where D was 1. Those registers are clocked
through the BIST engine's clock gate, whose enable is off in the all-zeros pattern, so
they were never clocked. The bench now reads each register's clock pin while
``raster_clk`` is high and expects a register whose clock stayed low to keep its loaded
bit. That covered 302 registers in the all-zeros pattern and none in the others, where
the loaded state turns the gate on.

The annotated runs gave the same counts as the run without delays. The run without
delays took 2 min of CPU and each annotated run 11 to 14 min, of which about 4.5 min
went to the annotation. ``make own-scan-capture`` ran the three in 29 min.

=============================  ==========  ===========  ===============================
Run                            Patterns    Registers    Result
=============================  ==========  ===========  ===============================
no delays                      5           4,073        pass
SDF, slow_1p08V_125C           5           4,073        pass, no SDF error
SDF, fast_1p32V_m40C           5           4,073        pass, no SDF error
=============================  ==========  ===========  ===============================

Memory BIST
-----------

Each run shifted random bits into the chains in place of the power-up state, pulsed both
resets, read MBIST_STAT (all zeros in every run), raised the request through MBIST_RUN
and read MBIST_STAT again 10,320 raster cycles after the Update-DR.

.. code-block:: text

   random state shifted into the chains from seed 1
   MBIST_STAT after reset: busy 0, done 0, fail 00000000 (macro 7 to 0)
   27050 ns: BIST requested
   MBIST_STAT 10320 raster cycles after the request: busy 0, done 1, fail 00000000 (macro 7 to 0)
   mbist_netlist: PASS, done, no fail bit with good macros

============  ================================  ==========================  ============  ============
Run           Stuck cell                        Fail bits (macro 7 to 0)    Busy, done    Result
============  ================================  ==========================  ============  ============
no delays     none                              00000000                    0, 1          pass
no delays     macro 0, word 5, bit 3 at 1       00000001                    0, 1          pass
no delays     macro 1, word 42, bit 8 at 0      00000010                    0, 1          pass
no delays     macro 2, word 79, bit 13 at 1     00000100                    0, 1          pass
no delays     macro 3, word 116, bit 18 at 0    00001000                    0, 1          pass
no delays     macro 4, word 153, bit 23 at 1    00010000                    0, 1          pass
no delays     macro 5, word 190, bit 28 at 0    00100000                    0, 1          pass
no delays     macro 6, word 227, bit 1 at 1     01000000                    0, 1          pass
no delays     macro 7, word 264, bit 6 at 0     10000000                    0, 1          pass
SDF, slow     none                              00000000                    0, 1          pass
SDF, fast     none                              00000000                    0, 1          pass
============  ================================  ==========================  ============  ============

Each run without delays took about 4.5 min of CPU, and ``make own-mbist-netlist`` ran the
nine in 27 min with two at a time. Each annotated run took about 28 min of CPU and
reported no SDF error. The slow run was made by the make target and the fast one by the
same ``vvp`` command alongside it.

The first attempt left the chains at X before reset. MBIST_STAT then read busy X after
reset and busy, done and every fail bit X after the run, because the sequencer has no
reset and its state register stays X in a four-state simulation. Random bits shifted into
the chains first gave every run a defined start.

SDF
---

``scripts/write_sdf.tcl`` wrote each corner in 15 s. Annotating the SDF as written ran
into four limits of Icarus, each of which is now handled in the build folder:

* Escaped names: the SDF port paths of registers (``u_core\.u_vid_rx\...``) failed with
  "Submodule u_core in port path not found", since Icarus cuts them at every dot. The
  netlist, the SDF and the bench references now use plain names.
* Conditions: in a trial on the first 2,000 cells, the first ``sg13g2_mux2_1`` stopped
  the annotation with "Invalid/malformed COND" on ``(COND A0 == 1'b1 & A1 == 1'b0``, and
  nothing after it was annotated. COND entries are left out, and the unconditioned entry
  of each arc stays.
* Macros and wire delays: without COND entries and timing checks, the annotation took
  20 min 24 s of CPU, most of it in the 105,488 INTERCONNECT entries, and then stopped at
  the first macro's bus-bit ports ("Invalid/malformed IOPATH" on ``A_CLK A_DOUT[0]``).
  The macro cells and the wire delays are left out.
* Shared nets: the first whole annotated capture passed its comparison but failed on
  ``Unable to match ModPath A1 -> X in scan_capture.dut.scan_out_mux_0``, a
  ``sg13g2_mux2_2`` whose A0 and A1 are on the same net. An input on a net that another
  input of the cell already has loses its entry (one in the netlist).

What is left, the IOPATH delays of 44,050 cells with the pads, annotates in about 4 min
40 s of CPU with no SDF error, and ``scripts/icarus_sdf.py`` reports each part left out:

.. code-block:: text

   icarus_sdf: 44050 cells kept; left out 8 macros, 105488 interconnects, 66762 conditional paths, 1 pad enable paths and 1 paths from inputs on a shared net

Bad inputs
----------

``make own-bad-gatesim`` ran on the stitched netlist of ``build/flow/4_scan.odb`` (same
4,073 registers, 747 pixel and 3,326 raster) and passed, that is, each bench failed:

.. code-block:: text

   pattern 2, chain 0 position 0 (u_core.u_vid_rx.stage_data[50]$_DFF_PN0_): loaded 1, expected 0
   pattern 2, chain 0 position 1 (u_core.u_vid_rx.stage_data[34]$_DFF_PN0_): loaded 0, expected 1
   FATAL: scripts/scan_capture.sv:287: scan_capture: FAIL, 2 mismatches (0 unknown), 3735 pixel and 16630 raster captures in 5 patterns

   MBIST_STAT 10320 raster cycles after the request reads busy 0, done 1, fail 00001000, expected busy 0, done 1, fail 00010000
   FATAL: scripts/mbist_netlist.sv:192: mbist_netlist: FAIL, 1 errors, fault in macro 3

   SDF ERROR: tests/cases/sdf_escaped_names.sdf:12: Submodule u_core in port path not found!
   SDF ERROR: tests/cases/sdf_escaped_names.sdf:18: Unable to find u_core.u_cfg_regs.byte_index[0]$_DFF_PN0_ in scope scan_capture.dut.

The swapped pair was found only in the checkerboard pattern. In the all-zeros and
all-ones patterns the two bits are equal, and in the random ones they happened to be.
The SDF check also failed on the final netlist on the shared-net entry above.

Not run
-------

* The BIST runs with a stuck cell were made without delays only. With SDF only the good
  macros were run, at about 28 min of CPU each.
* No wire delay was annotated, so the annotated runs hold the cell part of the clock
  skew only. With the INTERCONNECT entries the annotation alone would add about a
  quarter of an hour of CPU to each run, and no such run was completed.
* Neither simulation is at speed. The capture edge comes at the 25 MHz shift rate, and
  Icarus checks no setup or hold, so an annotated run finds a timing fault only where it
  changes a captured value or a MBIST_STAT bit.
* After the runs, comments in ``scripts/mbist_netlist.sv`` and one constant's name in
  ``scripts/scan_capture.sv`` changed. The capture without delays was run again on the
  final text and passed, the rest was not.

Fifth route
-----------

Both simulations were run again with ``gatesim.mk`` on the netlist of the fifth route's
final database (``build/v6/7_final.odb``), with SDF written from the SPEF of that route's
whole sign-off run. Every run passed, and no annotated run reported an SDF error:

.. code-block:: text

   scan_capture: PASS, 5 patterns, 3735 pixel and 16630 raster captures shifted out as the netlist's D inputs gave them, 453 and 5106 changed by the capture
   (the same line without delays, at the slow corner and at the fast corner)
   zero, fault in macro -1: mbist_netlist: PASS, done, no fail bit with good macros
   zero, fault in macro 0: mbist_netlist: PASS, done, fail bit of macro 0 alone with its model's cell stuck
   ...
   zero, fault in macro 7: mbist_netlist: PASS, done, fail bit of macro 7 alone with its model's cell stuck
   slow_1p08V_125C, fault in macro -1: mbist_netlist: PASS, done, no fail bit with good macros
   fast_1p32V_m40C, fault in macro -1: mbist_netlist: PASS, done, no fail bit with good macros

The IR hot-spot ECO found no hot spot on this database and changed no cell or net, so these
netlists are also those of the repaired chip. ``make own-bad`` (``own-bad-gatesim`` among
its steps) was run once more at this commit and every bad input failed.

Sixth route
-----------

The same runs on the sixth route's final database (``build/v8/7_final.odb``), with SDF
from that route's sign-off SPEF, gave the same lines: the capture passed without delays
and at both corners, BIST named each faulty macro alone without delays, and passed with
good macros at both corners. No annotated run reported an SDF error. ``make own-bad`` was
not run again for this database.

Seventh route
-------------

On the seventh route's final database (``build/v9/7_final.odb``), with SDF from that
route's sign-off SPEF, the capture passed without delays and at both corners, and BIST
named each faulty macro alone without delays and passed with good macros at both corners,
with the same lines as above. No annotated run reported an SDF error. ``make own-bad`` was
not run again for this database.

Release run
-----------

On the final database of run release_run (``build/flow/7_final.odb`` of the release
checkout), with SDF from the parasitics of that run's first whole sign-off run, ``make
signoff-own`` ran the capture without delays and with the slow and fast SDF, and BIST
through the TAP without delays and at both corners:

.. code-block:: text

   scan_capture: PASS, 5 patterns, 3735 pixel and 16630 raster captures shifted out as the netlist's D inputs gave them, 545 and 5119 changed by the capture
   scan_capture: PASS, ... 545 and 5131 changed by the capture      (slow SDF)
   scan_capture: PASS, ... 545 and 5119 changed by the capture      (fast SDF)
   mbist_netlist: PASS, done, no fail bit with good macros           (no delays, slow, fast)
   mbist_netlist: PASS, done, fail bit of macro N alone with its model's cell stuck   (N = 0 to 7, no delays)

No annotated run reported an SDF error.
``make own-bad`` on the same checkout's databases failed each check on its bad input, the
capture (8 mismatches) and the BIST run (fault in macro 3) among them. The same runs on
the IR repair's database, where the repair changed no cell or net, are listed in
runs/release_run.rst.
