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

The first ``make own-antenna`` on the final GDS (``build/flow/7_final.gds``) read it for 60
minutes and then failed, because KLayout took the relative report path from the input's
folder and could not write the report. ``scripts/antenna_strict.sh`` now passes absolute
paths. Its run again on the final GDS had not ended when these records were written. The
seal ring and the fill add no wire to any net.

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

Not run
-------

The records were written while ``make signoff`` went on. At that point the gate-level scan
capture and memory BIST on the final netlist, the hot-spot repair and its configuration's
record sign-off run, and ``make -k ir-eco-own`` had not ended, so this run has no result
for them; the ``taikodrum_ir_eco`` rows of ``runs/signoff.csv`` are still those of run
margin_build. ``make virus-compare``, ``make views``, ``make own-bad`` (its antenna part
was run alone and failed as it must) and a fresh-clone CI trial were not run on this build.
