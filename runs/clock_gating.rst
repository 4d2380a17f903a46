Clock gating, first and second attempts
=======================================

Release 1.2 draws 93.84 mW under the power virus in sign-off. About 37 mW of that is the
pads. Of the rest, the flip-flops take 20.8 mW and the clock buffers 16.1 mW, and every one
of the 876 clock buffers is a ``sg13g2_buf_16``. The power goal of release 2.0 is at most
84 mW (``signoff/taikodrum.toml``). This record covers the first attempt (clock gates on
the held registers, ``sg13g2_buf_8`` leaves, and the layout work to build the gated trees)
and, under Second attempt, the clock tree that feeds the gates on trunks of their own.
doc/plan.rst (Clock gating) derives the banks, the break-even width and the predicted
saving.

Design
------

==============  ==========================  =====  =====================================
Module          Bank                        Gates  Enable
==============  ==========================  =====  =====================================
``cfg_regs``    ``shadow[k]``                  21  packet write to register k
``cfg_regs``    ``committed[k]``               21  commit
``cfg_regs``    ``working[k]``                 21  apply (raster side, synchronized)
``line_store``  ``macro_word[i]``               8  ``read_valid[i]``
``vid_rx``      ``pixel_even``                  1  even pixel load
``vid_rx``      ``wr_addr``, ``wr_data``        1  pair load
==============  ==========================  =====  =====================================

Every enable is ORed with the module's reset, and ``scan_en`` drives each gate's SCE. The
handshake flip-flops of ``cfg_regs`` stay on the free clocks. The interpolator history and
the line-store read addresses keep their hold multiplexers, for the reasons the plan gives.
The RTL testbench passes all 17 runs, the sign-off command's gate-level simulation of the
synthesized netlist passes all 12 of its runs, and coverage and the mutant bar pass on an
earlier version of the same RTL (which also gated the history and the read addresses).

Trials
------

The trials, in order. Figures are at the slow corner in ``func``, from the flow's own
reports on placement estimates (tree) and on the global route's estimate (global route).

============================  ====================================================  ===========================
Trial                         Change                                                Result
============================  ====================================================  ===========================
first RTL                     one gate per bank, ``committed``, ``working`` and     taps levelled at the tree
                              ``history`` as banks of 66 to 254 registers, gates    to 2.645 ns (raster) and
                              fed beside their tile's tap                           3.334 ns (pixel)
gate per register             ``committed[k]``, ``working[k]`` and history          2.437 and 2.910 ns at the
                              entries gated one by one, ``sg13g2_buf_8`` leaves     tree. Global route -4.74 ns
                                                                                    before repair, -1.86 ns after
registers off the gated       gated registers hung on their gate's input clock      placement slack +1.307 ns
nets in global placement      while the placer runs                                 against +0.836 ns
history ungated               the plan priced 18 history gates at -0.07 mW          tree -0.009 ns, global route
                                                                                    -0.355 ns after repair
gates follow their tap,       a gate moves with the delay cells put in front of     a repair buffer across the
gates as tile sinks           its tap, and joins the tiles as a sink                macro block could not be
                                                                                    legalized (DPL-0036)
gates moved at placement,     bank gates move to their registers' centre before     gated line-store taps 0.3 ns
relays                        the placement repair; a gate over 150 um from its     late at global route, read
                              tap gets a relay                                      address enable -0.85 ns
read addresses ungated        the enable decode cannot afford the clock advance     global route +0.399 ns after
                                                                                    repair; this is the layout
                                                                                    below
============================  ====================================================  ===========================

A trial that fed each late gate one buffer higher up the tree, at the tree stage and at
each levelling, made the pixel taps later still (levelled to 4.20 ns at the tree) and was
dropped.

A last trial, built after the layout below in the same way, kept the configuration
registers on their gates during global placement, so that each configuration bank stays
together beside its gate, and hung only the line-store and receiver registers on the
input clock. The pixel taps then stayed close to the plain ones, while the raster side was
set by the line-store word gates:

==============================  ================  ================  ================
Levelled to (raster / pixel)    clock tree        global route      routed chip
==============================  ================  ================  ================
layout below                    2.369 / 3.291 ns  2.846 / 3.657 ns  3.397 / 4.076 ns
configuration banks together    2.471 / 3.001 ns  2.872 / 3.155 ns  3.473 / 3.232 ns
==============================  ================  ================  ================

Its slack was +1.026 ns at placement, +0.760 ns at the tree and +0.587 ns at global route
after repair. At global route the four latest raster taps were the word gates of line-store
banks 4 to 7, 0.5 to 0.7 ns after the latest plain tap. On its final database timing met (+0.493 ns
in the flow's report), and ``scripts/clock_skew.tcl`` read:

.. code-block:: text

   clock        sinks    min ns    max ns   skew ns     limit    insert  latest sink
   raster_clk    3350     3.186     4.127     0.942     0.300     2.500  u_core.u_line_store.macro_word[230]$_DFF_PN0_/CLK SKEW INSERTION
   vid_clk        755     2.810     3.466     0.655     0.300     3.367  u_core.u_cfg_regs.g_shadow[7].value[1]$_DFF_PN0_/CLK SKEW INSERTION

The pixel clock came much closer (skew 0.655 ns against 2.527 ns), and the line-store word
gates, whose registers stand at fixed sites along the macros' pin edges, now set both the
raster skew and the insertion delay. Its final netlist drew 85.21 mW under the virus and
78.66 mW under the workload in the same comparison as below (sequential 16.9, combinational
17.6, clock 13.5, pad 37.0 mW under the virus), 10.2% and 10.7% below release 1.2, or about
84.3 mW scaled to sign-off. It had 298 delay cells from the routed chip's levelling against
378. ``flow/global_place.tcl`` keeps this change.

Power at the tree stage
-----------------------

``make virus-compare`` on the tree database of each chip, with placement-estimated
parasitics and the harness of runs/power_virus.rst (Sequential cell models):

==================================  =============  ==============
Tree database                       virus (mW)     workload (mW)
==================================  =============  ==============
release 1.2                         96.11          89.30
gated, first attempt                86.22          79.56
==================================  =============  ==============

The saving is 10.3% under the virus and 10.9% under the workload (the ``ramp`` candidate,
which is the bench's ``test=workload``). Scaled to the 93.84 mW that sign-off measured for
release 1.2, the virus would read about 84.2 mW. The plan predicted 84.04 mW.

The layout
----------

The last trial was built by ``make final`` at the default thread counts from the
synthesized netlist of the committed RTL to the final database, in a build folder of its
own. Its timing meets, but its clock trees do not:

==============================  ==========  ==========  ===================
Stage                           WNS (ns)    Hold (ns)   Taps levelled to
==============================  ==========  ==========  ===================
placement                       +0.964      n/a         n/a
clock tree                      +0.569      +0.050      2.369 / 3.291 ns
global route, after repair      +0.282      +0.005      2.846 / 3.657 ns
final, flow report              +0.321      +0.074 (1)  3.397 / 4.076 ns (2)
==============================  ==========  ==========  ===================

(1) at the slow corner; the fast-corner reports were not read. (2) the ECO's levelling on
the routed chip, raster / pixel.

``scripts/clock_skew.tcl`` on the final database with the flow's own slow-corner
extraction, ``func``:

.. code-block:: text

   clock        sinks    min ns    max ns   skew ns     limit    insert  latest sink
   raster_clk    3350     3.148     3.926     0.778     0.300     2.500  u_core.u_line_store.macro_word[70]$_DFF_PN0_/CLK SKEW INSERTION
   vid_clk        755     2.001     4.528     2.527     0.300     3.367  u_core.u_cfg_regs.g_committed[5].value[11]$_DFF_PN1_/CLK SKEW INSERTION
   tck            157     0.945     2.506     1.561     3.000    25.000  u_core.u_jtag_tap.bsr_update[38]$_DFFE_NN0P_/CLK
   clock_skew: FAIL, 4 misses in mode func at slow_1p08V_125C

Power of the final netlists, by ``make virus-compare`` with each build's own slow-corner
extraction of ``func`` (the flow's, since no sign-off run was made on the gated chip) and
the typical Liberty, so that both chips are measured alike:

====================  ===========  ===========  ===========  ===========
Group (mW)            release 1.2  gated        release 1.2  gated
                      virus        virus        workload     workload
====================  ===========  ===========  ===========  ===========
sequential            20.9         17.0
combinational         18.6         17.6
clock                 18.3         14.1
macro                 0.1          0.1
pad                   37.0         37.0
total                 94.90        85.81        88.13        79.29
====================  ===========  ===========  ===========  ===========

The groups were read for the virus only. The gated chip draws 9.6% less under the virus
and 10.0% less under the workload. Scaled to the 93.84 mW of release 1.2 in sign-off, the
virus would read about 84.9 mW, above the goal of 84 mW, where the tree stage had
promised about 84.2 mW. The 723 delay cells that the two later levellings added in front
of the plain taps switch on every edge and take most of the difference.

Causes
------

The gated branches come out later than the placement estimate says, and the levelling then
delays every other tap to them. At the tree the taps were levelled to 2.369 ns (raster)
and 3.291 ns (pixel). At global routing the gated taps were up to 0.8 ns later than the
plain ones, and the taps were levelled to 2.846 and 3.657 ns with 345 delay cells. On the
routed chip the ECO's levelling took them to 3.397 and 4.076 ns with 378 more. Each delay
cell in front of a plain tap switches on every edge, so they give back part of the
saving, and the insertion delay passes its 2.5 ns limit.

Two things make the gated branches late:

- The configuration registers of one bank feed logic all over the die, so a bank of 3 to
  16 registers spans up to 500 um, and its gate, root and leaves carry long wires that the
  placement estimate undercounts.
- The gate itself (``sg13g2_slgcp_1``) and its ``sg13g2_buf_8`` root add about 0.3 ns at
  the slow corner, where a plain tile has a ``sg13g2_buf_16`` branch.

The next attempt has to feed each gate early enough that its branch arrives before the
plain taps, so that the levelling cells stand behind the gate and switch only while it is
open. Feeding gates from higher up the existing trunks overloaded those trunks (the dropped
trial above). A gate needs its own trunk from the hub of its region, or its registers must
stay within one leaf's reach.

Not run
-------

No sign-off run, GDS, IR repair, view, gate-level simulation or own script other than
``scripts/clock_skew.tcl`` (``func``, slow corner) was run on the gated chip. The power
figures above are from the project's harness, not from sign-off. The layout figures of the
earlier trials are from the flow's logs of builds that were stopped or rebuilt.

Second attempt
--------------

Cause found on the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock path to a register of line-store bank 7 on the tree database of the last trial
above showed the cause that the list under Causes missed. The gate hung beside the tap of
``raster_block_6_tile_2``, and the levelling had put 7 delay cells in front of that tap,
which the gate followed, and 3 more behind the gate as a tap of its own. An early tap
delayed its gates once with itself and once as their taps in every round, so the gated
branches overshot the target (2.846 ns against 2.471 ns at the tree), the next levelling
delayed every other tap to them, and the delays grew at each stage.

The tree of the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bank gates of each clock hang on trunks of their own from a root beside the clock's
  root (``gate_feed_raster_root_buffer``, ``gate_feed_pixel_root_buffer``), in groups of
  up to eight gates. No register tap drives a gate, so the levelling never moves a gate,
  and a gated tap's delay cells stand between its gate and its root.
- Groups whose centres lie within 800 um share one trunk to a hub buffer that drives
  their taps, unless the hub would send a group back more than 300 um.
- A gated root is a ``sg13g2_buf_16`` where its registers spread over more than 400 um,
  else a ``sg13g2_buf_8``.
- Pixel macro clock pins with no plain pixel leaf within 300 um get a tap of their own,
  ``pixel_macros_tap``, in place of a relay from a far leaf.
- The receiver's two banks keep their hold multiplexers (doc/plan.rst, Clock gating), so
  71 gates remain.

Trials
~~~~~~

Each trial was built from the scan or placement database of the commit before it, in a
build folder of its own, at the default thread counts. Figures are the flow's own, at the
slow corner in ``func``; "levelled" is the target of the tree stage, of the levelling on
the global route and of the ECO's levelling on the routed chip, raster / pixel.

=====================================  ==========================================  =================================================
Trial                                  Change                                      Result
=====================================  ==========================================  =================================================
gate trunks                            each group of up to eight gates on a trunk  levelled 2.372 / 3.021, 2.263 / 2.915,
                                       of its own from a root beside the clock's   2.341 / 2.942 ns. Final: raster skew 0.216 ns,
                                       root; gates follow no tap                   insertion 2.353 ns; pixel skew 0.385 ns (fails),
                                                                                   set by four macro write clocks relayed from far
                                                                                   leaves, 0.44 ns inside one tap
macro tap                              far pixel macro pins on a tap of their own  global route: raster 2.170 to 2.427 ns, pixel
                                                                                   2.660 to 3.011 ns; the receiver's pair bank spread
                                                                                   0.259 ns inside its tap
parts                                  a bank over 400 um drives a tap for each    pixel levelled 3.214 ns at the tree; after the
                                       part from one root                          global route's levelling three parts stood at
                                                                                   3.32 to 3.40 ns; dropped
part trunks                            a trunk from the gate to each part          pixel 3.630 ns at the tree; dropped
receiver on its gates                  the receiver's registers stay on their      pair bank 0.116 ns inside its tap; final: raster
                                       gates in global placement                   skew 0.295 ns, insertion 2.410 ns, pixel skew
                                                                                   0.163 ns, all within limits; but 86.41 mW under
                                                                                   the virus (combinational 18.9 against 17.6 mW);
                                                                                   dropped
hubs of 500 um, then 800 um            groups share a trunk to a hub               gate feeds at the tree 1.93, 1.45, 1.18 mW
first hub build (b681f60)              hubs of 800 um                              the receiver's group went through a hub 700 um
                                                                                   east of it; pixel levelled to 3.487 ns on the
                                                                                   global route; stopped
parts again, over 800 um               parts for the receiver only                 pixel 3.550 ns on the global route; dropped
no detour                              a hub keeps no group behind it              2.372 / 3.078 ns at the tree, 2.316 / 2.950 ns on
                                                                                   the global route
receiver ungated (c80087f)             the receiver keeps its multiplexers, and    the build below
                                       its registers are placed free again
=====================================  ==========================================  =================================================

Power of the trials' final netlists, by ``make virus-compare`` with each build's own
slow-corner extraction and the typical Liberty, as for the first attempt above (release
1.2 read 94.90 mW there):

=============================  ===========  ==============  ==========  =====  =============
Final netlist                  virus (mW)   workload (mW)   sequential  clock  combinational
=============================  ===========  ==============  ==========  =====  =============
first attempt, last trial      85.21        78.66           16.9        13.5   17.6
gate trunks                    84.86        78.29           16.9        13.2   17.6
receiver on its gates          86.41        79.65           17.0        13.4   18.9
=============================  ===========  ==============  ==========  =====  =============

On the gate-trunk trial's final netlist under the virus, the clock network's cells drew
13.2 mW: leaves 6.78 mW, trunks, taps and roots 3.89 mW, the gate feeds 1.69 mW, 184
delay cells in front of plain taps 0.70 mW, gates 0.10 mW, gated roots 0.04 mW and 217
delay cells behind gates 0.01 mW, by ``make clock-power`` on that netlist. The
hubs came from that breakdown.

The build
~~~~~~~~~

Run second_gating_build is ``make layout`` of commit c80087f from the synthesized netlist
on, at the default thread counts, in ``build/flow``. Its flow, RTL and constraints are
those of the commit that records it.

==============================  ==========  ==========  ===================
Stage                           WNS (ns)    Hold (ns)   Taps levelled to
==============================  ==========  ==========  ===================
placement                       +0.429      +0.465      n/a
clock tree                      +0.351      +0.053      2.411 / 3.114 ns
global route, after repair      +0.325      +0.055      2.354 / 2.905 ns
final, flow report              +0.448      +0.059      2.415 / 2.903 ns (1)
==============================  ==========  ==========  ===================

(1) the ECO's levelling on the routed chip, raster / pixel. Global routing had no
overflow, and the detailed router left no violation.

``scripts/clock_skew.tcl`` on the final database with the flow's own slow-corner
extraction, ``func``:

.. code-block:: text

   clock        sinks    min ns    max ns   skew ns     limit    insert  latest sink
   raster_clk    3350     2.160     2.361     0.201     0.300     2.500  u_core.u_interp.component[0].output_lane[0].control[102]$_DFF_PN0_/CLK
   vid_clk        755     2.670     2.809     0.139     0.300     3.367  u_core.u_line_store.g_bank[7].u_sram.u_macro/A_CLK
   tck            157     1.024     2.584     1.560     3.000    25.000  u_core.u_jtag_tap.bsr_update[33]$_DFFE_NN0P_/CLK
   clock_skew: PASS, 3 clocks in mode func at slow_1p08V_125C

Release 1.2 read 0.235 ns and 2.322 ns (raster), 0.233 ns and 2.588 ns (pixel) in the same
script.

Power of the build
~~~~~~~~~~~~~~~~~~

Sign-off's own power run on the final database of second_gating_build read 84.76 mW under
the virus (the sum of ``power/instances.tsv`` in its folder), 9.7% below the 93.84 mW of
release 1.2 and 0.76 mW above the goal of 84 mW. The goal is missed.

``make virus-compare`` on both final databases with the typical SPEF of each one's sign-off
run, with every candidate for the gated chip:

.. code-block:: text

   candidate             total_mW intern_mW switch_mW   leak_uW   core_mW   ratio annotated
   virus_luma_inverted      84.72     38.63     46.07     16.43     47.72   1.007    100.0%
   virus_preemph            84.67     38.59     46.06     16.43     47.70   1.006    100.0%
   virus                    84.16     38.45     45.69     16.43     47.54   1.000    100.0%
   virus_chroma             83.21     38.22     44.98     16.43     47.81   0.989    100.0%
   luma_chroma              82.80     37.90     44.88     16.40     46.81   0.984    100.0%
   random                   81.89     37.72     44.16     16.42     47.62   0.973    100.0%
   virus_subcarrier         81.43     37.53     43.89     16.42     45.94   0.968    100.0%
   ramp                     77.93     36.16     41.75     16.42     45.54   0.926    100.0%
   luma                     75.27     35.36     39.90     16.39     43.56   0.894    100.0%

``virus_luma_inverted``, the stimulus of sign-off's power run, is still the highest, so no
other candidate has to be listed. By group, from ``report_power`` of the same runs
(release 1.2 read 93.80 mW under the virus in this comparison, against 93.84 mW in its
sign-off):

====================  ===========  ===========  ===========  ===========
Group (mW)            release 1.2  gated        release 1.2  gated
                      virus        virus        workload     workload
====================  ===========  ===========  ===========  ===========
sequential            20.8         17.0         19.2         15.5
combinational         18.0         18.2         17.2         17.3
clock                 17.9         12.4         17.9         12.4
macro                 0.1          0.1          0.4          0.4
pad                   37.0         37.0         32.4         32.4
total                 93.80        84.72        87.09        77.93
====================  ===========  ===========  ===========  ===========

The workload is the ``ramp`` candidate, the stimulus of the bench's ``test=workload``.
``make gate-duty`` on the gated chip: 71 bank gates, 1,015 of 4,238 flip-flops behind them
(23.9%), and a mean enable duty of 0.0038 over the gates, 0.0086 weighted by flip-flops,
under both stimuli (the configuration gates stay shut, and the line-store word gates open
for the read of each macro).

``make clock-power`` on the gated chip under the virus, by part of the tree:

.. code-block:: text

   part                                  cells        mW
   clock gates                              72     0.094
   delay cells behind gates                188     0.004
   delay cells in front of plain taps      207     0.780
   gate feeds                               44     1.099
   gated roots                              71     0.011
   leaf trees                              708     6.625
   trunks, taps, roots and the rest        254     3.771
   clock_power: 1544 clock cells, 12.383 mW

The plan predicted 84.19 mW for these 71 gates with ``sg13g2_buf_8`` leaves, before the
gate feeds, which it did not count and which take 1.10 mW here, more than the miss. The
delay cells in front of the plain taps (0.78 mW) are the other cost the plan left out: the
pixel gated branches arrive after the plain pixel taps and set the pixel levelling target.
A next attempt has to feed the gates from wires that switch anyway, or make the feeds and
the upper levels of the tree cheaper, by about 0.8 mW.

Sign-off of the build
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/taikodrum.toml -j 10 --record`` on second_gating_build read SIGNOFF
FAIL: 26 checks passed (among them slack, hold at +0.059 ns, electrical, clocks, IR, DRC,
LVS 25 of 25, gate-level simulation 24 of 24 and coverage), the mutant bar was open on its
pending row (23 of 30), and two checks failed:

- ``goals``: ``power_mw`` 84.761 against at most 84. It is listed in ``signoff/pending``.
- ``crossings``: 35 crossings from ``g_committed[*].value`` to ``g_working[*].value``
  had no entry, because the gated RTL renamed the committed set and the entry's pattern
  ``commit*`` no longer matched it. The pattern was added to that entry in
  ``signoff/taikodrum.toml``, and ``--only crossings`` on the same build then passed 21 of
  21. This was missed in the first attempt, where no sign-off run was made.

The run wrote the record of ``runs/signoff.csv``: setup +0.448 ns, hold +0.059 ns, 84.76 mW,
34,889 synthesized cells and 26 exceptions over 4,266 endpoints. The own scripts on its
final database: utilization 53.9%, clock skew and clock-path slew in every mode and
corner, current density, the scan shift, the four-state reset, TopMetal2 spacing and
``make own-modulator-carry`` passed. ``make own-clock-buffer-drop`` failed at first with
71 clock drivers "with no voltage": the script looked up the gates' names with their bus
escapes, which the voltage map drops. With that mended it passed, at 0.396% (VDD) and
0.326% (VSS) against 1.5%.

The hot-spot repair on the same build found no hot spot (0 changes), and the sign-off run of
its configuration with ``--record`` (``make ir-eco-signoff``) read SIGNOFF FAIL: 28 checks
passed, crossings among them with the mended entry, ``goals`` failed on the same 84.761 mW,
and the mutant bar was open (23 of 30). It wrote that configuration's rows of
``runs/signoff.csv``. The pending rows for the power goal were added after both runs, so no
run has read them yet. ``make ir-eco-own`` was not run; the repaired database is the main
one unchanged.

Third attempt
-------------

Cause
~~~~~

``make clock-power`` on second_gating_build put 12.38 mW in the clock cells under the
virus. The gate feeds (1.10 mW) and the delay cells in front of plain taps (0.78 mW), the
two costs that the second attempt named, could at best have recovered the 0.76 mW of the
miss with nothing to spare. The larger share was the ungated tree itself: 6.63 mW in the
leaf trees and 3.77 mW in the trunks, taps and roots, built of ``sg13g2_buf_8`` leaves
and ``sg13g2_buf_16`` above them, while most of them drive a few pins within a few hundred
micrometres. On that chip's final database with its sign-off parasitics, each ungated
clock buffer stepped one size down where its loads kept a slew within 0.12 ns at the slow
corner would have put the clock cells at 9.74 mW (doc/plan.rst, Sizing by load).

The change
~~~~~~~~~~

``flow/clock_tree.tcl`` (commit 39cc976) sizes the clock buffers by their load before the
levelling: from the roots down, each buffer takes the next smaller size where every pin it
drives keeps a slew within 0.12 ns at the slow corner on placement estimates. The gated
branches, the gate feeds and the DAC branch keep their sizes. The gates, the enables, the
RTL and the rest of the flow are those of the second attempt.

Trials
~~~~~~

Both were built from the scan database of second_gating_build in a folder of their own, at
the default thread counts; figures as for the second attempt's trials.

=====================================  ==========================================  =================================================
Trial                                  Change                                      Result
=====================================  ==========================================  =================================================
every clock buffer sized               the gated branches and the gate feeds       812 buffers one size down; the gated
                                       sized as well                               configuration and line-store branches came
                                                                                   0.1 ns later, and the raster taps were levelled
                                                                                   to 2.502 ns at the tree (2.411 ns before);
                                                                                   dropped
ungated buffers sized (39cc976)        gated branches, gate feeds and the DAC      533 buffers one size down, 165 kept; levelled
                                       branch keep their sizes                     2.402 / 3.073 ns at the tree and 2.379 /
                                                                                   2.953 ns on the global route; clock cells
                                                                                   11.00 mW against 13.49 mW on the tree database
                                                                                   (placement estimates, the virus activity of
                                                                                   second_gating_build); the build below
=====================================  ==========================================  =================================================

The build
~~~~~~~~~

Run third_gating_build is ``make layout`` of commit 39cc976 in ``build/flow``, at the
default thread counts. Its synthesis, placement and scan databases are those of
second_gating_build, since the flow up to the scan stage did not change, and its tree and
global-route databases are those of the second trial above, which ran the same script
from the same scan database; ``make`` built the rest.

==============================  ==========  ==========  ===================
Stage                           WNS (ns)    Hold (ns)   Taps levelled to
==============================  ==========  ==========  ===================
placement                       +0.429      +0.465      n/a
clock tree                      +0.290      +0.051      2.402 / 3.073 ns
global route, after repair      +0.162      +0.036      2.379 / 2.953 ns
final, flow report              +0.422      +0.057      2.497 / 3.067 ns (1)
==============================  ==========  ==========  ===================

(1) the ECO's levelling on the routed chip, raster / pixel, which added 138 delay cells
against 73 in second_gating_build. Global routing had no overflow, and the detailed router
left no violation.

``scripts/clock_skew.tcl`` on the final database with the flow's own slow-corner
extraction, ``func``:

.. code-block:: text

   clock        sinks    min ns    max ns   skew ns     limit    insert  latest sink
   raster_clk    3350     2.256     2.480     0.224     0.300     2.500  u_core.u_line_store.macro_word[96]$_DFF_PN0_/CLK
   vid_clk        755     2.822     3.004     0.182     0.300     3.367  u_core.u_cfg_regs.g_shadow[13].value[1]$_DFF_PN1_/CLK
   tck            157     1.068     2.571     1.502     3.000    25.000  u_core.u_jtag_tap.bsr_update[33]$_DFFE_NN0P_/CLK
   clock_skew: PASS, 3 clocks in mode func at slow_1p08V_125C

The raster insertion delay is within 20 ps of its 2.5 ns limit. The latest raster branch
is a line-store word gate's: it had one delay cell more than in second_gating_build behind
its gate after the tree's levelling, the global route's trimming stopped at a tap with no
delay cell, and the routed chip put that branch 0.08 ns later than second_gating_build's
latest tap.

Power of the build
~~~~~~~~~~~~~~~~~~

Sign-off's own power run on the final database of third_gating_build read 82.26 mW under
the virus, 12.3% below the 93.84 mW of release 1.2 and 1.74 mW below the goal of 84 mW.
The goal is met. ``make virus-compare`` on the final database with the typical SPEF of its
sign-off run, with every candidate:

.. code-block:: text

   candidate             total_mW intern_mW switch_mW   leak_uW   core_mW   ratio annotated
   virus_luma_inverted      82.21     36.49     45.71     16.12     45.22   1.007    100.0%
   virus_preemph            82.16     36.44     45.70     16.12     45.20   1.006    100.0%
   virus                    81.65     36.31     45.33     16.11     45.05   1.000    100.0%
   virus_chroma             80.72     36.08     44.62     16.11     45.33   0.989    100.0%
   luma_chroma              80.30     35.76     44.52     16.09     44.31   0.983    100.0%
   random                   79.40     35.58     43.80     16.11     45.13   0.972    100.0%
   virus_subcarrier         78.94     35.39     43.53     16.11     43.44   0.967    100.0%
   ramp                     75.44     34.03     41.39     16.11     43.05   0.924    100.0%
   luma                     72.76     33.21     39.53     16.07     41.05   0.891    100.0%

``virus_luma_inverted``, the stimulus of sign-off's power run, is still the highest. By
group, from ``report_power`` of the same runs, against the same comparison of release 1.2
and second_gating_build:

====================  ===========  ===========  ===========  ===========  ===========  ===========
Group (mW)            release 1.2  second       third        release 1.2  second       third
                      virus        virus        virus        workload     workload     workload
====================  ===========  ===========  ===========  ===========  ===========  ===========
sequential            20.8         17.0         16.9         19.2         15.5         15.4
combinational         18.0         18.2         18.2         17.2         17.3         17.3
clock                 17.9         12.4         9.9          17.9         12.4         9.9
macro                 0.1          0.1          0.1          0.4          0.4          0.4
pad                   37.0         37.0         37.0         32.4         32.4         32.4
total                 93.80        84.72        82.21        87.09        77.93        75.44
====================  ===========  ===========  ===========  ===========  ===========  ===========

The workload is the ``ramp`` candidate, the stimulus of the bench's ``test=workload``;
third_gating_build saves 13.4% there against release 1.2. ``make gate-duty`` on the
third build reads as on the second: 71 bank gates, 1,015 of 4,238 flip-flops behind them
(23.9%), and a mean enable duty of 0.0038 over the gates, 0.0086 weighted by flip-flops,
under both stimuli. ``make clock-power`` under the virus:

.. code-block:: text

   part                                  cells        mW
   clock gates                              72     0.094
   delay cells behind gates                229     0.005
   delay cells in front of plain taps      232     0.817
   gate feeds                               44     0.928
   gated roots                              71     0.010
   leaf trees                              708     4.820
   trunks, taps, roots and the rest        254     3.261
   clock_power: 1610 clock cells, 9.934 mW

The plan's prediction of about 82.2 mW (doc/plan.rst, Sizing by load) came within
0.05 mW of the comparison's 82.21 mW.

Sign-off of the build
~~~~~~~~~~~~~~~~~~~~~

``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record GATESIM_JOBS=11`` on
third_gating_build. Its first step, ``signoff run signoff/taikodrum.toml -j 10 --record``,
read SIGNOFF FAIL: 27 checks passed, among them slack (setup +0.422 ns, hold +0.057 ns),
electrical, clocks (clock-pin slew 76 ps at the typical corner against 150 ps), IR (0.30%
VDD, 0.38% VSS), power, DRC, LVS 25 of 25, gate-level simulation 24 of 24 and coverage
(99.0% of lines, 95.2% of branches). It wrote the ``taikodrum`` rows of
``runs/signoff.csv``.

- ``goals`` failed on one item only: power_mw read 82.257 mW, within the goal of 84 mW,
  and the command asked for the pending row of that goal to be removed, since nothing
  failed under it. Both power-goal rows were then removed from ``signoff/pending``.
- ``mutants`` was open on its pending row: 24 of 30 over all modules and 17 of 20 in
  control logic. The command's proof decided the ``modulator`` mutant this time, and six
  survivors remain (runs/mutants.rst, Clock-gated RTL).

The own scripts on its final database, with that run's parasitics (``make -k
signoff-own``), all passed:

- utilization 53.7%;
- clock skew and insertion in ``func`` and ``shift`` at every corner (figures as above;
  ``scan_clk`` 0.970 ns against 1.2 ns);
- clock-path slew in every mode and corner, worst 0.172 ns at the slow corner;
- current density, worst 41.2% of the limit (Metal1, VSS);
- drop at the 1,641 clock buffers 0.373% (VDD) and 0.319% (VSS);
- TopMetal2 spacing, the scan shift through the eight chains, the four-state reset, the IR
  map and ``make own-modulator-carry``.

``make own-scan-capture own-mbist-netlist`` on the same final netlist passed. The scan
capture passed without delays and with the slow and the fast SDF. The BIST through the TAP
passed with good macros without delays and with both SDFs, and each of the eight
stuck-cell runs flagged its own macro alone.

The hot-spot repair on the same build found no hot spot (0 changes). The first run of its
configuration read the repaired database of second_gating_build: with no change the
repair's GDS step took that folder's earlier final database as current. ``eco.mk`` now
clears those stages when it repairs again. The repair was run again in an empty folder,
and ``make ir-eco-signoff SIGNOFF_FLAGS=--record`` then read SIGNOFF OPEN: 29 checks passed,
``goals`` among them (power 82.257 mW, no cell removed), and the mutant bar was open on its
row (24 of 30). It wrote that configuration's rows of ``runs/signoff.csv``. ``make
ir-eco-own`` was not run on this repair. A CI trial of ``.ci/run`` on a clean clone of
9bf51b8 with an empty HOME passed in 24 minutes.
