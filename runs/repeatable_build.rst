Repeatable builds
=================

Release 1.0 was built once from a clean checkout (runs/release_run.rst), and its sign-off
record was then written from that build. ``make signoff`` from another clean checkout can
only pass the record check if ``make`` builds the same chip again. This record gives a
second clean build of the release flow, why it gave another chip, and the flow changes
that make two builds of one commit give the same databases.

Second clean build of the release flow
--------------------------------------

Run ``clean_rebuild``: a fresh clone at commit 3ff23fa, whose flow, RTL and constraints are
those of the release run, built and judged by one command::

    make -j3 signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

Synthesis to the final database took 56 minutes and the GDS 26 more; the main
configuration's run took 40 minutes and ended::

    FAIL  mutants      1 of 2 items passed, 1649 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 4346, recorded as 4682 (within 0.02)
    SIGNOFF FAIL taikodrum (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults

The command's proof of the ``modulator`` ``partial_sum4`` bit 2 mutant ended once more at
its bound of eight frames (``proofs/proof11.log``, 18 s after it started), so the draw
read 25 of 30 (runs/mutants.rst). The record check failed because the chip was not the
release run's: synthesis gave the same netlist, but from global placement on every
database differed, the scan chains took other registers, and the number of endpoints
under an exception, which the record holds exactly, moved by 336. Every other recorded
figure lay within its 2%:

=====================================  ===============  ===============
Figure (main configuration's run)      release_run      clean_rebuild
=====================================  ===============  ===============
setup, slow corner                     +0.500 ns        +0.426 ns
hold                                   +0.067 ns        +0.075 ns
power                                  92.92 mW         93.94 mW
static drop, worst rail                0.39%            0.40%
cell area                              769,725 um2      773,842 um2
wire length                            2,821,760 um     2,857,392 um
endpoints under an exception           4,682            4,346
DRC markers, LVS                       0, 25 of 25      0, 25 of 25
=====================================  ===============  ===============

``make signoff`` stopped there, since its recipe ended at the first failing command, and
none of the own checks, the IR repair or its configuration's run followed. The recipe now
runs every step and fails at the end if any step failed.

Why a rebuild gave another chip
-------------------------------

Global placement (``flow/global_place.tcl``) was run several times on the release build's
``2_pdn.odb``, each alone in a build folder of its own:

=============================================================  ==========================
Runs                                                           Result
=============================================================  ==========================
2 at 4 threads, started together                               identical
3 more at 4 threads, and 2 at 1 thread                         each differs from the rest
2 with ``OMP_NUM_THREADS=1``                                   differ from each other
2 with address randomization off (``setarch -R``), same shell  identical
1 more so, from ``env -i`` in another checkout                 differs
3 with address randomization off and a fixed ``env -i``,       identical
from two checkouts and two build folders
=============================================================  ==========================

The runs part at the first iteration of the initial placement's conjugate-gradient solve,
before which every line of their logs is the same. Its result therefore depends on where
the heap lies, not on the thread count: Tcl copies the environment onto the heap at start,
and under make the environment holds ``MAKEFLAGS``, whose job-server name changes in every
run.

Flow changes
------------

* ``flow/openroad.sh`` runs every OpenROAD stage of the flow with address randomization
  off and an environment of fixed content: only the flow's own variables pass, in a fixed
  order, with ``PATH`` and ``HOME`` fixed. The Makefile's ``OPENROAD`` and
  ``ROUTE_OPENROAD`` call it, and every stage depends on it. The own checks, the views and
  the pictures run OpenROAD as before; they read databases and write no layout.
* Four scripts sorted database objects with a plain ``lsort -unique``, which orders them by
  the text of their handles, that is by address. The first pair of builds with the wrapper
  parted at the tree stage, where the emptied leaf buffers were removed in another order.
  ``unique_by_name`` (``flow/checks.tcl``) orders such lists by name, in
  ``flow/clock_tree.tcl`` and ``flow/place_line_store.tcl``.
* ``flow/scan.tcl`` puts a buffer beside each ``vid_d[7:0]`` pad's input register on the
  branch to its scan chain's head (runs/release_run.rst, section Cause of the first round's
  hold loss). This changes the layout; it was made in the same builds.

Two builds of the new flow
--------------------------

Two clones of the same tree were built with ``make layout`` at once: one in a folder of
one name length with ``make -j3`` from the working shell, the other in a folder with a
longer name with ``make -j2`` from ``env -i`` with an empty ``HOME``. Their databases,
compared stage by stage by checksum:

=====================================================  ====================================
Stage                                                  Result
=====================================================  ====================================
``1_synth.v`` to ``3_global.odb``                      identical
``3_place.odb``                                        three bytes differ: one cell 4.8 um
                                                       apart in x
``4_scan.odb`` to ``6_eco.odb`` (tree, global and      identical
detailed route on 8 threads, both ECO rounds)
=====================================================  ====================================

The one cell in ``3_place.odb`` lies where the scan stage's legalization puts it in both
builds; what moved it in the placement stage was not found.

The final GDS of the two builds is identical apart from the dates in its library and
structure headers (compared record by record). The build of the first clone took 57
minutes from synthesis to the final database and 23 more to the GDS, beside the other.

The scan-in buffers in the post-route ECO
-----------------------------------------

The buffers stand at the input registers, and the chain heads lie 340 to 1,251 um from
them. ``vid_clk`` hold at the slow corner in the ECO's func sessions:

=====================================================  ===============  ================
``vid_clk`` hold, slow                                 release_run      repeatable_build
=====================================================  ===============  ================
first round, after its repair                          +0.122 ns        +0.324 ns
second round, before its repair (after the first       -0.225 ns        +0.280 ns
route)
second round's hold repair                             2 endpoints      none needed
flow's final report                                    +0.133 ns        +0.279 ns
=====================================================  ===============  ================

Run repeatable_build
--------------------

The first clone's chip is run ``repeatable_build``. Its main configuration's whole run,
``signoff run signoff/taikodrum.toml -j 12 --record`` at 2ac9de1 (31 minutes), ended::

    PASS  mutants      2 of 2 items passed, 847 s
    PASS  lvs          25 of 25 items passed, 1798 s
    PASS  drc          3 of 3 items passed, 1820 s
    SIGNOFF PASS taikodrum: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command's proof of the ``modulator`` mutant ended in 2.78 s (``Networks are
equivalent``), so the draw read 26 of 30 (4 proved equivalent, 1 set aside) and 18 of 20.
The run wrote the main configuration's rows of ``runs/signoff.csv``; a run with
``--record`` does not compare the record, so that check reads N/A.

=====================================  ===============  ===============  ================
Figure (main configuration's run)      release_run      clean_rebuild    repeatable_build
=====================================  ===============  ===============  ================
setup, slow corner (DAC output)        +0.500 ns        +0.426 ns        +0.462 ns
hold                                   +0.067 ns        +0.075 ns        +0.094 ns
power                                  92.92 mW         93.94 mW         94.23 mW
static drop, VDD and VSS               0.39%, 0.32%     0.40%, 0.34%     0.43%, 0.39%
cell area                              769,725 um2      773,842 um2      774,339 um2
wire length                            2,821,760 um     2,857,392 um     2,869,989 um
endpoints under an exception           4,682            4,346            4,442
clock-pin slew, typical                48 ps            51 ps            43 ps
DRC markers, LVS                       0, 25 of 25      0, 25 of 25      0, 25 of 25
mutants, all and control               25/30, 18/20     25/30, 18/20     26/30, 18/20
=====================================  ===============  ===============  ================


Own scripts on repeatable_build
-------------------------------

``make -k -j3 signoff-own`` with the parasitics and IR run of the main configuration's run:

=========================================  ================  ================  =========
Own script                                 release_run       repeatable_build  Limit
=========================================  ================  ================  =========
utilization (``check_floorplan.tcl``)      54.3%             54.4%             53% goal
raster skew, slow                          0.203 ns          0.232 ns          0.3 ns
pixel skew, slow                           0.266 ns          0.229 ns          0.3 ns
``scan_clk`` skew in ``shift``, slow       1.091 ns          **1.316 ns**      1.2 ns
``scan_clk`` skew in ``shift``, typical    n/a               0.855 ns          1.2 ns
raster insertion, slow                     2.332 ns          2.346 ns          2.5 ns
worst clock-path slew, slow                0.168 ns          0.168 ns          0.20 ns
current density, worst                     51.6% (Metal1)    52.2% (Metal1)    70%
drop at clock buffers, 1.25x, VDD and VSS  0.49%, 0.39%      0.48%, 0.45%      1.5%
static drop, 1x (``ir_map.py``)            0.39%, 0.32%      0.43%, 0.39%      n/a
=========================================  ================  ================  =========

TopMetal2 spacing, the scan shift through all eight chains (``0011`` in 518 shift cycles),
the four-state reset simulation and the modulator carry proof passed. On the final netlist, the scan capture of five patterns passed without delays and with
the slow and the fast SDF, and BIST through the TAP passed without delays with good macros
and with a stuck cell in each of the eight macros in turn; with the slow and the
fast SDF it passed with good macros. ``make -k`` ended with only ``own-clock-skew`` failed.

The ``shift`` skew fails. The latest sink is the clock pin of the macro of bank 1 at the end
of the pixel tree, reached from the ``raster_clk`` pad through the pixel clock mux at
3.431 ns; the earliest is a register of the raster tree at 2.114 ns. The routed ECO levels
each tree's taps to its latest tap, and the pixel taps were levelled to 2.624 ns here,
2.568 ns on ``clean_rebuild`` and 2.422 ns on ``release_run``. The skew in ``shift`` follows
the pixel target almost one for one, so the release chip's 0.109 ns of margin came from its
layout, and the second build of the release flow would likely have missed as well (its own
scripts were not run). No flow step bounds the pixel tree's insertion against the raster
tree's for ``shift``; a target for the pixel taps derived from the raster taps and the mux
path would. That was not built in this run.

Static drop at the sign-off power of run ``repeatable_build`` (``make own-ir-map``, typical
corner, 1x):

.. image:: ir_map_repeatable_build.png
