Third release run: make signoff from a clean checkout of 73acb42
================================================================

Run ``third_release_run`` builds and judges the chip in one command from a fresh clone of
commit 73acb42, whose flow, RTL and constraints are those of ded7c71 (release 1.1) with the
guard against two makes on one build folder added::

    git clone <repository> rel12 && cd rel12     # build/ a link to an empty folder
    make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release GATESIM_JOBS=11

This is the command of run ``second_release_run`` (runs/second_release_run.rst).
``SIGNOFF_FLAGS=--release`` makes both sign-off runs release runs, in which nothing may be
open, and each compares its figures with the record in ``runs/signoff.csv``. The run took
2 hours 55 minutes (``real 174m32s``), from 13:31 to 16:26 UTC on 2026-12-27, with a
power-virus comparison on another clone beside its first 35 minutes. ``make`` ended with
exit status 0.

The build
---------

Synthesis to the final database took 52 minutes, and the stream, seal ring, fill and
keep-out check 21 more. Every database was compared by checksum with those of
``second_release_run``:

=====================================================  ====================================
Stage                                                  Result
=====================================================  ====================================
``1_synth.v``, ``2_floorplan.odb``, ``2_pdn.odb``,     identical
``3_global.odb``
``3_place.odb``                                        identical
``4_scan.odb``, ``5_cts.odb``,                         identical
``6_global_route.odb``, ``6_route.odb``,
``7_final.odb``
=====================================================  ====================================

The placement database that differed in one mirrored cell between ``mux_clean_build`` and
``second_release_run`` is the same here as in ``second_release_run``. The chip is therefore
release 1.1's chip, and every figure below equals that run's.

Sign-off and own scripts
------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step of ``make signoff``
     - Result
   * - main configuration, ``signoff run signoff/taikodrum.toml -j 10 --release``
       (27 minutes, 14:45 to 15:12)
     - **SIGNOFF PASS** ``taikodrum``: 30 passed, ``record`` 21 of 21 and the mutant bar
       (26 of 30, 18 of 20 in control) among them; not applicable: ``frozen``,
       ``rebuilt``, ``levels``, ``faults``
   * - own scripts on the closed chip (``make -k signoff-own``)
     - every script passes
   * - IR repair (``make ir-eco``)
     - ``0 hot squares and cells, share 0.778 of each limit``, ``ir_repair: changes 0``
   * - ECO configuration, ``--release`` (``make ir-eco-signoff``, 15:17 to 16:03)
     - **SIGNOFF PASS** ``taikodrum_ir_eco``: 31 passed, ``frozen``, ``record`` and the
       mutant bar (26 of 30, 18 of 20) among them; not applicable: ``rebuilt``,
       ``levels``, ``faults``
   * - own scripts on the repaired chip (``make -k ir-eco-own``)
     - every script passes
   * - ``make signoff``
     - exit status 0

This is the first ``make signoff`` from a clean checkout in which both configurations
give SIGNOFF PASS. In both, the command's proof of the ``modulator`` ``partial_sum4``
bit 2 mutant (``proofs/proof11.log``) ended with::

    Reached limit on the number of timeframes (8).
    Networks are equivalent.  Time =     2.37 sec

in the main configuration (19 s of wall time after its command line was written) and
``Time = 3.15 sec`` in the ECO configuration's (25 s), so the mutant was counted as
equivalent and replaced in the draw, and each draw read 26 of 30. The four survivors over
all modules are the four that runs/mutants.rst lists, and the two in control logic are the
same in both configurations, although the two draws were not numbered alike (the
``read_valid[4]`` survivor is number 6 in the main run and 5 in the ECO's) and one caught
mutant in control logic differs between them (``mbist.sv`` line 208 in the main run,
``raster_gen.sv`` line 146 in the ECO's). Nothing in the project decided that the proof ended this
time: the command line, the RTL and the bench are those of the runs in which it did not.
The two rows of ``signoff/pending`` that name this fault of the command therefore stay,
although nothing failed under them in this run (runs/mutants.rst counts the runs).

The own scripts on the closed chip wrote logs equal to those of ``second_release_run``
line for line, apart from the order of two equal lines in two clock-slew tables and the
run times in the modulator carry proof's log:

=========================================  ================
Figure, sign-off or own script             third_release_run
=========================================  ================
setup, slow corner (DAC output)            +0.467 ns
hold (``shift``, fast corner)              +0.084 ns
power at the virus workload                93.84 mW
static drop, 1x, VDD                       0.429%
cell area                                  765,851 um2
wire length                                2,861,077 um
endpoints under an exception               4,442
``scan_clk`` skew in ``shift``, slow       0.737 ns (limit 1.2 ns)
raster skew, slow                          0.235 ns (limit 0.3 ns)
pixel skew, slow                           0.233 ns (limit 0.3 ns)
raster insertion, slow                     2.322 ns (limit 2.5 ns)
worst clock-path slew, slow                0.170 ns (limit 0.20 ns)
drop at clock buffers, 1.25x, VDD and VSS  0.476%, 0.448% (limit 1.5%)
current density, worst                     51.9% of the 70% limit (Metal1, VSS)
utilization (``check_floorplan.tcl``)      54.2%
DRC, LVS                                   pass, 25 of 25
=========================================  ================

The gate-level scan capture passed without delays and with the slow and fast SDF on both
the closed and the repaired chip (five patterns, 3,735 pixel and 16,630 raster captures),
the scan shift passed through all eight chains, the four-state reset found no unknown
control output in 800 raster cycles, and on both chips the BIST through the TAP passed
with good macros without delays and with the slow and fast SDF, and without delays named
each macro in turn whose model held a stuck cell.

After ``make signoff``, ``make views`` in the same checkout built every hand-off view from
the repaired database and its check ended ``views pass``, and ``make pin-list`` wrote a
``doc/pin_list.rst`` equal to the committed one (68 pads: north 8, east 27, south 12,
west 21). A CI trial of ``.ci/run`` on a clean clone of the commit that recorded this run
passed in 13 minutes, with the mutant proof decided again (runs/mutants.rst).

``make -k own-bad`` on the same build (7 minutes) ended without error: each own check, the
gate-level scan capture and BIST, utilization, clock skew and slew, current density, drop
at clock buffers, TopMetal2 spacing, scan shift, four-state reset and the modulator carry
proof, failed on its bad input.

Skew limits
-----------

In this run ``scripts/clock_skew.tcl`` judged the pixel clock against 3% of its own period
(0.404 ns). The script now applies the limits that doc/plan.rst states for each clock
(0.3 ns for the raster and pixel clocks, 1.2 ns for ``scan_clk``, 3.0 ns for ``tck``).
The changed script was run on this run's final database and on its repaired database,
each with the parasitics of its own sign-off run (``make own-clock-skew`` with ``BUILD``,
``FINAL_DB`` and ``SIGNOFF_OUT`` set to them, output in a separate folder). Both passed in
``func`` and ``shift`` at all three corners with the figures above::

    clock        sinks    min ns    max ns   skew ns     limit    insert  latest sink
    raster_clk    3350     2.088     2.322     0.235     0.300     2.500  u_core.u_preemph.dac_data[3]$_DFF_PN0_/CLK
    vid_clk        755     2.356     2.588     0.233     0.300     3.367  u_core.u_line_store.g_bank[3].u_sram.u_macro/A_CLK
    tck            157     0.937     2.613     1.676     3.000    25.000  u_core.u_jtag_tap.bsr_update[38]$_DFFE_NN0P_/CLK
    clock_skew: PASS, 3 clocks in mode func at slow_1p08V_125C
    scan_clk      4105     2.088     2.825     0.737     1.200    10.000  u_core.u_line_store.g_bank[3].u_sram.u_macro/A_CLK
    clock_skew: PASS, 2 clocks in mode shift at slow_1p08V_125C

On this build's placed database, which has no clock tree, the bad-input step of ``make
own-bad`` failed as it must (``clock_skew: FAIL, 4 misses in mode func at
slow_1p08V_125C``). With the pixel clock renamed in a scratch copy of the ``func``
constraints, the script failed on the clock that has no limit (``pixel_clock ... no limit
for this clock``). The rest of ``make own-bad`` was not run again.
