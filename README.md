# Taikodrum-VTX

Taikodrum-VTX is an HD-TVI coax camera transmitter. It takes 16-bit BT.1120 video from a camera's ISP, holds eight lines in two-port SRAM, and re-times the picture onto a 99 MHz raster clock. Colour conversion, 3:8 interpolation, quadrature modulation with sync and burst, and pre-emphasis follow, and an external 10-bit video DAC receives two samples a cycle. It supports 720p25/30/50/60 and 1080p25, with memory BIST and an IEEE 1149.1 TAP. The chip is one flat IHP SG13G2 design (`taikodrum`) with pad ring, seal ring and fill.

![Routed chip of release 1.2](runs/layout.png)

The picture shows the routed chip of release 1.2 (run third_release_run, commit 73acb42), drawn by `make layout-picture`: eight line-store macros in two columns west of the datapath, and the reserved north-east corner.

## Targets and results

The release 1.2 column is from run third_release_run (commit 73acb42), its main sign-off run and the own scripts ([runs/third_release_run.rst](runs/third_release_run.rst)). The repaired column is the clock-gated chip with the servo, configuration and servo-margin repairs, one-cycle `frame_sync` and `status` timing and antenna diodes at the macros, from run antenna_build (commit 21976c2 and its diode mend, RTL of f26a6cb), its record sign-off run and the own scripts on its final database ([runs/antenna_build.rst](runs/antenna_build.rst)); that chip is not released.

| Target | Required | Release 1.2 | Repaired, not released |
|---|---|---|---|
| Setup | 10.0 ns raster period, every mode | +0.467 ns (DAC output) | **-0.203 ns** (`status[0]`), every other path met: missed |
| `frame_sync` and `status` | 5.0 ns output delay in one raster cycle, 4.70 ns after the uncertainty | timed over two cycles (6.99 ns in run mux_clean_build) | **4.90 ns**: missed ([runs/one_cycle_outputs.rst](runs/one_cycle_outputs.rst)) |
| Hold | every mode and corner | +0.084 ns (`shift`, fast) | +0.102 ns (`dac_d[4]`, fast) |
| Cells | about 32,000 logic cells | 34,066 | 33,094 |
| Utilization | 53% of core less keep-out | 54.2% | 53.9% |
| Routing and electrical | no overflow, violation or limit miss | none | none |
| Static IR drop | 2% per rail at 1.25x virus power (1.6% at 1x) | 0.43% VDD, 0.39% VSS at 1x (93.8 mW) | 0.30% VDD, 0.38% VSS at 1x (81.9 mW) |
| Current density | under 70% of the DC limit | 51.9% of that 70% | 42.2% of that 70% |
| Drop at clock buffers | 1.5% per rail at 1.25x | 0.48% VDD, 0.45% VSS | 0.37% VDD, 0.39% VSS |
| Clock-pin slew | 150 ps, typical corner | 49 ps | 93 ps |
| Clock-path slew | 0.20 ns | 0.170 ns | 0.177 ns |
| Clock skew | raster and pixel 0.3 ns, `scan_clk` 1.2 ns, `tck` 3.0 ns | 0.235, 0.233, 0.737, 1.676 ns | 0.295, 0.260, 1.021, 1.582 ns |
| Raster insertion | 2.5 ns | 2.322 ns | 2.375 ns |
| DRC and LVS | clean, no waiver | 0 markers, LVS 25 of 25 | 0 markers, LVS 25 of 25 |
| Antennas, with the macros' own gates and wires | the kit's ratio limit of 200, each diffusion counted from the metal that joins it | not measured | 0 gates over the limit on the final GDS of both configurations |
| Keep-out | nothing below TopMetal1 | empty | empty |
| 1080p25 line | 3,520 raster cycles | 3,520 | 3,520 |
| Power virus | highest candidate | `virus_luma_inverted` ([runs/power_virus.rst](runs/power_virus.rst)) | `virus_luma_inverted`, 0.18% above the next |
| Power under the virus | at most 84 mW for release 2.0 | 93.84 mW | 81.94 mW |
| Power under the workload | recorded only | 87.09 mW | 75.27 mW |
| Testbench | every run passes | 17 of 17 RTL, 24 of 24 gate-level | 17 of 17 RTL, 24 of 24 gate-level |
| Scan capture and BIST | pass on the final netlist | pass, with and without SDF ([runs/gate_level.rst](runs/gate_level.rst)) | pass, with and without SDF |
| Coverage | 90% of lines and branches | 99.0%, 95.2% | 99.0%, 95.1% |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 ([runs/mutants.rst](runs/mutants.rst)) | **23 of 30**, 17 of 20: missed |

Figures without a corner are at the slow corner. The repaired column's clock-pin slew and coverage are read from its record run's report. The two power rows are sign-off's power run (virus) and `make virus-compare` (workload, the `ramp` candidate), each on the chip's final netlist with its sign-off typical SPEF.

## Status

The signed-off chip is release 1.2 (run third_release_run). One `make signoff` from a clean checkout of 73acb42, which still builds that chip, gave SIGNOFF PASS in both configurations as release runs, and every own script passed on the closed and the repaired database. The die is 3,030 um square (9,180,900 um2 of the 9,260,000 um2 that the locked limits allow).

The main branch holds the clock-gated chip (71 clock gates in front of held registers) with repairs of four RTL defects, which release 1.2 carries too. The servo measured the distance to a pending frame start modulo 16, so a frame start 16 or 32 lines old locked the picture 16 or 32 lines off. The distance now saturates at 8, which is a missed frame. A decision at a distance of 7 was normal where `WIN_HI` was 7 and showed the frame eight lines late. It is now a missed frame. A committed configuration reached the DAC pins about 17 raster cycles before the old frame ended. Each datapath stage now takes the new set when the frame start reaches it. The testbench runs `servo_alias`, `servo_distance7` and `config_frame` fail on the RTL before that repair and pass on it ([runs/repair_build.rst](runs/repair_build.rst)). The fourth repair starts the read of each frame at most five input lines behind the writer, which an ISP within the fast limit, now stated as 0.088%, could otherwise overtake late in the field: D0 = 6 is always a drop, D0 = 7 a missed frame, and a `WIN_LO` above 5 counts as 5. The rewritten `servo_distance7` fails on the RTL before this repair and passes on it. The RTL is frozen again at f26a6cb. `frame_sync` and `status` are timed in one raster cycle, with their registers clocked from a buffer beside the `raster_clk` pad, ahead of the tree. Run antenna_build (commit 21976c2 and its diode mend, RTL of f26a6cb) built that chip with antenna diodes at the macros, and its record sign-off run of the main configuration ended SIGNOFF OPEN with 27 checks passed, open on output slack and mutants as before, and 81.94 mW under the virus against the 84 mW goal ([runs/antenna_build.rst](runs/antenna_build.rst)). In the hot-spot configuration the repair found no hot spot, and its record run ended SIGNOFF OPEN on the same two items with the same figures.

The macros' LEF abstracts give the router none of the macros' own gates and wires, so neither the router's antenna check nor sign-off's sees a net that crosses a macro edge. Every driven macro input and every cell input that a macro output drives has an antenna diode within 25 um, placed before global placement and kept through the repairs (Architecture, section Macros). `make own-antenna` reads the final GDS with the macros' own gates and wires and counts each diffusion only from the metal that joins it. On run antenna_build it found no gate over the kit's limit of 200 in the final GDS of either configuration. Release 1.2's flow put no diode at the macro pins, and its GDS was not checked this way.

It misses two held targets, each open in `signoff/pending` with its figure and cause. The three output pins arrive up to 4.90 ns after `raster_clk` at the slow corner, 0.20 ns later than their one-cycle budget allows, because the board driver and the output pad into 5 pF alone take 3.93 ns of the 4.70 ns. Three ways were tried ([runs/one_cycle_outputs.rst](runs/one_cycle_outputs.rst)). Release 1.2 timed these pins over two cycles. The mutant draw over all modules reads 23 of 30 against 26. Six survivors are changes that no run of the bench catches, and each still wants a better test. The seventh is the modulator mutant, which is equivalent but whose proof did not end ([runs/mutants.rst](runs/mutants.rst)). The design is not changed to remove a mutant, so release 2.0 was not made, and release 1.2 stays the signed-off chip.

The command's proof of one equivalent `modulator` mutant runs under a CPU limit fixed in its own command line. On release 1.2's RTL it ended without a verdict in fifteen of twenty-six runs, failing a release run; it decided in both of release 1.2's release runs. `make own-modulator-carry` stands in for that proof and passes ([runs/releases.rst](runs/releases.rst)).

Sign-off left out the kit's extra-rule DRC decks, which had not ended after 2.5 hours on this die.

## Tools

The project needs these tools.

| Tool | Use |
|---|---|
| `signoff` | sign-off, where only SIGNOFF PASS signs the chip off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan to routing |
| Verilator, Icarus Verilog | simulation |
| KLayout | GDS, seal ring, fill, DRC |
| Python 3 | model, scripts, pictures |

The IHP SG13G2 kit is read in place from `$PDK_ROOT/ihp-sg13g2` and `$FLOW_HOME/platforms/ihp-sg13g2`.

## Running

| Command | Result |
|---|---|
| `make ci` | the CI test (28 to 51 minutes in trials on fresh clones of the repair_build and margin_build commits, on this machine) |
| `make layout` | RTL to filled GDS in `build/flow` |
| `make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release GATESIM_JOBS=11` | layout, both sign-off configurations as release runs, IR repair and own scripts (2 hours 55 minutes) |
| `make own-antenna` | the kit's antenna deck on the final GDS with the macros' own gates and wires, each diffusion counted from the metal that joins it (over half an hour) |
| `make own-bad` | each own check on a bad input, which must fail |
| `make views` | hand-off views in `build/views`, checked |
| `make pin-list` | `doc/pin_list.rst` from the database |
| `make layout-picture` | `runs/layout.png`, the picture above, from the routed database |

[runs/releases.rst](runs/releases.rst) describes the flow and the thread counts at which it repeats.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | RTL, testbench, reference model |
| `tests/` | test inputs and the power-virus harness |
| `constraints/` | SDC for each mode |
| `flow/`, `eco/` | stage scripts and the IR hot-spot repair |
| `scripts/` | checks written by the project |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | plan, interface, verification, design review, integration notes, pin list |
| `runs/` | releases, run table, run records, pictures, `signoff.csv` |

## Hand-off

- GDS, LEF, Liberty, netlists, SPEF and SDC from `make views`
- board pin list ([doc/pin_list.rst](doc/pin_list.rst)) and integration notes ([doc/integration.rst](doc/integration.rst))
- IR maps of the release chip before and after the hot-spot repair, [runs/ir_map_release_before_repair.png](runs/ir_map_release_before_repair.png) and [runs/ir_map_release_after_repair.png](runs/ir_map_release_after_repair.png), which are equal because the repair found no hot spot ([runs/ir_eco.rst](runs/ir_eco.rst))
- scan and BIST simulations on the final netlist ([runs/gate_level.rst](runs/gate_level.rst))
- release history ([runs/releases.rst](runs/releases.rst))
