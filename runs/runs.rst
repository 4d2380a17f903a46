Runs
====

Figures are at the slow corner (1.08 V, 125 °C) in ``func`` with ideal clocks, 5% derate,
uncertainty and scan flip-flops, on placement-estimated parasitics. Area is the
utilization over the core less the keep-out. From the clock tree on, clocks are
propagated and hold is at the fast corner. Routed figures are on OpenRCX parasitics with
one corner loaded a session, and their hold is the worst of all clocks. The routed row
of the first route was timed without parasitics, because the extraction was not read
back (see `second_route`_).

==================================  ============  ========  ========  =========  ========  ===  =====  ===========
Run                                 Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area   vs sign-off
==================================  ============  ========  ========  =========  ========  ===  =====  ===========
`first_placement`_                  placement     -9.765    -2,870.5  0.464      n/a       n/a  49.7%  n/a
`placement_closure`_, earlier flow  placement     -1.648    -11.4     0.464      n/a       n/a  51.8%  n/a
`placement_closure`_                placement     0.451     0.0       0.464      n/a       n/a  52.1%  n/a
`first_route`_, run A               clock tree    -3.887    -102.7    0.052      n/a       n/a  n/a    n/a
`first_route`_, run A, gaps open    global route  n/a       n/a       n/a        9,671     n/a  n/a    n/a
`first_route`_, run A               route         -0.164    -0.5      -1.317     0         0    50.7%  n/a
`second_route`_                     clock tree    -0.401    -1.1      0.052      n/a       n/a  53.1%  n/a
`second_route`_                     global route  -0.387    -1.1      0.055      0         n/a  n/a    n/a
`second_route`_                     route         -0.176    -0.5      -0.257     0         0    53.1%  n/a
`second_route`_, hold run           clock tree    -0.401    -1.1      0.051      n/a       n/a  n/a    n/a
`second_route`_, hold run           global route  -0.388    -1.1      0.053      0         n/a  n/a    n/a
`second_route`_, hold run           route         -0.178    -0.5      -0.264     0         0    n/a    n/a
`second_route`_, hold ECO           ECO route     n/a       n/a       n/a        n/a       n/a  n/a    n/a
`gds_clean`_, first route database  GDS           n/a       n/a       n/a        n/a       0    50.7%  n/a
`third_route`_                      clock tree    -0.401    -1.1      0.048      n/a       n/a  n/a    -0.237
`third_route`_                      global route  -0.388    -1.1      0.052      0         n/a  n/a    -0.224
`third_route`_                      route         -0.150    -0.4      -0.086     0         0    n/a    +0.001
`third_route`_, first ECO           ECO route     -0.180    -0.5      -0.141     n/a       0    53.6%  n/a
`third_route`_, ECO on kept guides  ECO route     -0.164    -0.5      0.034      n/a       0    53.6%  0.000
`third_route`_, first ECO           GDS           -0.195    -0.8      -0.107     n/a       2    53.6%  n/a
`third_route`_, ECO on kept guides  GDS           -0.164    -0.5      0.034      n/a       1    53.6%  n/a
`fourth_route`_                     placement     0.364     0.0       0.465      n/a       n/a  52.3%  +0.181
`fourth_route`_                     clock tree    0.085     0.0       0.050      n/a       n/a  n/a    -0.098
`fourth_route`_                     global route  0.036     0.0       0.052      0         n/a  n/a    -0.147
`fourth_route`_                     route         -0.128    -0.2      -0.008     0         0    n/a    -0.311
`fourth_route`_                     ECO route     0.183     0.0       0.027      n/a       0    54.7%  0.000
`fourth_route`_                     GDS           0.183     0.0       0.027      n/a       0    54.7%  n/a
`fifth_route`_                      clock tree    0.073     0.0       0.051      n/a       n/a  n/a    -0.175
`fifth_route`_                      global route  0.174     0.0       0.072      0         n/a  n/a    -0.074
`fifth_route`_                      route         0.234     0.0       n/a        0         0    n/a    -0.014
`fifth_route`_                      ECO route     0.248     0.0       0.101      n/a       0    54.7%  0.000
`fifth_route`_                      GDS           0.248     0.0       0.101      n/a       0    54.7%  n/a
`sixth_route`_                      clock tree    0.032     0.0       0.054      n/a       n/a  n/a    -0.218
`sixth_route`_                      global route  0.357     0.0       0.080      0         n/a  n/a    +0.107
`sixth_route`_                      route         0.098     0.0       n/a        0         0    n/a    -0.152
`sixth_route`_, first ECO pass      ECO route     -0.054    -0.1      0.085      n/a       0    n/a    n/a
`sixth_route`_, second ECO pass     ECO route     -0.023    -0.0      n/a        n/a       0    n/a    n/a
`sixth_route`_, third ECO pass      ECO route     0.250     0.0       0.084      n/a       0    54.3%  0.000
`sixth_route`_, third ECO pass      GDS           0.250     0.0       0.084      n/a       0    54.3%  n/a
`sixth_route`_                      ECO route     0.250     0.0       0.084      n/a       0    54.3%  0.000
`sixth_route`_                      GDS           0.250     0.0       0.084      n/a       0    54.3%  n/a
`seventh_route`_                    clock tree    0.025     0.0       0.051      n/a       n/a  n/a    -0.101
`seventh_route`_                    global route  0.249     0.0       0.089      0         n/a  n/a    +0.123
`seventh_route`_                    route         0.047     0.0       n/a        0         0    n/a    -0.079
`seventh_route`_                    ECO route     0.126     0.0       0.106      n/a       0    54.3%   0.000
`seventh_route`_                    GDS           0.126     0.0       0.106      n/a       0    54.3%   n/a
`release_run`_                      placement     0.353     0.0       0.466      n/a       n/a  n/a    -0.147
`release_run`_                      clock tree    0.189     0.0       0.048      n/a       n/a  n/a    -0.311
`release_run`_                      global route  0.229     0.0       0.104      0         n/a  n/a    -0.271
`release_run`_                      route         0.327     0.0       n/a        0         0    n/a    -0.173
`release_run`_                      ECO route     0.500     0.0       0.067      n/a       0    54.3%   0.000
`release_run`_                      GDS           0.500     0.0       0.067      n/a       0    54.3%   n/a
`clean_rebuild`_                    placement     0.420     0.0       0.465      n/a       n/a  n/a    -0.006
`clean_rebuild`_                    clock tree    0.096     0.0       0.052      n/a       n/a  n/a    -0.330
`clean_rebuild`_                    global route  -0.231    -0.6      0.076      0         n/a  n/a    -0.657
`clean_rebuild`_                    route         -0.008    -0.0      n/a        0         0    n/a    -0.434
`clean_rebuild`_                    ECO route     0.426     0.0       0.075      n/a       0    n/a     0.000
`clean_rebuild`_                    GDS           0.426     0.0       0.075      n/a       0    n/a     n/a
`repeatable_build`_                 placement     0.416     0.0       0.465      n/a       n/a  n/a    -0.046
`repeatable_build`_                 clock tree    0.174     0.0       0.047      n/a       n/a  n/a    -0.288
`repeatable_build`_                 global route  0.089     0.0       0.092      0         n/a  n/a    -0.373
`repeatable_build`_                 route         -0.491    -0.8      n/a        0         0    n/a    -0.953
`repeatable_build`_                 ECO route     0.462     0.0       0.094      n/a       0    54.4%   0.000
`repeatable_build`_                 GDS           0.462     0.0       0.094      n/a       0    54.4%   n/a
`mux_in_channel`_                   placement     0.416     0.0       0.465      n/a       n/a  n/a    -0.049
`mux_in_channel`_                   clock tree    0.174     0.0       0.047      n/a       n/a  n/a    -0.291
`mux_in_channel`_                   global route  0.213     0.0       0.070      0         n/a  n/a    -0.252
`mux_in_channel`_                   route         0.108     0.0       n/a        0         0    n/a    -0.357
`mux_in_channel`_                   ECO route     0.465     0.0       0.093      n/a       0    54.2%   0.000
`mux_in_channel`_                   GDS           0.465     0.0       0.093      n/a       0    54.2%   n/a
`mux_clean_build`_                  placement     0.416     0.0       0.465      n/a       n/a  n/a    -0.051
`mux_clean_build`_                  clock tree    0.174     0.0       0.047      n/a       n/a  n/a    -0.293
`mux_clean_build`_                  global route  0.213     0.0       0.070      0         n/a  n/a    -0.254
`mux_clean_build`_                  route         0.108     0.0       n/a        0         0    n/a    -0.359
`mux_clean_build`_                  ECO route     0.467     0.0       0.096      n/a       0    54.2%   0.000
`mux_clean_build`_                  GDS           0.467     0.0       0.096      n/a       0    54.2%   n/a
`second_release_run`_               placement     0.416     0.0       0.465      n/a       n/a  n/a    -0.051
`second_release_run`_               clock tree    0.174     0.0       0.047      n/a       n/a  n/a    -0.293
`second_release_run`_               global route  0.213     0.0       0.070      0         n/a  n/a    -0.254
`second_release_run`_               route         0.108     0.0       n/a        0         0    n/a    -0.359
`second_release_run`_               ECO route     0.467     0.0       0.096      n/a       0    54.2%   0.000
`second_release_run`_               GDS           0.467     0.0       0.096      n/a       0    54.2%   n/a
`third_release_run`_                placement     0.416     0.0       0.465      n/a       n/a  n/a    -0.051
`third_release_run`_                clock tree    0.174     0.0       0.047      n/a       n/a  n/a    -0.293
`third_release_run`_                global route  0.213     0.0       0.070      0         n/a  n/a    -0.254
`third_release_run`_                route         0.108     0.0       n/a        0         0    n/a    -0.359
`third_release_run`_                ECO route     0.467     0.0       0.096      n/a       0    54.2%   0.000
`third_release_run`_                GDS           0.467     0.0       0.096      n/a       0    54.2%   n/a
`clock_gating`_                     placement     0.964     0.0       0.466      n/a       n/a  n/a    n/a
`clock_gating`_                     clock tree    0.569     0.0       0.050      n/a       n/a  n/a    n/a
`clock_gating`_                     global route  0.282     0.0       0.005      0         n/a  n/a    n/a
`clock_gating`_                     ECO route     0.321     0.0       n/a        n/a       n/a  n/a    n/a
`second_gating_build`_              placement     0.429     0.0       0.465      n/a       n/a  n/a    n/a
`second_gating_build`_              clock tree    0.351     0.0       0.053      n/a       n/a  n/a    n/a
`second_gating_build`_              global route  0.325     0.0       0.055      0         n/a  n/a    n/a
`second_gating_build`_              ECO route     0.448     0.0       0.059      n/a       0    53.9%  0.000
`third_gating_build`_               placement     0.429     0.0       0.465      n/a       n/a  n/a    n/a
`third_gating_build`_               clock tree    0.290     0.0       0.051      n/a       n/a  n/a    n/a
`third_gating_build`_               global route  0.162     0.0       0.036      0         n/a  n/a    n/a
`third_gating_build`_               ECO route     0.422     0.0       0.057      n/a       0    53.7%  0.000
`one_cycle_outputs`_, trial 1       clock tree    -0.244    -0.7      0.051      n/a       n/a  n/a    n/a
`one_cycle_outputs`_, trial 2       clock tree    -0.201    -0.6      0.055      n/a       n/a  n/a    n/a
`one_cycle_outputs`_, trial 3       clock tree    -0.170    -0.5      0.055      n/a       n/a  n/a    n/a
`one_cycle_outputs`_                global route  -0.163    -0.5      0.059      0         n/a  n/a    n/a
`repair_build`_                     placement     0.434     0.0       0.465      n/a       n/a  n/a    n/a
`repair_build`_                     clock tree    -0.271    -0.7      0.036      n/a       n/a  n/a    n/a
`repair_build`_                     global route  -0.224    -0.6      0.038      0         n/a  n/a    n/a
`repair_build`_                     ECO route     -0.209    -0.5      0.070      n/a       0    53.7%  0.000
`margin_build`_, first pass         global route  -0.215    n/a       0.065      0         n/a  n/a    n/a
`margin_build`_, first pass         ECO route     -0.182    -0.5      0.054      n/a       n/a  53.8%  n/a
`margin_build`_, second pass        ECO route     -0.185    -0.6      0.044      n/a       n/a  n/a    n/a
`margin_build`_                     placement     0.429     0.0       0.465      n/a       n/a  n/a    n/a
`margin_build`_                     clock tree    -0.250    -0.7      0.046      n/a       n/a  n/a    n/a
`margin_build`_                     global route  -0.215    -0.6      0.056      0         n/a  n/a    n/a
`margin_build`_                     ECO route     -0.185    -0.5      0.047      n/a       0    53.7%  0.000
`antenna_build`_                    placement     0.434     0.0       0.468      n/a       n/a  n/a    n/a
`antenna_build`_                    clock tree    -0.274    -0.8      0.051      n/a       n/a  n/a    n/a
`antenna_build`_                    global route  -0.239    -0.7      -0.122     0         n/a  n/a    n/a
`antenna_build`_                    ECO route     -0.203    -0.6      0.102      n/a       0    53.9%  0.000
==================================  ============  ========  ========  =========  ========  ===  =====  ===========

The DRC column counts router violations up to the route and the counted markers of the
kit's main and density decks at the GDS (the extra-rule decks did not finish or were left
out); the GDS rows of ``third_route`` are sign-off's figures. The routed
rows of ``third_route`` are from the flow's report and ECO sessions; the route row and
the first ECO are on the nominal extraction rules with the platform's via resistances, and
the ECO on kept guides on the corner-scaled extraction with the technology LEF's (see the
run record).

The vs sign-off column gives a stage's setup WNS less the setup WNS that sign-off found on
the chip which that stage led to (-0.164 ns, ``func`` at the slow corner, in the sign-off
run of ``third_route``), so a negative figure means that the stage read worse than sign-off.
It is filled for the stage rows of ``third_route`` whose reports were kept in that run's
build folder: ``cts_slack.txt`` (clock tree, -0.401 ns), ``global_route_repaired.txt``
(global route, -0.388 ns), ``6_eco_func_before.txt`` (the routed database before the ECO,
-0.163 ns on the corner-scaled extraction, where the route row's -0.150 ns is on the nominal
one) and ``final_slack_func_slow.txt`` (ECO on kept guides, -0.164 ns). Each of these worst
paths ends at ``frame_sync`` or ``status``. The first ECO's reports were not kept, and the
GDS rows are sign-off's own figures. The clock tree and global route rows were read on the
platform's wire and via RC, before ``flow/rc.tcl`` took sign-off's values.

For ``fourth_route`` the column compares with sign-off's +0.183 ns on that route's chip,
from ``place_slack.txt``, ``cts_slack.txt``, ``global_route_repaired.txt``,
``6_eco_func_before.txt`` and ``final_slack_func_slow.txt``, all on the RC of
``flow/rc.tcl``. Every worst path of these stages is internal, since ``frame_sync`` and
``status`` are now timed over two cycles. The routed row before the ECO is on the
corner-scaled extraction, and the ECO's setup repair took it to +0.210 ns.

For ``fifth_route`` the column compares with sign-off's +0.248 ns, from ``cts_slack.txt``,
``global_route_repaired.txt``, ``6_eco_level_before.txt`` (the routed chip extracted at the
slow corner alone, so its hold is not given) and ``final_slack_func_slow.txt``.

For ``sixth_route`` the column compares with sign-off's +0.250 ns, from the same reports.
The stage rows up to the route are shared by the three ECO passes and the final chip,
which was routed again from the third pass's routed database with wide clock wires. The
second pass's hold report was overwritten by the third pass before it was read. From the
third pass on, the worst setup path is the DAC output, and ``raster_clk`` alone reads
+0.821 ns (third pass) and +0.874 ns (final) in the flow's report.

For ``seventh_route`` the column compares with sign-off's +0.126 ns (the DAC output) from
the same reports. ``raster_clk`` alone reads +0.782 ns in the flow's final report.

For ``release_run`` the column compares with sign-off's +0.500 ns (the DAC output) from
``place_slack.txt``, ``cts_slack.txt``, ``global_route_repaired.txt``,
``6_eco_level_before.txt`` and ``final_slack_func_slow.txt``; the ECO route row is the
second ECO round's. ``raster_clk`` alone reads +0.525 ns in the flow's final report.
Three earlier clean builds of this run stopped or were stopped (runs/release_run.rst)
and have no rows.

For ``clean_rebuild`` (the release flow built again from a clean checkout) and
``repeatable_build`` (the flow of 2ac9de1) the column compares with the setup WNS of each
chip's main sign-off run, +0.426 ns and +0.462 ns (the DAC output in both), from the same
reports. Both runs are in runs/repeatable_build.rst. The route row is the routed chip
before the ECO; on ``repeatable_build`` its two failing ``raster_clk`` endpoints were
repaired by the ECO's setup repair.

For ``mux_in_channel`` (the flow of eff84e0, runs/mux_in_channel.rst) the column compares
with its main sign-off run's +0.465 ns (the DAC output), from the same reports. It was
built from the scan database of ``repeatable_build``, so its placement row is that run's
placement against the new sign-off figure. Its ECO route and GDS rows are of a final
database made from the ECO's first round (runs/mux_in_channel.rst). ``mux_clean_build``
is the same flow built from a clean clone at a123793, compared with its own main sign-off
run's +0.467 ns; its stages up to the ECO's database are identical to ``mux_in_channel``'s.
``second_release_run`` is ``make signoff`` from a clean clone at ded7c71
(runs/second_release_run.rst); its databases from the scan stage to the final one are
identical to ``mux_clean_build``'s, and so are its rows, compared with its own main sign-off
run's +0.467 ns.

``third_release_run`` is ``make signoff`` from a clean clone at 73acb42
(runs/third_release_run.rst); every database from synthesis to the final one is identical
to ``second_release_run``'s, and so are its rows, compared with its own main sign-off run's
+0.467 ns.

.. _first_placement: first_placement.rst
.. _placement_closure: placement_closure.rst
.. _first_route: first_route.rst
.. _second_route: second_route.rst
.. _gds_clean: gds_clean.rst
.. _third_route: third_route.rst
.. _fourth_route: fourth_route.rst
.. _fifth_route: fifth_route.rst
.. _sixth_route: sixth_route.rst
.. _seventh_route: seventh_route.rst
.. _release_run: release_run.rst
.. _clean_rebuild: repeatable_build.rst
.. _repeatable_build: repeatable_build.rst
.. _mux_in_channel: mux_in_channel.rst
.. _mux_clean_build: mux_in_channel.rst
.. _second_release_run: second_release_run.rst
.. _third_release_run: third_release_run.rst
.. _clock_gating: clock_gating.rst
.. _second_gating_build: clock_gating.rst
.. _third_gating_build: clock_gating.rst
.. _one_cycle_outputs: one_cycle_outputs.rst
.. _repair_build: repair_build.rst
.. _margin_build: margin_build.rst
.. _antenna_build: antenna_build.rst

``runs/signoff.csv`` is generated by ``signoff run --record``, and the sign-off check
``record`` compares later runs' main figures with it. Its ``taikodrum`` rows were written by
the record run of ``antenna_build`` (``make -j3 signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record GATESIM_JOBS=11``, whose first step is ``signoff run
signoff/taikodrum.toml -j 10 --record``), and its ``taikodrum_ir_eco`` rows by the record
run of the hot-spot configuration on that chip's repair (``make ir-eco-signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``; antenna_build, Hot-spot configuration). The
rows that release 1.2 was signed off against are those of commit 73acb42.

Up to release 1.2, ``scripts/clock_skew.tcl`` held each clock to 3% of its
own period, so the log lines quoted in the run records give 0.404 ns as the pixel clock's
skew limit. The script now applies the limits that doc/plan.rst states for each clock,
0.3 ns for the pixel clock. The only recorded pixel skew between the two limits is the
0.391 ns of ``fourth_route``, which failed on the raster skew as well.

Figures behind flow settings
----------------------------

These figures from earlier builds explain settings whose scripts state only the action.

=====================================  ==========================================================
Setting                                Figure behind it
=====================================  ==========================================================
Line-store nets repaired to half the   a net across the macro block read 195 fF at placement,
Liberty limits (``global_place.tcl``)  344 fF at global route and 441 fF in sign-off
``scan_en`` tree of stronger buffers   a tree of ``sg13g2_buf_1`` left 2.38 ns in ``shift``
(``scan.tcl``)                         against the 2.507 ns that sign-off judges
Capacitance repair of register         register outputs reached up to 456 fF against the 300 fF
outputs (``hold_eco.tcl``)             limit after routes across the macro block
DAC hold delay cells sized at the      a DAC delay cell takes about 2.3 times its fast-corner
fast corner (``fast_hold.tcl``)        delay at the slow corner
Clock pin slew in the SDC              clock pins read 0.10 ns of slew on the placement estimate
(``common.sdc``)
Trunk stubs and pad roots              ``sg13g2_slgcp_1`` gave 0.26 ns of slew into two trunk
(``clock_tree.tcl``)                   stubs, and a clock input pad falls in about 0.16 ns into
                                       one load
Trunks kept off the macros             a vertical trunk over a macro routed 2.4 mm for 0.83 mm
(``clock_tree.tcl``)                   and took 0.67 ns
=====================================  ==========================================================
