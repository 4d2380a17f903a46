# Taikodrum-VTX

Taikodrum-VTX is an HD-TVI coax camera transmitter. It takes 16-bit BT.1120 video from a camera's ISP, holds eight lines in two-port SRAM, and re-times the picture onto a 99 MHz raster clock. Colour conversion, 3:8 interpolation, quadrature modulation with sync and burst, and pre-emphasis follow, and an external 10-bit video DAC receives two samples a cycle. It supports 720p25/30/50/60 and 1080p25, with memory BIST and an IEEE 1149.1 TAP. The chip is one flat IHP SG13G2 design (`taikodrum`) with pad ring, seal ring and fill.

![Routed chip, second layout run](runs/layout.png)

The picture shows the routed chip of run second_route: the eight line-store macros in two columns, the datapath in the east region, the reserved north-east corner, and the 68-pad ring.

## Targets and results

The design is **not signed off**. Figures name the run under `runs/` that made them and the commit of the scripts and RTL it ran.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Raster clock, setup | 10.0 ns at the slow corner, every mode | placed +0.449 ns; routed func -0.176 ns on `frame_sync`/`status` only | second_route, 249a656 |
| Hold | every mode, slow and fast corners | func -0.392 ns (15 endpoints, vid_clk, slow); shift -0.392 ns (25); dac_d -0.093 ns (3 pins, fast) | second_route hold run, f518854 |
| Cells | about 32,000 logic cells | 34,065 at `TAPS` = 6 (28,568 at `TAPS` = 4) | placement_closure, c942c82 |
| Utilization | 53% (core less the keep-out) | 53.1% on the final database | second_route, 249a656 |
| Routing | no overflow, no violation | overflow 0, router violations 0, antennas 0 | second_route, 249a656 |
| Static IR drop | at most 2% per rail at 1.25 times virus power (1.6% in sign-off at 1x) | not yet measured on the final layout | |
| Supply current density | under 70% of the DC limit | not yet measured | |
| Drop at clock buffers | at most 1.5% per rail at 1.25 times virus power | not yet measured | |
| Clock skew | 0.3 ns among registers of a clock | raster 0.654 ns, pixel 0.136 ns (placement estimate) | second_route, 249a656 |
| DRC and LVS | clean, no waiver | first route with reworked fill: LVS passes; main DRC and density decks clean but for the kit's Pad.fR markers, which sign-off does not count; extra-rule decks not finished | gds_clean, 1825346 |
| Keep-out | nothing below TopMetal1 | empty in the final GDS | gds_clean, 1825346 |
| 1080p25 line time | 3,520 raster cycles | 3,520 (`+test=workload`, RTL) | bench, 249a656 |
| Power virus | highest of the candidate patterns | 109.13 mW, 0.5% above the next (placed netlist) | power_virus, ee22f1a |
| Testbench | every run passes | 12 of 12 runs pass in about 40 s | bench, 249a656 |
| Coverage | 90% of lines and branches | met | bench, 249a656 |
| Mutants | 26 of 30 and 14 of 20 caught | 25 of 30 and 18 of 20 | mutants, 11aeb0e |

## Status

The RTL is frozen at commit 8e323c7; later RTL changes need a reason from a report, a review or a failing test. The standard cells occupy the core less the keep-out at 53.1% after routing, with eight macros of 264,167 um2 each, in a 2,320 um square core and a 3,030 um square die (doc/plan.rst derives both).

Open items are listed in `signoff/pending` with their figures. The main ones: the `frame_sync` and `status` outputs miss their 5.0 ns budget by up to 0.18 ns, hold is not closed (shift and func, mostly pixel registers into the macro write-data pins), a whole sign-off run on the TAPS 6 layout has not been made, and one mutant more than the bar allows survives (runs/mutants.rst gives why none of the five can be seen at the pins). A whole sign-off run was made on the first route (TAPS 4) in every mode and corner. Its netlist checks stopped on a name clash in the scan stitching and its LVS on the fill, both fixed since, and it found the shift-mode hold misses and the pad-port layer that the second route then addressed.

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

`make layout` builds the chip from RTL to a filled GDS in `build/flow`, one database a stage. `make signoff` runs the sign-off command and then the project's own checks (`make signoff-own`), and `make own-bad` shows each own check failing on a bad input. `make virus-compare DB=...` compares the candidate power patterns on a netlist.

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
| `runs/` | run table and run records |
