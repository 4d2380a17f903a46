Test clock mux in the channel
=============================

On the chip of run ``repeatable_build`` (commit 2ac9de1) every own script passed but one:
``scan_clk`` skew in ``shift`` at the slow corner read 1.316 ns against its 1.2 ns, 3% of the
40 ns scan period (runs/repeatable_build.rst). This record gives the cause, the flow change,
and run ``mux_in_channel``, the chip that the flow of commit eff84e0 builds.

Cause
-----

In ``shift`` the ``test_mode`` pin switches the pixel domain's clock mux
(``u_core.u_pixel_clock_mux.u_mux``) to the ``raster_clk`` pad, which then carries
``scan_clk``. A pixel register's arrival in ``shift`` is therefore its ``func`` arrival plus
the difference between the raster root's path to the mux input ``A1`` and the pixel pad's
path to ``A0``. Placement had left the mux beside the pixel pad on the west side, so
``scan_clk`` ran from the raster root in the north band about 2 mm to the west side, and the
pixel tree's trunks then carried it about 2.5 mm back east across the macro block to the east
region, where most pixel registers stand. Arrivals at the slow corner, with sign-off's
parasitics and no derate:

==================================  ==============  ==============
Pin                                 ``func``        ``shift``
==================================  ==============  ==============
mux ``A0`` (from the pixel pad)     0.535 ns        n/a
mux ``A1`` (from the raster root)   1.333 ns        1.333 ns
mux ``X``                           0.773 ns        1.567 ns
==================================  ==============  ==============

Every pixel register thus came 0.794 ns later in ``shift`` than in ``func``. The latest
sink, the write clock pin of the bank 1 macro, came at 3.431 ns against 2.114 ns for the
earliest raster register. The skew follows the pixel tree's insertion one for one, and that
is set by the slowest pixel tap, so the release chip's margin (1.091 ns) came from its
layout.

Bounding the pixel taps' levelling target against the raster taps, which
runs/repeatable_build.rst named as the likely fix, would not have been enough: the pixel
tap of the east region's largest tile (277 sinks, no delay cell in front of it) already had
its latest sink within a few picoseconds of the bound that a 1.2 ns skew allows, before any
delay cell was added. The 0.794 ns offset had to go.

Flow change
-----------

``flow/clock_tree.tcl`` now moves the mux before the trunks are built. It goes to the point
of a channel between macro rows from which the farthest pixel sink (register or macro clock
pin) is nearest, and, among equal points, the one nearest the raster root. The pixel pad's
root buffer and the raster root each drive a trunk to it, and the pixel root buffers stand
beside it as before. On this layout the point is (895, 1971) um in the channel between
macro rows 2 and 3 (the ``video_test_mux`` trunk is 1,038 um with two buffers, the
``raster_test_mux`` trunk 1,212 um with three). The trunk from the raster root no longer
passes the pixel tree's starting point on its way west and back. The east region's pixel
trunks start 350 um further east.

Run mux_in_channel
------------------

A clone of commit 5f0f37c with the new ``flow/clock_tree.tcl`` (the content of eff84e0),
built with ``make layout`` from the scan stage of run ``repeatable_build``, whose
databases up to ``4_scan.odb`` the flow repeats exactly. The tree stage to the ECO's
database took 50 minutes, and the final database and the GDS 21 more.

**The final database of this run is not the one that the flow builds.** The stages were
run as two ``make`` commands: one for ``6_eco.odb``, and then ``make layout``. The second was
started while the first was still in the ECO's second round, after the first round had
written its ``6_eco.odb``, so the final stage of this run read the first round's database.
The second round then wrote its own ``6_eco.odb``, which is identical to that of the clean
build at commit a123793 (run ``mux_clean_build``, below). Against the chip that the flow
builds, this run's final database lacks the second round's 16 slew buffers, one DAC hold
delay cell, one antenna diode and 12 resized cells. The clock trees are the same, and the
figures below are this run's; those of the chip that ``make`` builds are in the section
Clean build. The records that this run wrote into ``runs/signoff.csv`` at commit a123793
are of this run's chip, and the hold figure there (+0.077 ns) differs from the flow's
chip's (+0.084 ns in the flow's report).

Arrivals at the mux, slow corner, sign-off parasitics, no derate:

==================================  ==============  ==============
Pin                                 ``func``        ``shift``
==================================  ==============  ==============
mux ``A0`` (from the pixel pad)     0.883 ns        n/a
mux ``A1`` (from the raster root)   1.120 ns        1.120 ns
mux ``X``                           1.115 ns        1.351 ns
==================================  ==============  ==============

``scripts/clock_skew.tcl`` with sign-off's parasitics (``make own-clock-skew``):

=====================================  ================  ================  =========
Figure                                 repeatable_build  mux_in_channel    Limit
=====================================  ================  ================  =========
``shift`` offset of the pixel tree     0.794 ns          0.236 ns          n/a
``scan_clk`` skew in ``shift``, slow   **1.316 ns**      0.740 ns          1.2 ns
``scan_clk`` skew in ``shift``, typ.   0.855 ns          0.482 ns          1.2 ns
``scan_clk`` skew in ``shift``, fast   n/a               0.335 ns          1.2 ns
raster skew, slow                      0.232 ns          0.236 ns          0.3 ns
pixel skew, slow                       0.229 ns          0.230 ns          0.3 ns
raster insertion, slow                 2.346 ns          2.321 ns          2.5 ns
pixel insertion, slow                  n/a               2.589 ns          3.367 ns
=====================================  ================  ================  =========

The routed ECO levelled the pixel taps to 2.621 ns (2.624 ns on ``repeatable_build``) and
the raster taps to 2.327 ns, on the flow's own extraction with its 5% derate.

Flow stages (the same columns as runs/runs.rst; setup at the slow corner, hold at the fast
one, vs sign-off against sign-off's +0.465 ns):

==============  ========  ========  =========  ========  ===  ===========
Stage           WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  vs sign-off
==============  ========  ========  =========  ========  ===  ===========
placement       0.416     0.0       0.465      n/a       n/a  -0.049
clock tree      0.174     0.0       0.047      n/a       n/a  -0.291
global route    0.213     0.0       0.070      0         n/a  -0.252
route           0.108     0.0       n/a        0         0    -0.357
ECO route       0.465     0.0       0.093      n/a       0     0.000
==============  ========  ========  =========  ========  ===  ===========

The post-route ECO's second round found no hold miss, as on ``repeatable_build``.

Main configuration's run
------------------------

``signoff run signoff/taikodrum.toml --record -j 10`` in that clone (signoff 1.6d, 42
minutes beside the IR repair's build) ended::

    OPEN  mutants      1 of 2 items passed, 1500 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2450 s
    PASS  lvs          25 of 25 items passed, 2526 s
    SIGNOFF OPEN taikodrum (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The command's proof of the ``modulator`` mutant ended once more without a verdict
(``proofs/proof11.log`` empty, its ``prlimit --cpu=20`` reached), so the draw read 25 of 30
and the mutant bar stayed open on its pending row. Every other check passed. The run wrote
the main configuration's rows of ``runs/signoff.csv``.

=====================================  ================  ================
Figure (main configuration's run)      repeatable_build  mux_in_channel
=====================================  ================  ================
setup, slow corner (DAC output)        +0.462 ns         +0.465 ns
hold (``shift``, fast corner)          +0.094 ns         +0.077 ns
power                                  94.23 mW          93.83 mW
static drop, VDD and VSS               0.43%, 0.39%      0.43%, 0.39%
cell area                              774,339 um2       765,679 um2
wire length                            2,869,989 um      2,861,165 um
endpoints under an exception           4,442             4,442
clock-pin slew, typical                43 ps             49 ps
DRC markers, LVS                       0, 25 of 25       0, 25 of 25
mutants, all and control               26/30, 18/20      25/30, 18/20
=====================================  ================  ================

Own scripts
-----------

``make -k -j3 signoff-own GATESIM_JOBS=11`` with the parasitics and IR run above:

=========================================  ================  ================  =========
Own script                                 repeatable_build  mux_in_channel    Limit
=========================================  ================  ================  =========
utilization (``check_floorplan.tcl``)      54.4%             54.2%             53% goal
worst clock-path slew, slow                0.168 ns          0.170 ns          0.20 ns
current density, worst                     52.2% (Metal1)    51.9% (Metal1)    70%
drop at clock buffers, 1.25x, VDD and VSS  0.48%, 0.45%      0.48%, 0.45%      1.5%
static drop, 1x (``ir_map.py``)            0.43%, 0.39%      0.43%, 0.39%      n/a
=========================================  ================  ================  =========

``make -k`` ended with every own script passed: TopMetal2 spacing, the scan shift through all
eight chains (``0011`` in 518 shift cycles), the four-state reset simulation and the modulator
carry proof; on the final netlist, the scan capture of five patterns without delays and with
the slow and the fast SDF, and BIST through the TAP without delays with good macros and with
a stuck cell in each of the eight macros in turn, and with the slow and the fast SDF with
good macros.

IR repair and its configuration
-------------------------------

The IR repair (``make ir-eco``) read the IR run of a ``signoff run --only ir`` on this chip,
started beside the main run, and found no hot spot (0 squares, 0 clock-buffer rails), so
its database went to fill unchanged. Its configuration's whole run, ``make ir-eco-signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` (58 minutes, beside the own scripts), ended::

    SIGNOFF OPEN taikodrum_ir_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

``frozen`` passed, and the command's proof of the ``modulator`` mutant again ended without a
verdict (empty log), so the draw read 25 of 30 here too. The run wrote the
``taikodrum_ir_eco`` rows of ``runs/signoff.csv``, equal to the main configuration's. ``make
-j3 ir-eco-own GATESIM_JOBS=6`` then ran every own script on the repaired database, and
each passed with the closed chip's figures (``scan_clk`` skew in ``shift`` 0.740 ns at the
slow corner). ``make views`` built the hand-off views from the repaired database, and their
check passed.

Static drop at the sign-off power of run ``mux_in_channel`` (``make own-ir-map``, typical
corner, 1x):

.. image:: ir_map_mux_in_channel.png

Clean build
-----------

Run ``mux_clean_build``: a fresh clone at commit a123793, built by ``make -j3 signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release GATESIM_JOBS=11`` from synthesis. Its databases were
compared by checksum with those of ``mux_in_channel``: ``1_synth.v`` to ``3_global.odb``
identical, ``3_place.odb`` different (the one-cell difference of runs/repeatable_build.rst),
and ``4_scan.odb`` to ``6_eco.odb`` identical, the second ECO round's included. Its final
database differs from ``mux_in_channel``'s as stated above. Synthesis to the final database
took 63 minutes and the GDS 23 more.

Because the record at a123793 was that of ``mux_in_channel``'s final database, whose hold
figure lies 8% from this chip's, the release runs could only fail the record check. The
command was therefore stopped as its main release run began, and the steps of ``make
signoff`` were run in this clone with ``--record`` in place of ``--release``, to record the
chip that the flow builds:

* ``signoff run signoff/taikodrum.toml --record -j 9`` (48 minutes, beside the IR run and
  the IR repair) ended::

      OPEN  mutants      1 of 2 items passed, 1662 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
      PASS  drc          3 of 3 items passed, 2641 s
      PASS  lvs          25 of 25 items passed, 2758 s
      SIGNOFF OPEN taikodrum (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

  The command's proof of the ``modulator`` mutant ended at its bound of eight frames this
  time (``Reached limit on the number of timeframes (8)``). The run wrote the main
  configuration's rows of ``runs/signoff.csv``.

=====================================  ================  ================
Figure (main configuration's run)      mux_in_channel    mux_clean_build
=====================================  ================  ================
setup, slow corner (DAC output)        +0.465 ns         +0.467 ns
hold (``shift``, fast corner)          +0.077 ns         +0.084 ns
power                                  93.83 mW          93.84 mW
static drop, VDD                       0.43%             0.43%
cell area                              765,679 um2       765,851 um2
wire length                            2,861,165 um      2,861,077 um
endpoints under an exception           4,442             4,442
clock-pin slew, typical                49 ps             49 ps
DRC markers, LVS                       0, 25 of 25       0, 25 of 25
mutants, all and control               25/30, 18/20      25/30, 18/20
=====================================  ================  ================

* The IR run of a ``signoff run --only ir`` on this chip found no hot spot, so the IR
  repair's database went to fill unchanged, and its configuration's whole run (``make
  ir-eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, 57 minutes beside the own scripts)
  ended ``SIGNOFF OPEN taikodrum_ir_eco (not signed off): 29 passed; open: mutants``, with
  ``frozen`` passed and the mutant proof's log empty. It wrote the ``taikodrum_ir_eco``
  rows of ``runs/signoff.csv``.
* ``make -k -j3 signoff-own GATESIM_JOBS=11`` passed every own script:

=========================================  ================  ================  =========
Own script                                 mux_in_channel    mux_clean_build   Limit
=========================================  ================  ================  =========
utilization (``check_floorplan.tcl``)      54.2%             54.2%             53% goal
``scan_clk`` skew in ``shift``, slow       0.740 ns          0.737 ns          1.2 ns
raster skew, slow                          0.236 ns          0.235 ns          0.3 ns
pixel skew, slow                           0.230 ns          0.233 ns          0.3 ns
raster insertion, slow, typical, fast      2.321, 1.497,     2.322, 1.498,     2.5 ns
                                           1.028 ns          1.029 ns
worst clock-path slew, slow                0.170 ns          0.170 ns          0.20 ns
current density, worst                     51.9% (Metal1)    51.9% (Metal1)    70%
drop at clock buffers, 1.25x, VDD and VSS  0.48%, 0.45%      0.48%, 0.45%      1.5%
static drop, 1x (``ir_map.py``)            0.43%, 0.39%      0.43%, 0.39%      n/a
=========================================  ================  ================  =========

  TopMetal2 spacing, the scan shift through all eight chains, the four-state reset, the
  modulator carry proof, the gate-level scan capture (without delays and with the slow and
  fast SDF) and BIST through the TAP (without delays with good macros and with a stuck cell
  in each macro in turn, and with the slow and fast SDF with good macros) passed.

* ``make -j3 ir-eco-own GATESIM_JOBS=11`` then passed every own script on the repaired
  database, the gate-level scan capture and BIST with and without SDF among them.

Static drop at the sign-off power of run ``mux_clean_build`` (``make own-ir-map``, typical
corner, 1x):

.. image:: ir_map_mux_clean_build.png
