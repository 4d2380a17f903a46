Servo and configuration repair
==============================

Three RTL defects were mended on the clock-gated chip, and the ``frame_sync`` and
``status`` pins are now timed in one raster cycle. Run repair_build is ``make -j3 signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record GATESIM_JOBS=11`` from synthesis at commit
ca43507 (RTL of eb9ef31), at the default thread counts, in ``build/flow``.

Defects
-------

==========================  ==============================================  ==========================================
Defect                      Cause                                           Mend (eb9ef31)
==========================  ==============================================  ==========================================
picture 16 or 32 lines off  the decision distance was ``written -           the distance is counted from the
                            frame_first`` in four bits, so a frame start    frame-start event and saturates at 8,
                            16 or more lines old aliased into the window    which is a missed frame
frame eight lines late at   ``servo_skip`` let any distance up to           a decision at D0 = 7 is a drop whatever
``WIN_HI`` = 7              ``WIN_HI`` be normal, and at D0 = 7 line F + 8  ``WIN_HI`` is
                            starts into bank F before the read of line F
new configuration at the    the whole working set loaded at the raster      each datapath field loads one cycle before
DAC 17 cycles early         counter's line 1, 26 or 27 cycles ahead of the  the frame start reaches the stage that
                            DAC register                                    reads it, and the acknowledge waits for the
                                                                            last, the pre-emphasis gain
==========================  ==============================================  ==========================================

Each defect has a bench run of its own. On the RTL of commit 0c81eae, ``signoff run
signoff/taikodrum.toml --only design,bench`` with the new bench passed design and failed
exactly these three runs. On the mended RTL all twelve runs pass.

===================  ============================================================================
Run                  Failure on the RTL before the mend
===================  ============================================================================
``servo_alias``      ``frame 1: picture at line 26, but no decision since line 24 had D0 in the
                     window``; active line 26 showed input line 16 (1,710 words differ)
``servo_distance7``  ``first active line at position 26, expected at FA - 1 (drop)``; line 26
                     showed input line 8 and ``status[0]`` was 1
``config_frame``     ``line 752 of frame 1 (raster line 750), every cycle compared: 19 words
                     differ, cycles 2181 to 2199 ... expected 40100, seen 44900``
===================  ============================================================================

The four 720p runs became one run, ``rasters``, because the command allows twelve runs.
The bench's runs now take about 160 s in all, against 77 s before, mostly in
``config_frame``, which needs one whole 720p60 frame.

The layout
----------

The flow is that of one_cycle_outputs (runs/one_cycle_outputs.rst), whose second way it
keeps. Figures are the flow's own, at the slow corner where no corner is named.

==============  ==========  ==========  ========  ==================================
Stage           WNS (ns)    Hold (ns)   Overflow  Worst endpoint
==============  ==========  ==========  ========  ==================================
placement       +0.434      +0.465      n/a       DAC output
clock tree      -0.271      +0.036      n/a       ``status[1]``
global route    -0.224      +0.038      0         ``status[1]``
final           -0.209      +0.070      n/a       ``status[1]``
==============  ==========  ==========  ========  ==================================

The routed chip (``runs/repair_build_layout.png``, from ``scripts/layout_picture.py`` on the
flow's route picture) keeps the floorplan of the earlier builds.

The three output pins are the only misses. Every other ``raster_clk`` path, and the DAC
outputs at +0.448 ns, meet.

Sign-off
--------

The record run of the main configuration ended ``SIGNOFF OPEN``, with 27 checks passed and
two open under their rows in ``signoff/pending``:

.. code-block:: text

   OPEN  slack        58 of 60 items passed
         fail output_setup/func/slow_1p08V_125C: -0.20934 ns (at least 0),
         u_core.u_raster_gen.status_q[1]$_DFFE_PN0P_/Q to status[1]; 3 of 24 endpoints miss, by 0.523 ns in all
   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  clocks       30 of 30 items passed
         note: 3 listed registers are not held to the mean arrival
   PASS  power        5 of 5 items passed
   PASS  goals        4 of 4 items passed
   figures: synth_cells=34880 power_mw=81.902 setup_slack_ns=-0.20934 hold_slack_ns=0.069679

Crossings passed 21 of 21, gatesim 24 of 24, coverage, DRC and LVS (25 of 25) passed, and
the static IR drop read 0.31% on VDD and 0.28% on VSS. The power goal of 84 mW is met at
81.90 mW, 0.35 mW below third_gating_build, though the repair added the csc's own
``RASTER`` copy and the load enables. The record wrote 18 figures to ``runs/signoff.csv``.

In the mutant draw ``config_frame`` now catches ``g_committed[20]`` bit 11 stuck at 0, and
the change of ``cfg_regs`` brought one new survivor: ``level_frame`` stuck at 1 in the
load of ``g_working[20]`` (``NCO_PHASE``). It loads the phase up to about twenty cycles
early, while no line start reaches the NCO, and the phase is read only at a line start, so
no output changes. The modulator proof ended without a verdict, which leaves 23 of 30
(runs/mutants.rst).

Own scripts
-----------

On the final database with the sign-off parasitics of the main run:

===========================================  ==================================================
Script                                       Result
===========================================  ==================================================
``clock_skew.tcl``, func and shift, 3        PASS; raster skew 0.227 ns, insertion 2.460 ns,
corners                                      pixel 0.186 ns, ``scan_clk`` 1.128 ns, ``tck``
                                             1.566 ns (slow); pad registers clocked at 0.569 to
                                             0.572 ns through one buffer
``clock_slew.tcl``, 3 modes, 3 corners       PASS; worst 0.171 ns at the slow corner
``check_floorplan.tcl``                      PASS; utilization 53.7%
``current_density.tcl``                      PASS; Metal1 46.8% of its limit
``clock_buffer_drop.tcl``                    PASS; 0.391% VDD, 0.344% VSS
``topmetal2_spacing.tcl``                     PASS
``modulator_carry.tcl``                       PASS
``scan_shift.sv``, ``reset_fourstate.sv``    PASS
``scan_capture.sv``, no delays               PASS, 5 patterns
``output_change.tcl``                        1.535 to 1.552 ns (fast), 4.855 to 4.909 ns (slow)
===========================================  ==================================================

``clock_skew.tcl`` crashed OpenSTA at first on this database with the parasitics loaded,
at the first timing update after its walk of the pad registers' clock nets. The walk now
follows the tree loop (commit f85b22b), and the figures above are from that version.

The gate-level scan capture and memory BIST ran on the final netlist (``make
own-scan-capture own-mbist-netlist``, part of ``make signoff``):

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

``make signoff`` then ran the hot-spot repair on the final database with the IR map of the
main configuration's record run (``IR_ECO_BUILD=build/ir_eco``). The finder marked no
hot spot, and the edit session changed nothing::

   VDD worst square 4.69 mV (0.391%) at 1950 2070 um, 0 over 18.67 mV
   VSS worst square 4.13 mV (0.344%) at 1950 2070 um, 0 over 18.67 mV
   VDD 0 cells over 14.00 mV
   VSS 0 cells over 14.00 mV
   ir_repair: stacks added 0, straps added 0, clock buffers moved 0
   ir_repair: changes 0

The hot-spot configuration's record run (``signoff run signoff/taikodrum_ir_eco.toml``
with ``--record``, in the same ``make signoff``) gave::

   SIGNOFF OPEN taikodrum_ir_eco (not signed off): 28 passed; open: mutants, slack

``frozen`` passed (5 of 5), DRC (3 of 3) and LVS (25 of 25) passed on the edited database,
IR read 0.313% (VDD) and 0.276% (VSS), and the figures are those of the main run: setup
-0.209 ns at ``status[1]``, hold +0.070 ns, 81.90 mW. The two open checks are the same
items as in the main configuration, listed under ``taikodrum_ir_eco`` in
``signoff/pending``. Its draw also read 23 of 30; this time the command's proof did not
decide the ``modulator`` ``partial_sum4`` mutant either, and it stays among the survivors.

The project's own scripts on the repaired database (``make -k ir-eco-own``, with that run's
parasitics and IR) all passed with the same figures as the main database: raster skew
0.227 ns, insertion 2.460 ns, pixel 0.186 ns, ``scan_clk`` 1.128 ns and ``tck`` 1.566 ns
at the slow corner, clock-path slew 0.171 ns, the clock-buffer drop within its limit,
scan shift, four-state reset, scan capture without delays and with both SDFs, and the
memory BIST on the netlist (11 PASS lines).

After the sign-off
------------------

On the same checkout, after ``make signoff``:

=================================================  ===============================================
Command                                            Result
=================================================  ===============================================
``make -j 6 virus-compare`` on the main final      ``virus_luma_inverted`` highest at 81.86 mW,
database with its record run's typical SPEF        0.13% above ``virus_preemph``; the workload
                                                   (``ramp``) 75.23 mW (runs/power_virus.rst)
``make -j 3 views``                                every hand-off view built from the repaired
                                                   database, ``views pass``; ``raster_clk`` to
                                                   ``frame_sync`` 3.53 ns in the slow model at
                                                   the smallest load
``make pin-list``                                  the same pins as before; only the run named in
                                                   ``doc/pin_list.rst`` changed
``make -k own-bad``                                exit 0: each own check failed on its bad input
                                                   (the power harness's cell checks,
                                                   scan capture and BIST on the netlist, floorplan,
                                                   skew, slew, current density, clock-buffer drop,
                                                   TopMetal2 spacing, scan shift, four-state reset
                                                   and the modulator carry), on this build's
                                                   placement database and final netlist
=================================================  ===============================================

The clock-pin slew at the typical corner, 76.7 ps at ``u_interp`` ``partial_sum[130]``
against 150 ps, and the coverage, 99.0% of lines and 95.1% of branches, are read from the
report of the main configuration's record run.
