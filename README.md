# Taikodrum-VTX

Taikodrum-VTX is an HD-TVI coax camera transmitter. It takes 16-bit BT.1120 video from a camera's ISP, holds eight lines in two-port SRAM, and re-times the picture onto a 99 MHz raster clock. Colour conversion, 3:8 interpolation, quadrature modulation with sync and burst, and pre-emphasis follow, and an external 10-bit video DAC receives two samples a cycle. It supports 720p25/30/50/60 and 1080p25, with memory BIST and an IEEE 1149.1 TAP. The chip is one flat IHP SG13G2 design (`taikodrum`) with pad ring, seal ring and fill.

Layout picture (`runs/layout.png`): not yet produced.

## Targets and results

| Target | Required | Measured |
|---|---|---|
| Raster clock | 99 MHz, timed at 10.0 ns at the slow corner (1.08 V, 125 °C) | not yet measured |
| Cells | about 32,000 | not yet measured |
| Utilization | 53% | not yet measured |
| Static IR drop | at most 2% per rail at 1.25 times virus power | not yet measured |
| Supply current density | under 70% of the DC limit | not yet measured |
| Drop at clock buffers | at most 1.5% | not yet measured |
| Timing | closed in every mode after hot-spot repair | not yet measured |
| DRC and LVS | clean | not yet measured |
| 1080p25 line time | 3,520 raster cycles | not yet measured |

## Status

Nothing is closed yet, and the design is not signed off.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan to routing and ECO |
| Verilator, Icarus Verilog | testbench and four-state simulation |
| KLayout | GDS, fill, DRC and LVS |
| Python 3 with NumPy | reference model and tables |

The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and its OpenROAD platform from `$FLOW_HOME/platforms/ihp-sg13g2`. No kit file is copied into the repository.

## Running

`make ci` runs the checks of every landing (also started by `.ci/run`). `make signoff` rebuilds the chip from a clean checkout to GDS and runs the full sign-off, which takes hours. Build output goes to `build/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and table generator |
| `tests/cases/` | test inputs and expected lines written by the project |
| `constraints/` | SDC for each mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | checks written by the project |
| `signoff/` | sign-off configuration and limits |
| `doc/` | architecture, interface, verification, design review, integration notes |
| `runs/` | run table and run records |
