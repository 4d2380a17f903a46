Clock gating, first attempt
===========================

Release 1.2 draws 93.84 mW under the power virus in sign-off. About 37 mW of that is the
pads. Of the rest, the flip-flops take 20.8 mW and the clock buffers 16.1 mW, and every one
of the 876 clock buffers is a ``sg13g2_buf_16``. The power goal of release 2.0 is at most
84 mW (``signoff/taikodrum.toml``). This record covers the first attempt: clock gates on
the held registers, ``sg13g2_buf_8`` leaves, and the layout work to build the gated trees.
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
