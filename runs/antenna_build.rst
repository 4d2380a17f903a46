Antenna diodes at the macros
============================

The final GDS of run margin_build had a net into a line-store macro over the kit's antenna
limit, which neither the router's ``check_antennas`` nor sign-off's antenna check showed.
The kit's antenna deck, with each diffusion counted only from the metal that joins it and
with the gates and wires inside the macros, gave on that GDS::

   u_core.u_line_store.g_bank[3].u_sram.u_macro/B_BIST_ADDR[6] (net3750): 228 on Metal4, against 200

The macro's LEF abstract gives the router no gate and no metal of the macro, and the
macro's own Metal2 from an input pin reaches up to 41% of the limit. The kit's deck sets a
net's diode flag with every layer joined, so a driver that only a higher metal reaches
still protects the lower layers there, and most such nets pass it. Run antenna_build is
``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record GATESIM_JOBS=11`` at the default
thread counts in ``build/flow``, from global placement at commit 21976c2 (RTL of f26a6cb)
and from the clock levelling with the mend of ``flow/diodes.tcl`` that follows it, which
changes only the repair after the tree.

Mend
----

``flow/diodes.tcl`` puts an ``sg13g2_antennanp`` beside every driven macro input and every
cell input that a macro output drives, before global placement, and fixes it there. The
Architecture, section Macros, gives the rule. Repairs split many of these nets. At the
global route of this run, 336 pins had left their diode on the driver's side of a new
buffer, and each took it back; 149 repair buffers that had driven only a diode went with
them. Each ``shift`` hold ECO moved 85 pins behind new hold buffers, and they took their
diodes back too. No diode had to be added after placement, and the farthest lies 21.0 um
from its pin on the final database. ``make own-antenna`` runs the stricter deck on the
final GDS, and fails on ``tests/cases/antenna_bad.py``, a gate under a Metal4 plate whose
only diffusion joins the net on Metal5 (ratio 367 at Metal4), which the kit's own deck
passes.

Two placements were tried first. Diodes added after the repairs at the global route and
legalized by the detailed placer landed up to 75 um from their pins, 1,001 of them beyond
25 um, because the rows at the pin edges were full of the read registers. Diodes reserved
before global placement at every macro input, tied ones included, made tie repair give
each tied diode a tie cell of its own, which the detailed router then stopped on
(DRT-0222) once the diodes had been taken back. Tied inputs are now left out. A third pass took diodes back from nets that a repair buffer
had driven for the diode alone, and the router stopped on the buffers left without a load
(DRT-0222). Such buffers are now removed with the diode.

The layout
----------

Figures are the flow's own, at the slow corner where no corner is named; hold is the worst
of all clocks at the fast corner. The global-route hold includes the flow's extra 0.5 ns of
hold uncertainty at the macro clock pins.

==============  ==========  ==========  ==========  ========  ==================================
Stage           WNS (ns)    TNS (ns)    Hold (ns)   Overflow  Worst endpoint
==============  ==========  ==========  ==========  ========  ==================================
placement       +0.434      0.0         +0.468      n/a       ``u_preemph`` reset recovery
clock tree      -0.274      -0.8        +0.051      n/a       ``status[1]``
global route    -0.239      -0.7        -0.122      0         ``status[1]``
final           -0.203      -0.6        +0.102      n/a       ``status[1]``
==============  ==========  ==========  ==========  ========  ==================================

Run margin_build read -0.185 ns and -0.541 ns at the end. The routed chip
(``runs/antenna_build_layout.png``) keeps the floorplan of the earlier builds.

Antennas
--------

``scripts/antenna_strict.sh`` on the GDS of this run, before the seal ring and fill
(``build/flow/7_stream.gds``, 4 threads, 32 minutes)::

   antenna: 0 gates over a limit, 0 markers

``make own-antenna`` on the final GDS with seal ring and fill (``build/flow/7_final.gds``,
63 minutes, on one core whatever the thread count)::

   antenna: 0 gates over a limit, 0 markers

Sign-off
--------

The record run of the main configuration ended ``SIGNOFF OPEN``, with 27 checks passed and
the same two open under their rows in ``signoff/pending``:

.. code-block:: text

   OPEN  slack        58 of 60 items passed
         fail output_setup/func/slow_1p08V_125C: -0.20319 ns (at least 0),
         u_core.u_raster_gen.status_q[0]$_DFFE_PN0P_/Q to status[0]; 3 of 24 endpoints miss, by 0.6092 ns in all
   PASS  antenna      1 of 1 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed
   figures: synth_cells=34913 power_mw=81.942 setup_slack_ns=-0.20319 hold_slack_ns=0.1016

The worst output pin is 18 ps later than in run margin_build and the three pins' sum 68 ps
more. Hold is +0.102 ns at ``dac_d[4]`` at the fast corner. Bench 17 of 17, gatesim 24 of
24, crossings 21 of 21, coverage (99.05% of lines, 95.12% of branches), DRC and LVS (25 of
25) passed. The static IR drop read 0.299% on VDD and 0.379% on VSS, the power under the
virus 81.94 mW against the 84 mW goal, and the clock-pin slew at the typical corner 92.5 ps.
The draw and its survivors are those of margin_build, and the modulator proof again ended
without a verdict.

Own scripts
-----------

On the final database with the sign-off parasitics of the main run (``make signoff``):

===========================================  ==================================================
Script                                       Result
===========================================  ==================================================
``clock_skew.tcl``, func and shift, 3        PASS; raster skew 0.295 ns, insertion 2.375 ns,
corners                                      ``vid_clk`` 0.260 ns, ``scan_clk`` 1.021 ns,
                                             ``tck`` 1.582 ns (slow)
``clock_slew.tcl``, 3 modes, 3 corners       PASS; worst 0.177 ns at the slow corner
``check_floorplan.tcl``                      PASS; utilization 53.9%
``current_density.tcl``                      PASS; Metal1 42.2% of its limit
``clock_buffer_drop.tcl``                    PASS; 0.374% VDD, 0.392% VSS
``topmetal2_spacing.tcl``                    PASS
``modulator_carry.tcl``                      PASS
``scan_shift.sv``, ``reset_fourstate.sv``    PASS
``output_change.tcl``                        1.547 to 1.549 ns (fast), 4.903 ns (slow)
===========================================  ==================================================

The raster skew is 5 ps inside its 0.3 ns limit, against 0.251 ns in run margin_build; the
latest raster sink is a macro's ``B_BIST_CLK`` pin.

The gate-level scan capture and memory BIST ran on the final netlist with the SDFs written
from the record run's parasitics (``make own-scan-capture own-mbist-netlist``, part of
``make signoff-own``):

=======================  ===========================================================
Simulation               Result
=======================  ===========================================================
scan capture             PASS without delays and with the SDF of the slow and fast
                         corners: 5 patterns, 3,735 pixel and 16,775 raster captures
BIST, good macros        PASS without delays and with both SDFs: done, no fail bit
BIST, one faulty macro   PASS without delays for each of the eight macros: the fail
                         bit of that macro alone
=======================  ===========================================================

Hot-spot configuration
----------------------

``make ir-eco`` ran the hot-spot finder on the IR map of the main configuration's record
run. It marked no hot spot, and the edit session changed nothing::

   VDD worst square 4.49 mV (0.374%) at 1340 2660 um, 0 over 18.67 mV
   VSS worst square 5.68 mV (0.473%) at 1500 2440 um, 0 over 18.67 mV
   VDD 0 cells over 14.00 mV
   VSS 0 cells over 14.00 mV
   ir_repair: stacks added 0, straps added 0, clock buffers moved 0
   ir_repair: changes 0

The unchanged database then took the final stage and the GDS step in ``build/ir_eco``. The
configuration's record run (``make ir-eco-signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record``) gave::

   SIGNOFF OPEN taikodrum_ir_eco (not signed off): 28 passed; open: mutants, slack

Its slack (-0.20319 ns at ``status[0]``, 3 pins, 0.6092 ns in all), hold (+0.1016 ns),
power (81.94 mW) and IR drop (0.299% on VDD, 0.379% on VSS) equal the main run's.
``frozen`` (5 of 5), DRC (3 of 3), LVS (25 of 25), gatesim (24 of 24) and the other checks
passed; the draw read 23 of 30 with the same survivors, and the modulator proof ended
without a verdict again. The ``taikodrum_ir_eco`` rows of ``runs/signoff.csv`` are from
this run.

The own scripts on the repaired database are ``make -k ir-eco-own``'s targets, run as two
makes side by side: ``own-antenna`` alone, and the others with ``-j5`` (``FINAL_DB``,
``SIGNOFF_OUT``, ``OWN`` and ``SCAN_CHAINS`` as ``ir-eco-own`` sets them). All passed with
the figures of the main database: skew (raster 0.295 ns, insertion 2.375 ns), slew 0.177
ns, utilization 53.9%, current density, clock-buffer drop (0.374% VDD, 0.392% VSS),
TopMetal2, scan shift, four-state reset, modulator carry, and the IR map (0.299% and
0.379%). The gate-level scan capture passed without delays and with both SDFs, and the
memory BIST on the netlist passed without delays and with both SDFs with good macros, and
without delays with a stuck cell in each of the eight macros in turn (the fail bit of that
macro alone). ``make own-antenna`` on ``build/ir_eco/7_final.gds`` (71 minutes)::

   antenna: 0 gates over a limit, 0 markers

After the sign-off
------------------

On the same checkout, with the main final database and the typical SPEF of its record
run, ``make -j3 virus-compare`` put ``virus_luma_inverted`` highest at 81.90 mW, 0.18%
above ``virus_preemph`` (81.75 mW), and the workload (``ramp``) at 75.27 mW. ``make -j3
views views-bad`` wrote the hand-off views from the repaired database, one corner a
session, and passed its check (``raster_clk`` to ``frame_sync`` at the smallest load
3.573, 2.116 and 1.451 ns at the slow, typical and fast corners); both of its bad inputs
failed as they must. ``make -k -j2 own-bad`` passed: each bad input failed its check, the
stricter antenna deck on ``tests/cases/antenna_bad.py`` included (1 gate over the limit,
at Metal4).

CI trial
--------

``.ci/run`` on a fresh clone of commit 90f6610 with an empty ``HOME`` passed in 51 minutes.
Its sign-off part ended ``SIGNOFF PARTIAL`` with the bench (17 of 17) and coverage passed
and the mutants open under their row (23 of 30, the same seven survivors, the modulator
proof again without a verdict), and ``make own-modulator-carry``, the
global placement, ``make early`` and ``make check-floorplan`` passed.
