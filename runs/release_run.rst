Release run: make signoff from a clean checkout
===============================================

Every earlier layout was rebuilt from a scan database of an earlier flow. The release run
builds the chip with ``make`` from a fresh clone of the repository, with an empty build
folder, and judges it with both sign-off configurations and every own script in one
``make signoff``::

    git clone <repository> release && cd release
    make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release

``SIGNOFF_FLAGS=--release`` makes both sign-off runs release runs, in which nothing may be
open. ``make signoff`` runs the main configuration, then the closed chip's own scripts
beside the IR repair and its configuration's sign-off run, then the own scripts on the
repaired database.

The first three clean builds stopped or missed a target, each at a cause that the
rebuilds from the fourth route's scan database had not met. Each was fixed in the flow
and the build was started again from an empty folder.

Clean builds that stopped
-------------------------

==========  ===========================================  ======================================
Commit      Where it stopped                             Fix
==========  ===========================================  ======================================
0d2e6b6     scan stage, ``DPL-0004`` placed in rows      8e47ce2: the span kept for a fixed
            check on ``dac_data[15]``                    register is the widest drive's
8e47ce2     after the tree, ``dac_d`` setup -0.050 ns    5a02ef7: no chain ends on a register
            against the 0.05 ns kept for routing         fixed beside a pad or a macro pin
5a02ef7     routed; final report ``vid_clk`` hold        bc20634: a second ECO round on the
            -0.091 ns at the slow corner (stopped        wires of the first route
            before sign-off)
bc20634     built; sign-off's ``crossings`` failed on    08bf2e0: the crossing is listed for
            six unlisted crossings in ``shift``           ``shift``; the layout was kept
==========  ===========================================  ======================================

Fixed register past its row
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stage's ``repair_design`` sized ``u_core.u_preemph.dac_data[15]`` from
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``::

    [WARNING DPL-0004] Placed in rows check failed (1).
     u_core.u_preemph.dac_data\[15\]$_DFF_PN0_
    [ERROR DPL-0033] detailed placement checks failed.

``place_near`` (``flow/pad_cells.tcl``) had fixed the register at x 2,657.76 um, flush with
the end of row ``ROW_516_3`` at 2,674.56 um. The stronger drive is 0.48 um wider, and the
legalizer moves no fixed cell, so the register stood past the row. On the seventh route
the same register had kept its drive. ``place_near`` now keeps, for each fixed pad and
line-store register, a span as wide as the widest master of its drive family
(17.28 um for ``sg13g2_sdfrbpq_*``, 12.0 um for ``sg13g2_buf_*``).

Chain end on a DAC register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next build stopped in ``flow/dac_setup.tcl``::

    dac_d setup slack -0.049575 ns at the slow corner
    [ERROR FLW-0001] dac_d setup slack -0.049575 ns at the slow corner, below the 0.05 ns kept for routing

Chain 7 now ended on ``dac_data[15]`` (on the seventh route it ended on
``dac_data[14]``). The chain end also drives the scan-out mux of its chain, which stands
where synthesis put the test gate of ``dac_d[7]``, at y 1,156.68 um, 1.15 mm south of the
register:

==========================================  ==============  ================
``dac_data[15]`` to ``dac_d[15]``, slow      seventh_route   clean build
==========================================  ==============  ================
load on Q                                   0.055 pF        0.252 pF
register drive                              sdfrbpq_1       sdfrbpq_2
clock to Q                                  0.583 ns        0.907 ns
arrival at the pin                          7.145 ns        7.598 ns
==========================================  ==============  ================

Six of the eight chains had ended on a DAC register. The stitcher (``flow/scan.tcl``) now
walks back from the end of each band past every fixed register, as it already did past a
synchronizer's first stage. The chains now end on registers of ``u_interp``, ``u_csc``,
``u_preemph`` and ``u_cfg_regs``, and the after-tree check read +0.342 ns.

Hold lost in the ECO's route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third build routed, and its final report read one hold miss at the slow corner::

    clock        corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
    vid_clk      slow        4.226        0.000        0     -0.091       -0.091        1

The path is the input ``vid_d[2]`` through its pad, ``hold9925`` (``sg13g2_dlygate4sd3_1``)
and ``hold7512`` (``sg13g2_buf_2``) to ``u_core.u_vid_rx.data_in[2]``, whose clock comes
through four tap delay cells at 2.321 ns. The ECO's func session had read +0.085 ns for
``vid_clk`` hold at the slow corner before and after its repair. That session times the
tap delay cells that the levelling step had just added, and its own new cells, on nets
without wires, and the ECO routes only once, so nothing timed the chip between its route
and the final report. The cause was isolated later on the release build (below).

The post-route ECO now runs a second round: func, shift and the DAC pins again on the
parasitics extracted from the first round's route, and a second route on the kept
guides. Run alone on that build's ``6_eco.odb``, the second round's func session read
the miss (-0.091 ns), repaired two hold endpoints and eleven slew nets, and its final
reports read:

==================================  ===============  ================
Figure, flow's final report         first round      second round
==================================  ===============  ================
``vid_clk`` hold, slow              -0.091 ns        +0.138 ns
``raster_clk`` hold, fast           +0.082 ns        +0.091 ns
``dac_clk`` hold, fast              +0.103 ns        +0.103 ns
``raster_clk`` setup, slow          +0.707 ns        +0.700 ns
``dac_clk`` setup, slow             +0.468 ns        +0.495 ns
==================================  ===============  ================

The second round took 12 minutes on that build.

Cause of the first round's hold loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release build the first round's route again cost input hold: the second round's func
session read ``vid_clk`` hold at the slow corner as -0.225 ns on
``u_core.u_vid_rx.data_in[4]``, where the first round's func session had read +0.122 ns
after its repair. The databases of each step of that build show the cause:

* The pad net of each ``vid_d`` input feeds the functional register ``data_in[i]`` beside
  the pad and, since ``vid_d[7:0]`` are also the scan inputs, the head of a scan chain.
  The stitcher picks the head by band and column, not by distance to the pad: the head of
  the chain on ``vid_d[4]``'s net, ``data_in[9]``, stands at y 1,742 um, 684 um north of
  ``data_in[4]``. The tree stage's hold repair put its delay cell (``hold7496``,
  ``sg13g2_dlygate4sd3_1``) before that fork, so the delay cell drove the long scan-in
  branch too (0.122 pF). On the routed release build, seven of the eight ``vid_d[7:0]``
  delay cells also drive a chain's scan-in: four straight to a head 550 to 690 um away,
  three through a wire buffer that placement had put on the branch.
* The first round's ``repair_design``, run for that slew, resized ``hold7496`` to
  ``sg13g2_buf_2`` and put a wire buffer (``wire9963``) on the branch. The same happened to
  ``hold7434`` on ``data_in[5]``. The earlier build's ``hold7512`` on ``data_in[2]``, a
  ``sg13g2_buf_2`` named as a hold cell, fits the same pattern; that database was not kept.
* The split net kept the parasitics extracted before the split, so the session timed the
  buffer into 0.122 pF and read hold as met. Routed and extracted, the net is 0.021 pF:

============================================  ==================  ==================
``vid_d[4]`` to ``data_in[4]``, slow, hold    first round, as     after the first
(``6_eco_func.odb``)                          repaired            route
============================================  ==================  ==================
load on ``hold7496/X``                        0.122 pF            0.021 pF
``hold7496`` delay                            0.342 ns            0.147 ns
slew at D                                     0.394 ns            0.082 ns
library hold time                             0.362 ns            0.256 ns
slack                                         +0.136 ns           -0.225 ns
============================================  ==================  ==================

Both rows were read with ``scripts/timing_session.tcl`` on the same database, the first
with the parasitics that the first func session extracted and the second with those that
the second round extracted after the first route. The data arrives 0.195 ns earlier and the
hold time falls by only 0.106 ns.

The second round repairs the miss, so the release build meets hold, but the causes stay in
the flow: a hold delay cell that drives a chain's scan-in wire, and a repair session that
times a net it has split on the wire from before the split. A buffer at each pad on the
branch to the chain head, placed by the scan stage, would keep the delay cells on short
nets. That change was not made, since it needs a new layout and sign-off.

Chain ends into the boundary-scan cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build at bc20634 routed with every figure of the flow's final report met, and its
sign-off run failed one check before it was stopped::

    FAIL  crossings    19 of 20 items passed, 159 s
            fail unlisted/shift: 6 crossings with no [[crossing]] entry: u_core.u_cfg_regs.working[145]
            (scan_clk) to u_core.u_jtag_tap.bsr_shift[26] (tck), u_core.u_csc.partial_carry4[54] (scan_clk)
            to u_core.u_jtag_tap.bsr_shift[24] (tck), u_core.u_csc.sum5[41] (scan_clk) to
            u_core.u_jtag_tap.bsr_shift[25] (tck) and 1 more.

In ``shift`` the test muxes put each chain's last register on ``dac_d[7:0]``, and the
boundary-scan capture cells of those pins sample it on ``tck``. The existing entry for the
capture cells named ``u_core.u_preemph.*``, where the chains had ended until the rule
above moved them. The new entry in ``signoff/taikodrum.toml`` covers any register into
``bsr_shift`` in ``shift`` alone, since the chain ends follow the placement;
``signoff run --only crossings`` then passed 21 of 21 on the same build. The change is in
the sign-off configuration only, so the layout of bc20634 was kept, and ``make signoff``
ran again at 08bf2e0, whose flow, RTL and constraints are those of bc20634. The first runs
of the release checkout read the lock check as N/A, since the checkout stood where the
command finds no locked copy; it was moved to where it does, and every later run passed
the lock check.

Sign-off of the release build
-----------------------------

The chip of bc20634 was judged by these runs, in this order, in the release checkout:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Run
     - Commit
     - Result
   * - main configuration, ``--release``, whole
     - 08bf2e0
     - FAIL: mutants (tool), record
   * - own scripts on the closed chip (``make -k signoff-own``)
     - 08bf2e0
     - every script passes
   * - IR repair (``make ir-eco``)
     - 08bf2e0
     - no hot spot, ``changes 0``
   * - main configuration, ``--record --only`` (figure checks)
     - 08bf2e0
     - 12 passed, record written
   * - ECO configuration, ``--record --only`` (figure checks, parasitics, ir)
     - 08bf2e0
     - 14 passed, record written
   * - main configuration, ``--release``, whole
     - 466e607
     - FAIL: mutants (tool) alone
   * - own scripts on the repaired chip (``make -k ir-eco-own``)
     - 466e607
     - every script passes
   * - ``make views``, ``make pin-list``, ``make own-bad``
     - 466e607
     - views pass; pin list written; each own check fails on its bad input
   * - ECO configuration, whole
     - 466e607
     - SIGNOFF PASS, 31 checks, frozen and the mutant bar (26 of 30) among them
   * - main configuration, ``--release``, whole, a third time
     - 466e607
     - FAIL: mutants (tool) alone; the proof's log is empty

The first whole run failed ``record`` as well as the mutant bar: its figures are those of a
new layout, and ``runs/signoff.csv`` still held the seventh route's (setup +0.126 ns against
+0.500 ns, and 4,296 excepted endpoints against 4,682; the change in excepted endpoints
was not traced). A
release run compares the record and cannot write it, so the record was written by runs of
the figure checks alone and committed (466e607), and the main configuration's release run
was made again. ``make signoff`` runs these steps in one command, but after the first
failure they were started one at a time, with the same targets and variables, so that the own
scripts and the IR repair did not wait for the sign-off runs.

In all three whole runs of the main configuration every check passed but the mutant bar,
25 of 30 against 26 (the first also failed ``record``). The command's proof of the
``modulator`` ``partial_sum4`` bit 2 mutant ended without a verdict: in the first its log
stops at the bound of eight frames, and in the second and third it is empty. During the
third, whose proof ran at 17:03, only the end of the ECO configuration's run (its DRC and
LVS) was on the machine. In the ECO configuration's whole run, between them, the same
proof ended in 2.96 s (``Networks are equivalent``) and the draw read 26 of 30. The proof
runs under ``prlimit --cpu=20`` in its own command line, and ``patience = 3``, set in the configuration for this release, does not raise that limit
(runs/mutants.rst). The item is listed in ``signoff/pending`` as a fault of the command,
so a run without ``--release`` reads it as open, but a release run allows nothing open.
The release bar of the main configuration is therefore not met.

The ECO configuration's whole run on the repaired database gave SIGNOFF PASS with 31
checks, frozen, lock, record, slack, IR, DRC, LVS and the mutant bar among them, and the own
scripts passed on that database too.

Figures of the release build, from the main configuration's second whole run and the own
scripts:

=========================================  ================  ================
Figure, sign-off or own script             seventh_route     release_run
=========================================  ================  ================
setup, slow corner                         +0.126 ns (DAC)   +0.500 ns (DAC)
``raster_clk`` setup inside the chip       +0.782 ns         +0.525 ns
hold                                       +0.106 ns         +0.067 ns
raster insertion, slow (limit 2.5 ns)      2.306 ns          2.332 ns
raster skew, slow (limit 0.3 ns)           0.234 ns          0.203 ns
pixel skew, slow (limit 0.3 ns)            0.290 ns          0.266 ns
``scan_clk`` skew in shift, slow (1.2 ns)  1.187 ns          1.091 ns
worst clock-path slew, slow (0.20 ns)      0.168 ns          0.168 ns
clock-pin slew, typical (0.15 ns)          0.050 ns          0.048 ns
power at the virus workload                93.8 mW           92.9 mW
static drop, worst rail, 1x                0.39% (VDD)       0.39% (VDD)
drop at clock buffers, 1.25x               0.49% (VDD)       0.49% (VDD)
current density, worst                     42.2% (Metal1)    51.6% (Metal1)
DRC markers, LVS                           0, 25 of 25       0, 25 of 25
utilization (``check_floorplan.tcl``)      54.3%             54.3%
cell area                                  770,235 um2       769,725 um2
=========================================  ================  ================

Static drop at the sign-off power, from the first whole run's IR analysis (``make
own-ir-map``):

.. image:: ir_map_release_run.png

The gate-level runs are in runs/gate_level.rst, and the IR repair in runs/ir_eco.rst.
