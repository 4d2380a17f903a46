Servo margin repair
===================

The servo locked the read up to six input lines behind the writer, which a slightly fast
ISP overtakes within a field. The mend is in the RTL of commits 9e8ab1c and f26a6cb, at
which the RTL is frozen. Run margin_build is ``make -j3 signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record GATESIM_JOBS=11`` from synthesis at commit 1fa738a (RTL of f26a6cb),
at the default thread counts, in ``build/flow``. Two earlier passes came before it. The first,
with the flow of repair_build, failed two of the project's own clock checks. The flow was
mended, and the second pass, built again from the clock tree, missed the raster insertion
limit by 0.05 ns. A last mend of the second ECO round gave the third pass, which the sections
The layout and Sign-off describe.

Defect
------

==========================  ==============================================  ==========================================
Defect                      Cause                                           Mend (9e8ab1c, f26a6cb)
==========================  ==============================================  ==========================================
line j + 8 shown in place   a normal decision at D0 = 6 (``WIN_HI`` of 6    the normal range ends at min(``WIN_HI``,
of line j late in the       or more) or a drop at D0 = 7 starts the read    5); D0 = 6 is always a drop and D0 = 7 a
field, with an input        six lines behind the writer, 0.09 line ahead    missed frame (``servo_skip``,
0.05% fast                  of line j + 8 at the latest phase               ``frame_missed``, ``servo_hold``)
a repeat could step a fast  the repeat test compared D0 with ``WIN_LO``     the repeat test counts a ``WIN_LO`` above
input past the drop at 6    up to 15, and a repeat moves D0 by 1 + e        5 as 5 (``repeat_limit``)
==========================  ==============================================  ==========================================

The Architecture, section Rate offset, derives the rule: an input at the fast limit
gains 0.96 line over a 1080p25 field, and a read started at an effective distance of 5
leaves 1.09 lines. The stated fast limit became 1/1,125, 0.088% (it was 0.089%), because
between 1/1,125 and 1/1,124 a normal frame at D0 = 5 can step to 7.

The bench run ``servo_distance7`` was rewritten for the new table. Its part A checks the
first decision after reset on 720p60: ``WIN`` 0x53 and 0xF3 at D0 = 7 are missed frames,
0x63 at D0 = 6 drops line FA - 1, and 0x57 at D0 = 2 locks by repeats at D0 = 5. Part B
runs a whole 1080p25 field from an input 0.085% fast (``vid_clk`` from the simulated raster
period), dropped at D0 = 6 with the decision 0.1 line before the seventh EAV, the latest
phase, and compares every active line against the twelve-line ramp that it repeats.

On this machine, ``signoff run signoff/taikodrum.toml --only design,bench`` at commit
f26a6cb with ``rtl/line_store.sv`` of commit fe6d90e (the RTL before the mend) passed design
and 16 of 17 bench runs, and failed ``servo_distance7`` at its first decision::

   frame 1: picture at line 25, but no decision since line 24 had D0 in the window

A probe of the same bench that expects the outcome of the old table (part A left out, and
a normal decision at D0 = 6 in part B) shows the overwrite. The first 227 active lines
match; input lines 227 to 246, the twenty lines that the bench reports before it stops,
each differ in 2,561 or 2,562 words from cycle 639, the first read word::

   active line 269 of frame 1 (input line 227): 2561 words differ, first at cycle 639,
   9571755.0 ns: expected 3c500, seen 3e900

On the mended RTL all 17 bench runs pass, ``servo_distance7`` in about 90 s.

Four cases from a review of the new rule are rows SR-5 to SR-8 of the design review
record: the defect itself, the fast limit of 1/1,124, a ``WIN_LO`` of 7 that never locked
and the lower end of the lead rule, which now starts at min(``WIN_LO``, 5) + 1.05 lines.

First pass
----------

The first pass was ``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record
GATESIM_JOBS=11`` from synthesis at commit f26a6cb, with the flow of repair_build. Its
record sign-off run of the main configuration ended ``SIGNOFF OPEN`` with 27 checks passed,
open on slack (-0.182 ns at ``frame_sync``, the three pins missing by 0.541 ns in all) and
mutants (24 of 30, the modulator proof decided this time). Two of the project's own scripts
failed on its final database at the slow corner, and the pass was stopped there, before the
hot-spot repair:

.. code-block:: text

   raster_clk  3376  2.125  2.444  0.320  0.300  2.500  u_core.u_preemph.dac_data[3]$_DFF_PN0_/CLK SKEW
   vid_clk      755  2.522  2.892  0.370  0.300  3.367  u_core.u_line_store.g_bank[7].u_sram.u_macro/A_CLK SKEW
   over  clock_tree_714/A                     vid_clk 0.330 ns, limit 0.200 ns

Skew at the typical and fast corners and in ``shift`` passed; the slew miss stood in every
mode and corner. The arrivals on the sign-off parasitics gave three causes:

* New placement left three ``vid_clk`` macro pins (banks 1, 3 and 6) without a register leaf
  within 300 um. The tree gave all three one tap at their centre, inside the macro block,
  and that tap drove about 1,400 um of wire to the leaf buffer of bank 6, whose input saw
  0.330 ns of slew. Banks 1 and 3 arrived at 2.522 ns, 0.21 ns before the earliest pixel
  register.
* Bank 7's pin was within 300 um of a leaf by the centre of the leaf's box and the centre of
  the pin's box, and over 300 um by the leaf's origin and the mean of the pin's shapes, which
  the relay test used. It got a relay, one buffer more than its leaf: 2.892 ns, the latest
  ``vid_clk`` sink.
* The taps were levelled on the wires of the first detailed route, and the first ECO route
  redrew every wire from its guide. The trunk of ``raster_block_2_tile_2`` came out shorter:
  its tap's input arrived at 1.652 ns on the final wires against 1.755 ns at the levelling,
  so its 144 registers arrived from 2.125 ns, against 2.444 ns at the DAC registers.

The mends are in the flow alone (commit 7c9555d). A macro pin 300 to 700 um from its nearest
register leaf hangs on that leaf through a relay buffer half way, and the far-pin test and the
relay test share one distance. Pins beyond 700 um are grouped by position, each group a tap fed
from a hub by a buffered trunk. The second ECO round starts with the same tap levelling on the
wires of the first ECO route.

Two other trees were tried and judged at global route, where the first pass's tree levelled
the taps to 2.366 ns (raster) and 2.869 ns (``vid_clk``). A tap for each group of far pins, fed
from beside the pixel root, needed about ten delay cells on each of two taps; a hub at the
centre of the far pins, with a trunk to each group, needed few. Both ran trunks along the
channel between the macro rows, where the engine-gated raster trunks then arrived 0.3 ns
later, so the raster taps levelled to 2.587 and 2.602 ns, about 0.23 ns later than with the
first pass's tree, whose latest raster sink came out at 2.444 ns against the 2.5 ns insertion
limit. The first was stopped in its ECO rounds and the second at global route. With
relays, banks 6 and 7 hang on their leaves, banks 1 and 3 (over 700 um from any leaf) share one
tap, and the taps levelled to 2.369 and 2.888 ns.

Second pass
-----------

The second pass was the same command at commit 7c9555d, restarted at the clock levelling
from a clock-tree database of identical logic (its ``flow/clock_tree.tcl`` differed only in
comments). Its figures matched the first pass up to the tree. The first ECO round levelled the
taps to 2.483 ns (raster) and 2.883 ns (``vid_clk``) with 111 delay cells. The first ECO route
then made some raster taps about 0.05 to 0.07 ns later, and the second round, which levels
every tap up to the latest, went to 2.568 and 2.985 ns with 78 more. The final database read
-0.185 ns of setup (TNS -0.553 ns) and +0.044 ns of hold (``shift``, fast). On the flow's
slow-corner SPEF of that database, ``scripts/clock_slew.tcl`` passed (worst 0.155 ns on
``vid_clk``, 0.148 ns on the raster tree) and ``scripts/clock_skew.tcl`` passed skew (raster
0.245 ns, ``vid_clk`` 0.187 ns) but failed the raster insertion: 2.550 ns against 2.500 ns,
at a ``u_interp`` control register. Its sign-off runs did not finish, and its logs are not
kept.

The second ECO round now first takes the last delay cell out of the latest taps of each
clock, while every tap within 0.05 ns of the latest has one, as the levelling after the
clock tree already did, and only then levels (commit 1fa738a). Delay cells of both ECO rounds
count.

The layout
----------

Figures are the flow's own, at the slow corner where no corner is named; hold is the worst
of all clocks at the fast corner.

==============  ==========  ==========  ==========  ========  ==================================
Stage           WNS (ns)    TNS (ns)    Hold (ns)   Overflow  Worst endpoint
==============  ==========  ==========  ==========  ========  ==================================
placement       +0.429      0.0         +0.465      n/a       DAC output
clock tree      -0.250      -0.7        +0.046      n/a       ``status[1]``
global route    -0.215      -0.6        +0.056      0         ``status[1]``
final           -0.185      -0.5        +0.047      n/a       ``status[1]``
==============  ==========  ==========  ==========  ========  ==================================

Up to the first ECO route the run repeated the second pass: the levelling after the clock
tree took out 51 delay cells and added 41 (raster taps at 2.369 ns, ``vid_clk`` at
2.888 ns), and the first ECO round added 111 (2.483 and 2.883 ns). After the first ECO
route the raster taps spread from 2.381 to 2.568 ns. The second round then took out 156
delay cells in five rounds, every one of the first round's and 45 of the levelling after
the tree, until each clock's latest taps had none left, and added 20: the taps levelled
to 2.302 ns (raster) and 2.775 ns (``vid_clk``). On the final database and the flow's
slow-corner SPEF the raster sinks arrive from 2.063 to 2.315 ns and the ``vid_clk`` sinks
from 2.526 to 2.702 ns.

The routed chip (``runs/margin_build_layout.png``, from ``scripts/layout_picture.py`` on
the flow's route picture) keeps the floorplan of the earlier builds. The three output pins
are the only misses; every other ``raster_clk`` path meets, and the DAC outputs meet at
+0.412 ns.

Sign-off
--------

The record run of the main configuration ended ``SIGNOFF OPEN``, with 27 checks passed and
two open under their rows in ``signoff/pending``:

.. code-block:: text

   OPEN  slack        58 of 60 items passed
         fail output_setup/func/slow_1p08V_125C: -0.18504 ns (at least 0),
         u_core.u_raster_gen.status_q[1]$_DFFE_PN0P_/Q to status[1]; 3 of 24 endpoints miss, by 0.5411 ns in all
   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  clocks       30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   figures: synth_cells=34913 power_mw=81.575 setup_slack_ns=-0.18504 hold_slack_ns=0.046977

The worst output pin is 24 ps better than in run repair_build (-0.209 ns) and the three
pins' sum 18 ps worse (0.523 ns). Hold is +0.047 ns in ``shift`` at the fast corner, from
``u_interp`` ``sum[17]`` into a BIST collar's scan input. Crossings passed 21 of 21, bench
17 of 17, gatesim 24 of 24, coverage (99.05% of lines, 95.12% of branches), DRC and LVS
(25 of 25). The static IR drop read 0.306% on VDD and 0.366% on VSS, and the power under
the virus 81.57 mW against the 84 mW goal. The clock-pin slew at the typical corner is
78.8 ps against 150 ps. The record wrote 18 figures to ``runs/signoff.csv``.

The draw and its seven survivors are those of repair_build: 23 of 30, and 17 of 20 in
control logic. The command's proof of the ``modulator`` ``partial_sum4`` mutant ended
without a verdict in the record run and in a run of the mutant check alone on the same
sources (``signoff run signoff/taikodrum.toml --only mutants -j 4``, 51 minutes), so the
``tool:`` row stays (runs/mutants.rst).

Own scripts
-----------

On the final database with the sign-off parasitics of the main run (``make signoff``):

===========================================  ==================================================
Script                                       Result
===========================================  ==================================================
``clock_skew.tcl``, func and shift, 3        PASS; raster skew 0.251 ns, insertion 2.315 ns,
corners                                      ``vid_clk`` 0.175 ns, ``scan_clk`` 0.996 ns,
                                             ``tck`` 1.490 ns (slow); pad registers clocked at
                                             0.558 to 0.562 ns through one buffer
``clock_slew.tcl``, 3 modes, 3 corners       PASS; worst 0.154 ns at the slow corner
``check_floorplan.tcl``                      PASS; utilization 53.7%
``current_density.tcl``                      PASS; Metal1 46.0% of its limit
``clock_buffer_drop.tcl``                    PASS; 0.382% VDD, 0.376% VSS
``topmetal2_spacing.tcl``                    PASS
``scan_shift.sv``, ``reset_fourstate.sv``    PASS
``scan_capture.sv``, no delays               PASS, 5 patterns
``output_change.tcl``                        1.541 to 1.545 ns (fast), 4.877 to 4.885 ns (slow)
===========================================  ==================================================

``make own-modulator-carry`` proved the carry fact (``modulator_carry.tcl``), and every
own script above passed. The gate-level scan capture and memory BIST ran on the final
netlist (part of ``make signoff``):

=======================  ===========================================================
Simulation               Result
=======================  ===========================================================
scan capture             PASS without delays and with the SDF of the slow and fast
                         corners: 5 patterns, 3,735 pixel and 16,775 raster captures
BIST, good macros        PASS without delays and with both SDFs: done, no fail bit
BIST, one faulty macro   PASS without delays for each of the eight macros: the fail
                         bit of that macro alone
=======================  ===========================================================

Hot-spot repair
---------------

``make signoff`` ran the hot-spot repair on the final database with the IR map of the main
configuration's record run (``IR_ECO_BUILD=build/ir_eco``). The finder marked no hot spot,
and the edit session changed nothing::

   VDD worst square 4.59 mV (0.382%) at 1950 1470 um, 0 over 18.67 mV
   VSS worst square 5.48 mV (0.457%) at 1500 2440 um, 0 over 18.67 mV
   VDD 0 cells over 14.00 mV
   VSS 0 cells over 14.00 mV
   ir_repair: stacks added 0, straps added 0, clock buffers moved 0
   ir_repair: changes 0

The hot-spot configuration's record run (``signoff run signoff/taikodrum_ir_eco.toml`` with
``--record``, in the same ``make signoff``) gave::

   SIGNOFF OPEN taikodrum_ir_eco (not signed off): 28 passed; open: mutants, slack

``frozen`` passed (5 of 5), DRC (3 of 3) and LVS (25 of 25) passed on the edited database,
IR read 0.306% (VDD) and 0.366% (VSS), and the draw read 23 of 30 again. ``make -k
ir-eco-own`` passed every own script on the repaired database: skew, slew, clock-buffer
drop, scan shift, four-state reset, scan capture without delays and with both SDFs, and the
memory BIST on the netlist.

After the sign-off
------------------

On the same checkout, with the main final database and the typical SPEF of its record run,
``make -j 2`` of the nine candidates' SAIF files and then ``make virus-compare`` put
``virus_luma_inverted`` highest at 81.53 mW, 0.18% above ``virus_preemph`` (81.38 mW), and
the workload (``ramp``) at 75.05 mW. ``make pin-list`` on the repaired database wrote the
same pins; only the run named in ``doc/pin_list.rst`` changed. ``make views`` and ``make
own-bad`` were not run on this build.
