Second release run: make signoff from a clean checkout of ded7c71
=================================================================

Run ``second_release_run`` builds and judges the chip in one command from a fresh clone of
commit ded7c71, whose flow, RTL and constraints are those of eff84e0 and whose
``runs/signoff.csv`` holds the figures of run ``mux_clean_build`` (runs/mux_in_channel.rst)::

    git clone <repository> rel10 && cd rel10     # build/ a link to an empty folder
    make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release GATESIM_JOBS=11

``SIGNOFF_FLAGS=--release`` makes both sign-off runs release runs, in which nothing may be
open, and each compares its figures with the record.

The build
---------

Synthesis to the final database took 55 minutes on the flow's default thread counts, and
the stream, seal ring, fill and keep-out check 27 more. The databases were compared by
checksum with those of ``mux_clean_build``:

=====================================================  ====================================
Stage                                                  Result
=====================================================  ====================================
``1_synth.v`` to ``3_global.odb``                      identical
``3_place.odb``                                        one cell differs
``4_scan.odb`` to ``6_route.odb``, ``6_eco.odb``,      identical
``7_final.odb``
=====================================================  ====================================

The one difference in ``3_place.odb`` was found this time by listing every instance's
master, origin and orientation from both databases: ``_59634_`` (``sg13g2_mux2_1``) stands
at the same origin in both, mirrored ``MX`` in one and ``R180`` in the other, so the two
differ by a mirror about the cell's vertical axis. In the placement stage
(``flow/detail_place.tcl``) the command that mirrors cells about that axis is
``optimize_mirroring``; why it decided this one cell differently was not traced. The scan
stage's legalization gives both builds the same ``4_scan.odb``, so the chip does not depend
on it. runs/repeatable_build.rst saw one cell 4.8 um apart in x in that database on an
earlier flow; that cell was not identified.

Because the final database is the same as ``mux_clean_build``'s, every figure below is
that run's, and the record check compares the run with a record written from the same chip.

Sign-off and own scripts
------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step of ``make signoff``
     - Result
   * - main configuration, ``signoff run signoff/taikodrum.toml -j 10 --release``
       (43 minutes)
     - SIGNOFF FAIL: 29 passed, ``record`` 21 of 21 among them; failed: ``mutants`` alone,
       25 of 30 against 26 (18 of 20 in control)
   * - own scripts on the closed chip (``make -k signoff-own``)
     - every script passes
   * - IR repair (``make ir-eco``)
     - no hot spot (worst squares at 1.25 times the virus power 0.537% VDD and 0.493%
       VSS, against 7/9 of 2%), ``ir_repair: changes 0``
   * - ECO configuration, ``--release`` (``make ir-eco-signoff``)
     - **SIGNOFF PASS** ``taikodrum_ir_eco``: 31 passed, ``frozen``, ``record`` and the
       mutant bar (26 of 30, 18 of 20) among them
   * - own scripts on the repaired chip (``make -k ir-eco-own``)
     - every script passes
   * - ``make signoff``
     - ended with ``make: *** [Makefile:158: signoff] Error 1`` after 4 hours 3 minutes, because
       the main configuration's run failed

The main configuration failed on the item that ``signoff/pending`` lists as a fault of the
command, and on nothing else. Its proof of the ``modulator`` ``partial_sum4`` bit 2 mutant
(``proofs/proof11.log``) stopped after::

    No output failed in 7 frames.  Time =     0.01 sec
    Reached limit on the number of timeframes (8).

and the log ends there, with no verdict under the ``prlimit --cpu=20`` of its command line.
In the ECO configuration's run,
an hour later and beside the gate-level simulations of the own scripts, the same proof went
on to::

    Networks are equivalent.  Time =     3.07 sec

40 s of wall time after its command line was written. The command lines of the two proofs
are the same apart from the folder they start in, and the draw of mutants was the same in
both (the same survivors by number).

The main configuration's release run was then made a second time on the same build and
checkout, with its own output folder (``signoff run signoff/taikodrum.toml --release -j 3
--out build/signoff/main_release_2``, 75 minutes), first beside the end of ``make
signoff`` and then with nothing else on the machine (load about 3). It read the same
result, ``SIGNOFF FAIL taikodrum (not signed off): 29 passed; failed: mutants``, 25 of 30.
Its proof of the mutant ran at 12:29 UTC, when the run's own jobs were the only load, and
its log is empty, so a quiet machine does not make the proof end. runs/mutants.rst counts
the runs.

Figures
-------

From the main configuration's run and the own scripts on the closed chip; each equals
``mux_clean_build``'s:

=========================================  ================
Figure, sign-off or own script             second_release_run
=========================================  ================
setup, slow corner (DAC output)            +0.467 ns
hold (``shift``, fast corner)              +0.084 ns
power at the virus workload                93.84 mW
cell area                                  765,851 um2
wire length                                2,861,077 um
endpoints under an exception               4,442
``scan_clk`` skew in ``shift``, slow       0.737 ns (limit 1.2 ns)
raster skew, slow                          0.235 ns (limit 0.3 ns)
pixel skew, slow                           0.233 ns (limit 0.3 ns)
raster insertion, slow, typical, fast      2.322, 1.498, 1.029 ns (limit 2.5 ns)
worst clock-path slew, slow                0.170 ns (limit 0.20 ns)
static drop, 1x, VDD and VSS               0.429%, 0.394%
drop at clock buffers, 1.25x, VDD and VSS  0.476%, 0.448% (limit 1.5%)
current density, worst                     51.9% of the 70% limit (Metal1, VSS)
utilization (``check_floorplan.tcl``)      54.2%
DRC markers, LVS                           0, 25 of 25
=========================================  ================

After ``make signoff``, ``make views`` in the same checkout built every hand-off view from
the repaired database and its check ended ``views pass``, and ``make -k own-bad`` ended
without error: each own check, the gate-level scan capture and BIST, utilization, clock
skew and slew, current density, drop at clock buffers, TopMetal2 spacing, scan shift,
four-state reset and the modulator carry proof, failed on its bad input.

The gate-level scan capture passed without delays and with the slow and fast SDF (five
patterns, 3,735 pixel and 16,630 raster captures), and the BIST run through the TAP passed
with good macros and named each macro in turn whose model held a stuck cell. The layout and
IR pictures of ``mux_clean_build`` (runs/layout.png, runs/ir_map_mux_clean_build.png) are
of this chip.

On the same build, ``make -j 4 virus-compare DB=build/flow/7_final.odb
SPEF=build/signoff/taikodrum/parasitics/typ_1p20V_25C.spef`` compared the nine power
candidates on the final netlist with the main release run's typical parasitics (35
minutes): ``virus_luma_inverted`` stays the highest at 93.80 mW, 0.04% above
``virus_preemph`` (runs/power_virus.rst).
