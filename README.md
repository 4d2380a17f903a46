# Taikodrum-VTX

Taikodrum-VTX is an HD-TVI coax camera transmitter. It takes 16-bit BT.1120 video from a camera's ISP, holds eight lines in two-port SRAM, and re-times the picture onto a 99 MHz raster clock. Colour conversion, 3:8 interpolation, quadrature modulation with sync and burst, and pre-emphasis follow, and an external 10-bit video DAC receives two samples a cycle. It supports 720p25/30/50/60 and 1080p25, with memory BIST and an IEEE 1149.1 TAP. The chip is one flat IHP SG13G2 design (`taikodrum`) with pad ring, seal ring and fill.

![Routed chip, third layout run](runs/layout.png)

The picture shows the routed chip of run third_route: the eight line-store macros in two columns, the datapath in the east region, the reserved north-east corner, and the 68-pad ring.

## Targets and results

The design is **not signed off**. Figures name the run under `runs/` that made them and the commit of the scripts and RTL it ran.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Raster clock, setup | 10.0 ns at the slow corner, every mode | every register path met; `frame_sync` and `status` miss their 5.0 ns output budget by up to 0.164 ns (func and mbist, slow) | third_route sign-off run, 2e295d9 |
| Hold | every mode, every corner | met: worst +0.034 ns (shift, fast corner) in sign-off | third_route sign-off run, 2e295d9 |
| Cells | about 32,000 logic cells | 34,066 logic cells, 35,815 after synthesis | third_route sign-off run, 2e295d9 |
| Utilization | 53% (core less the keep-out) | 53.6% on the final database (`scripts/check_floorplan.tcl`) | third_route, 2e295d9 |
| Routing | no overflow, no violation | overflow 0, router violations 0, antennas 0; sign-off routing check passes | third_route sign-off run, 2e295d9 |
| Static IR drop | at most 2% per rail at 1.25 times virus power (1.6% in sign-off at 1x) | 0.77% (VSS) and 0.44% (VDD) at 1x in sign-off | third_route sign-off run, 2e295d9 |
| Supply current density | under 70% of the DC limit | at most 54.4% of that 70% (Metal1, VSS), at 1.25 times sign-off power | third_route, 2e295d9 |
| Drop at clock buffers | at most 1.5% per rail at 1.25 times virus power | 0.55% (VDD), 0.96% (VSS) | third_route, 2e295d9 |
| Clock skew | 0.3 ns among registers of a clock | raster 1.090 ns, pixel 0.815 ns at the slow corner (`scripts/clock_skew.tcl`, extracted) | third_route, 2e295d9 |
| DRC and LVS | clean, no waiver | LVS passes (25 of 25); DRC: one M2.b marker (Metal2 space or notch at 2,606.88, 924.12 um), the main, metal and density decks otherwise clean; the kit's Pad.fR markers inside the bond pads are not counted, and the extra-rule decks were not run | third_route sign-off run, 2e295d9 |
| Keep-out | nothing below TopMetal1 | empty in the final GDS (`scripts/check_keep_out.py`) | third_route, 2e295d9 |
| 1080p25 line time | 3,520 raster cycles | 3,520 (`+test=workload`, RTL) | third_route sign-off run, 2e295d9 |
| Power virus | highest of the candidate patterns | `virus_luma_inverted`, 89.37 mW on the final netlist, 0.06% above the next | third_route, 2e295d9 |
| Testbench | every run passes | 17 of 17 sign-off bench items pass | third_route sign-off run, 2e295d9 |
| Coverage | 90% of lines and branches | 98.8% of lines, 94.9% of branches | third_route sign-off run, 2e295d9 |
| Mutants | 26 of 30 and 14 of 20 caught | 24 of 30 (3 equivalent, 1 set aside) and 18 of 20 | third_route sign-off run, 2e295d9 |

## Status

The RTL is frozen at commit 8e323c7; later RTL changes need a reason from a report, a review or a failing test. Measured on the final database of run third_route: standard cells 733,489 um2 and eight macros of 264,167 um2 (2,113,338 um2), in a 2,319.36 by 2,317.14 um core and a 3,030 um square die. That is 53.6% of the core less the keep-out by `scripts/check_floorplan.tcl`, and 53.0% of the whole core in sign-off's `utilisation_pct`.

A whole sign-off run (`signoff run signoff/taikodrum.toml`, every mode and corner) was made on the routed, filled chip of run third_route; its figures are in `runs/signoff.csv` and its verdict is SIGNOFF OPEN. Every miss stands in `signoff/pending` with its figure:

* `frame_sync` and `status` miss their 5.0 ns output budget by up to 0.164 ns at the slow corner (the 16 mA pad into 5 pF takes 3.6 ns, and the clock pin 0.30 ns from the board driver); every register-to-register path and every hold check is met.
* Slew (up to 2.80 ns against 2.51) and capacitance (up to 441 fF against 300) on nine to twelve `u_line_store` nets routed across the macro block.
* Clock-pin slew up to 289 ps at the typical corner (limit 150) on 46 of 4,230 pins; one pixel-clock buffer drives the `u_vid_rx` capture registers beside the west pads over 1.4 mm of wire.
* Clock skew by `scripts/clock_skew.tcl`: raster 1.090 ns and pixel 0.815 ns at the slow corner, against 0.3 ns, and insertion above its target.
* One DRC marker, M2.b (Metal2 space or notch of 0.21 um) at (2,606.88, 924.12) um, where the route of one net jogs 5 nm off its track; the router's own check passes it.
* Mutants: 24 of 30 caught over all modules against 26; runs/mutants.rst gives the reasons and the one survivor that a test at the pins could still catch.

The project's own scripts ran on the same database in `make signoff-own`: utilization, current density, drop at the clock buffers, TopMetal2 spacing, the scan shift through all eight chains and the four-state reset simulation pass; clock skew fails as listed; the clock-slew script reports N/A, because no SDC sets a clock-path transition limit. `make own-bad` shows each of them failing on a bad input.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS signs the chip off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan to routing |
| Verilator, Icarus Verilog | testbench, power-virus activity, scan and four-state simulations |
| KLayout | GDS, seal ring, fill, DRC |
| Python 3 | reference model, tables, expected lines, fill and stream scripts |

The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and its OpenROAD platform from `$FLOW_HOME/platforms/ihp-sg13g2`. No kit file is copied into the repository.

## Running

`make ci` is the test command, run by `.ci/run` at every landing: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`. It takes about 15 to 25 minutes.

`make layout` builds the chip from RTL to a filled GDS in `build/flow`, one database a stage: about 40 minutes to the final database on 4 threads (8 for detailed routing), and 25 more for the stream, seal ring and fill. After the route, a scripted ECO stage (`flow/hold_eco.tcl`, `flow/eco_route.tcl`) repairs slew, setup and hold on extracted parasitics and routes the chip again on the kept guides. `make signoff` builds what is missing, runs the sign-off command (40 minutes at `THREADS=8` and 56 at 4 on this chip) and then the project's own checks (`make signoff-own`, which also draws the IR map), and `make own-bad` shows each own check failing on a bad input. `make virus-compare DB=...` compares the candidate power patterns on a netlist.

The kit's extra-rule DRC decks are left out of sign-off (`[decks] extra_rules = false`): they run on one thread each and had not ended after 2.5 hours on this die.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, table generator, expected-line generator |
| `tests/cases/` | test inputs and expected lines written by the project |
| `tests/power/` | power-virus comparison harness |
| `constraints/` | SDC for each mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the GDS scripts |
| `scripts/` | checks written by the project |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | architecture, interface, verification, design review, integration notes |
| `runs/` | run table, run records, layout and IR pictures, and `signoff.csv` (written by `signoff run --record`) |
