SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# build folder lock
MAKE_LOCK ?= on
ifeq ($(MAKELEVEL)$(MAKE_LOCK),0on)
MAKE_LOCK_HELD := $(shell flow/make_lock.sh build $$PPID)
ifneq ($(MAKE_LOCK_HELD),)
$(error $(MAKE_LOCK_HELD))
endif
endif

# flow settings
BUILD ?= build/flow
THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/load.tcl flow/checks.tcl flow/rc.tcl flow/openroad.sh $(SDC)
# repeatable OpenROAD stages
OPENROAD := flow/openroad.sh $(THREADS)
ROUTE_OPENROAD = flow/openroad.sh $(ROUTE_THREADS)
export BUILD

# synthesis and placement
.PHONY: synth floorplan pdn global place ci early check-floorplan clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
global: $(BUILD)/3_global.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/place.png

$(BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/check_modes.tcl $(COMMON)
	mkdir -p $(BUILD)/logs
	TMPDIR=/tmp TOP=taikodrum RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl | tee $(BUILD)/logs/1_synth.log
	for mode in func shift mbist; do \
	    MODE=$$mode $(OPENROAD) flow/check_modes.tcl | tee $(BUILD)/logs/1_check_$$mode.log; \
	done

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/tracks.tcl $(COMMON)
	$(OPENROAD) flow/floorplan.tcl | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/2_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON)
	$(OPENROAD) flow/pdn.tcl | tee $(BUILD)/logs/2_pdn.log

$(BUILD)/3_global.odb: $(BUILD)/2_pdn.odb flow/global_place.tcl flow/pad_cells.tcl flow/place_line_store.tcl flow/diodes.tcl $(COMMON)
	$(OPENROAD) flow/global_place.tcl | tee $(BUILD)/logs/3_global.log

$(BUILD)/3_place.odb: $(BUILD)/3_global.odb flow/detail_place.tcl $(COMMON)
	$(OPENROAD) flow/detail_place.tcl | tee $(BUILD)/logs/3_place.log

$(BUILD)/reports/place.png: $(BUILD)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl | tee $(BUILD)/logs/3_picture.log
	test -s $@

# scan, clock tree and route
.PHONY: scan cts route final gds layout

scan: $(BUILD)/4_scan.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_eco.odb $(BUILD)/reports/route.png
final: $(BUILD)/7_final.odb
gds: $(BUILD)/7_final.gds
layout: gds $(BUILD)/reports/route.png

# back-end settings
ROUTE_THREADS ?= 8
BACKEND := flow/load_corners.tcl flow/procs.tcl
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KLAYOUT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

$(BUILD)/4_scan.odb: $(BUILD)/3_place.odb flow/scan.tcl flow/procs.tcl $(COMMON)
	$(OPENROAD) flow/scan.tcl | tee $(BUILD)/logs/4_scan.log

$(BUILD)/5_cts.odb: $(BUILD)/4_scan.odb flow/clock_tree.tcl flow/shift_hold.tcl flow/fast_hold.tcl flow/dac_setup.tcl $(BACKEND) $(COMMON)
	$(OPENROAD) flow/clock_tree.tcl | tee $(BUILD)/logs/5_cts.log
	$(OPENROAD) flow/shift_hold.tcl | tee $(BUILD)/logs/5_shift_hold.log
	CORNERS=fast $(OPENROAD) flow/fast_hold.tcl | tee $(BUILD)/logs/5_fast_hold.log
	CORNERS=slow $(OPENROAD) flow/dac_setup.tcl | tee $(BUILD)/logs/5_dac_setup.log

$(BUILD)/6_global_route.odb: $(BUILD)/5_cts.odb flow/clock_level.tcl flow/global_route.tcl flow/diodes.tcl $(BACKEND) $(COMMON)
	$(OPENROAD) flow/clock_level.tcl | tee $(BUILD)/logs/6_clock_level.log
	$(OPENROAD) flow/global_route.tcl | tee $(BUILD)/logs/6_global_route.log

$(BUILD)/6_route.odb: $(BUILD)/6_global_route.odb flow/detail_route.tcl $(BACKEND) flow/checks.tcl flow/openroad.sh
	$(ROUTE_OPENROAD) flow/detail_route.tcl | tee $(BUILD)/logs/6_route.log

# The post-route ECO runs twice, because the first round times nets that its repair splits on
# their old wires, and the reroute can then cost hold slack. The second round repairs on the
# wires of the first route. Each round starts by levelling the clock taps on the routed wires,
# since the first ECO route can redraw a trunk wire and move its tap by a buffer's delay.
$(BUILD)/6_eco.odb: $(BUILD)/6_route.odb flow/eco_clock_level.tcl flow/hold_eco.tcl flow/eco_route.tcl flow/diodes.tcl $(BACKEND) $(COMMON)
	CORNERS=slow ECO_INPUT=6_route ECO_OUTPUT=6_eco_level $(OPENROAD) flow/eco_clock_level.tcl | tee $(BUILD)/logs/6_eco_level.log
	ECO_STEP=func ECO_INPUT=6_eco_level ECO_OUTPUT=6_eco_func $(OPENROAD) flow/hold_eco.tcl | tee $(BUILD)/logs/6_eco_func.log
	ECO_STEP=shift ECO_INPUT=6_eco_func ECO_OUTPUT=6_eco_shift $(OPENROAD) flow/hold_eco.tcl | tee $(BUILD)/logs/6_eco_shift.log
	CORNERS=fast ECO_STEP=dac ECO_INPUT=6_eco_shift ECO_OUTPUT=6_eco_dac $(OPENROAD) flow/hold_eco.tcl | tee $(BUILD)/logs/6_eco_dac.log
	ECO_INPUT=6_eco_dac $(ROUTE_OPENROAD) flow/eco_route.tcl | tee $(BUILD)/logs/6_eco_route.log
	CORNERS=slow ECO_INPUT=6_eco ECO_OUTPUT=6_eco_level_2 $(OPENROAD) flow/eco_clock_level.tcl | tee $(BUILD)/logs/6_eco_level_2.log
	ECO_STEP=func ECO_INPUT=6_eco_level_2 ECO_OUTPUT=6_eco_func_2 $(OPENROAD) flow/hold_eco.tcl | tee $(BUILD)/logs/6_eco_func_2.log
	ECO_STEP=shift ECO_INPUT=6_eco_func_2 ECO_OUTPUT=6_eco_shift_2 $(OPENROAD) flow/hold_eco.tcl | tee $(BUILD)/logs/6_eco_shift_2.log
	CORNERS=fast ECO_STEP=dac ECO_INPUT=6_eco_shift_2 ECO_OUTPUT=6_eco_dac_2 $(OPENROAD) flow/hold_eco.tcl | tee $(BUILD)/logs/6_eco_dac_2.log
	ECO_INPUT=6_eco_dac_2 $(ROUTE_OPENROAD) flow/eco_route.tcl | tee $(BUILD)/logs/6_eco_route_2.log

$(BUILD)/reports/route.png: $(BUILD)/6_eco.odb flow/picture.tcl
	STAGE=6_eco IMAGE=route.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl | tee $(BUILD)/logs/6_picture.log
	test -s $@

# small picture for the README
.PHONY: layout-picture
layout-picture: $(BUILD)/reports/route.png scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< runs/layout.png 600

$(BUILD)/7_final.odb: $(BUILD)/6_eco.odb flow/final.tcl flow/report.tcl $(BACKEND) $(COMMON)
	$(OPENROAD) flow/final.tcl | tee $(BUILD)/logs/7_final.log
	for mode in func shift mbist; do for corner in slow fast; do \
	    MODE=$$mode CORNERS=$$corner $(OPENROAD) flow/report.tcl | tee $(BUILD)/logs/7_report_$${mode}_$$corner.log; \
	done; done

# stream, seal ring, kit fill
$(BUILD)/7_metal_fill.gds: $(BUILD)/7_final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(BUILD)/7_final.def $(BUILD)/7_keep_out.txt $(BUILD)/7_stream.gds | tee $(BUILD)/logs/7_gds.log
	$(KLAYOUT_KIT) -r $(KLAYOUT_SCRIPTS)/sealring.py \
	    -rd width=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(BUILD)/7_final.def) \
	    -rd height=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(BUILD)/7_final.def) \
	    -rd input=$(BUILD)/7_stream.gds -rd output=$(BUILD)/7_sealed.gds | tee -a $(BUILD)/logs/7_gds.log
	$(KLAYOUT_KIT) -r $(KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(BUILD)/7_metal_fill.gds -rd no_activ \
	    $(BUILD)/7_sealed.gds | tee -a $(BUILD)/logs/7_gds.log

$(BUILD)/7_final.gds: $(BUILD)/7_metal_fill.gds flow/fill.py scripts/check_keep_out.py
	$(PYTHON_EXE) flow/fill.py $< $(BUILD)/7_keep_out.txt $(BUILD)/7_filled.gds | tee $(BUILD)/logs/7_fill.log
	$(PYTHON_EXE) scripts/check_keep_out.py $(BUILD)/7_filled.gds $(BUILD)/7_keep_out.txt | tee -a $(BUILD)/logs/7_fill.log
	mv $(BUILD)/7_filled.gds $@

# checks and CI
check-floorplan: $(BUILD)/3_global.odb
	DB=$< openroad -no_init -exit scripts/check_floorplan.tcl | tee $(BUILD)/logs/check_floorplan.log

early: $(BUILD)/3_global.odb
	signoff run signoff/taikodrum.toml --early $< --out build/signoff-early -j $(THREADS)

ci:
	signoff run signoff/taikodrum.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(THREADS)
	$(MAKE) own-modulator-carry
	$(MAKE) global
	$(MAKE) early
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(BUILD)

# own sign-off checks
OWN := build/ownchecks
SIGNOFF_OUT := build/signoff/taikodrum
FINAL_DB ?= $(BUILD)/7_final.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_OPENROAD := openroad -no_init -threads 2 -exit
UDP := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: signoff signoff-own output-change own-bad own-utilization own-clock-skew own-clock-slew own-current-density \
    own-clock-buffer-drop own-topmetal2 own-scan-shift own-reset own-ir-map own-modulator-carry own-antenna

# The chip is built first where it is missing or older than its inputs. SIGNOFF_FLAGS="--release"
# makes both sign-off runs release runs, in which nothing may be open. A failing step does not stop
# the later ones, so make signoff judges everything and fails at the end.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=

signoff: layout
	status=0; \
	signoff run signoff/taikodrum.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k signoff-own ir-eco-signoff || status=1; \
	$(MAKE) -k ir-eco-own || status=1; \
	exit $$status

signoff-own: own-utilization own-clock-skew own-clock-slew own-current-density own-clock-buffer-drop \
    own-topmetal2 own-scan-shift own-reset own-ir-map own-modulator-carry own-antenna

own-utilization:
	mkdir -p $(OWN)
	DB=$(FINAL_DB) openroad -no_init -exit scripts/check_floorplan.tcl | tee $(OWN)/utilization.log

own-clock-skew:
	mkdir -p $(OWN)
	failed=0; for corner in $(CORNERS); do for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode DB=$(FINAL_DB) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	        $(OWN_OPENROAD) scripts/clock_skew.tcl | tee $(OWN)/clock_skew_$${mode}_$$corner.log || failed=1; \
	done; done; exit $$failed

own-clock-slew:
	mkdir -p $(OWN)
	failed=0; for corner in $(CORNERS); do for mode in func shift mbist; do \
	    CORNER=$$corner MODE=$$mode DB=$(FINAL_DB) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	        $(OWN_OPENROAD) scripts/clock_slew.tcl | tee $(OWN)/clock_slew_$${mode}_$$corner.log || failed=1; \
	done; done; exit $$failed

own-current-density:
	mkdir -p $(OWN)
	DB=$(FINAL_DB) IR=$(SIGNOFF_OUT)/ir $(OWN_OPENROAD) scripts/current_density.tcl | tee $(OWN)/current_density.log

own-clock-buffer-drop:
	mkdir -p $(OWN)
	CORNER=typ_1p20V_25C MODE=func DB=$(FINAL_DB) IR=$(SIGNOFF_OUT)/ir HISTOGRAM=$(OWN)/clock_buffer_histogram.txt \
	    $(OWN_OPENROAD) scripts/clock_buffer_drop.tcl | tee $(OWN)/clock_buffer_drop.log

# Antenna rules on the GDS, with the gates and metal inside the macros and pads, and each diode
# counted from the metal that joins it
ANTENNA_THREADS ?= 4

own-antenna:
	mkdir -p $(OWN)
	scripts/antenna_strict.sh $(basename $(FINAL_DB)).gds taikodrum $(OWN)/antenna $(ANTENNA_THREADS) | tee $(OWN)/antenna.log

# sign-off IR drop map
own-ir-map:
	mkdir -p $(OWN)
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir 1.2 $(OWN)/ir_map.png | tee $(OWN)/ir_map.log

own-topmetal2:
	mkdir -p $(OWN)
	DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/topmetal2_spacing.tcl | tee $(OWN)/topmetal2_spacing.log

# output change report
output-change:
	mkdir -p $(OWN)
	for corner in fast_1p32V_m40C slow_1p08V_125C; do \
	    CORNER=$$corner MODE=func DB=$(FINAL_DB) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	        $(OWN_OPENROAD) scripts/output_change.tcl | tee $(OWN)/output_change_$$corner.log || exit 1; \
	done

# modulator mutant stand-in
own-modulator-carry:
	mkdir -p $(OWN)
	yosys -c scripts/modulator_carry.tcl | tee $(OWN)/modulator_carry.log

# Icarus rejects the kit's edge-sensitive ifnone paths, so the specify blocks go. Without them a flip-flop
# behind more clock buffers takes its neighbour's new Q, so every Q gets 0.1 ns.
$(OWN)/sim/models.v: $(SIM_MODELS)
	mkdir -p $(@D)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' \
	    -e 's/^\(\s*\)buf (Q\(_N\)*, /\1buf #(0.1) (Q\2, /' $^ > $@

$(OWN)/sim/final.v: $(FINAL_DB) scripts/final_netlist.tcl
	mkdir -p $(@D)
	DB=$< NETLIST=$@ $(OWN_OPENROAD) scripts/final_netlist.tcl

own-scan-shift: scripts/scan_shift.sv $(OWN)/sim/final.v $(OWN)/sim/models.v
	iverilog -g2012 -s scan_shift -o $(OWN)/sim/scan_shift.vvp $^ $(UDP)
	vvp -n $(OWN)/sim/scan_shift.vvp +chains=$(SCAN_CHAINS) | tee $(OWN)/scan_shift.log

own-reset: scripts/reset_fourstate.sv $(OWN)/sim/final.v $(OWN)/sim/models.v
	iverilog -g2012 -s reset_fourstate -o $(OWN)/sim/reset_fourstate.vvp $^ $(UDP)
	vvp -n $(OWN)/sim/reset_fourstate.vvp | tee $(OWN)/reset_fourstate.log

# own checks on bad inputs
BAD_SIM_DB ?= $(BUILD)/4_scan.odb

own-bad: $(OWN)/sim/models.v $(BAD_SIM_DB)
	mkdir -p $(OWN)/bad
	! DB=$(OWN)/bad/missing.odb openroad -no_init -exit scripts/check_floorplan.tcl | tee $(OWN)/bad/utilization.log
	! CORNER=slow_1p08V_125C MODE=func DB=$(BUILD)/3_place.odb \
	    $(OWN_OPENROAD) scripts/clock_skew.tcl | tee $(OWN)/bad/clock_skew.log
	grep -q 'SHARES ITS CLOCK NET WITH THE TREE' $(OWN)/bad/clock_skew.log
	! CORNER=slow_1p08V_125C MODE=func DB=$(BUILD)/3_place.odb SDC=tests/cases/clock_slew_tight.sdc \
	    $(OWN_OPENROAD) scripts/clock_slew.tcl | tee $(OWN)/bad/clock_slew.log
	! DB=$(BUILD)/3_place.odb IR=tests/cases/ir_standin \
	    $(OWN_OPENROAD) scripts/current_density.tcl | tee $(OWN)/bad/current_density.log
	! CORNER=typ_1p20V_25C MODE=func DB=$(BUILD)/3_place.odb IR=tests/cases/ir_standin \
	    $(OWN_OPENROAD) scripts/clock_buffer_drop.tcl | tee $(OWN)/bad/clock_buffer_drop.log
	! DB=tests/cases/topmetal2_close.def $(OWN_OPENROAD) scripts/topmetal2_spacing.tcl | tee $(OWN)/bad/topmetal2_spacing.log
	DB=$(BAD_SIM_DB) NETLIST=$(OWN)/bad/netlist.v $(OWN_OPENROAD) scripts/final_netlist.tcl
	iverilog -g2012 -s scan_shift -o $(OWN)/bad/scan_shift.vvp scripts/scan_shift.sv $(OWN)/bad/netlist.v $(OWN)/sim/models.v $(UDP)
	! vvp -n $(OWN)/bad/scan_shift.vvp +chains=tests/cases/scan_chains_short.txt | tee $(OWN)/bad/scan_shift.log
	iverilog -g2012 -s reset_fourstate -o $(OWN)/bad/reset_fourstate.vvp scripts/reset_fourstate.sv $(OWN)/bad/netlist.v $(OWN)/sim/models.v $(UDP)
	! vvp -n $(OWN)/bad/reset_fourstate.vvp +rst_cycles=0 +trst_ns=0 | tee $(OWN)/bad/reset_fourstate.log
	! CARRY_BITS=4 yosys -c scripts/modulator_carry.tcl | tee $(OWN)/bad/modulator_carry.log
	$(PYTHON_EXE) tests/cases/antenna_bad.py $(OWN)/bad/antenna.gds antenna_bad
	! scripts/antenna_strict.sh $(OWN)/bad/antenna.gds antenna_bad $(OWN)/bad/antenna 2 | tee $(OWN)/bad/antenna.log
	grep -q '^Ant.b_Metal4 .* ratio' $(OWN)/bad/antenna.log

# power virus comparison
DB ?= $(FINAL_DB)
SPEF ?=
POWER := build/power/$(subst /,_,$(basename $(DB)))
VIRUS_CANDIDATES := virus ramp luma luma_chroma random virus_luma_inverted virus_preemph virus_subcarrier virus_chroma
POWER_SRAM := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: virus-compare gate-duty clock-power

# power of the clock network's cells by part of the tree, under one candidate
CLOCK_POWER_CANDIDATE ?= virus_luma_inverted
clock-power: $(POWER)/activity/$(CLOCK_POWER_CANDIDATE).saif scripts/clock_power.tcl scripts/timing_session.tcl
	SAIF=$< CORNER=typ_1p20V_25C MODE=func DB=$(DB) SPEF=$(SPEF) $(OWN_OPENROAD) scripts/clock_power.tcl \
	    > $(POWER)/clock_power_$(CLOCK_POWER_CANDIDATE).log 2>&1 || { tail -3 $(POWER)/clock_power_$(CLOCK_POWER_CANDIDATE).log; exit 1; }
	sed -n '/^part /,/^clock_power:/p' $(POWER)/clock_power_$(CLOCK_POWER_CANDIDATE).log

# bank gates, the flip-flops behind them and their enable duty under each candidate
gate-duty: $(VIRUS_CANDIDATES:%=$(POWER)/activity/%.saif) scripts/gate_duty.tcl scripts/timing_session.tcl
	for candidate in $(VIRUS_CANDIDATES); do \
	    echo "candidate $$candidate"; \
	    SAIF=$(POWER)/activity/$$candidate.saif CORNER=typ_1p20V_25C MODE=func DB=$(DB) SPEF=$(SPEF) \
	        $(OWN_OPENROAD) scripts/gate_duty.tcl > $(POWER)/gate_duty_$$candidate.log 2>&1 \
	        || { tail -3 $(POWER)/gate_duty_$$candidate.log; exit 1; }; \
	    grep '^gate_duty:' $(POWER)/gate_duty_$$candidate.log || exit 1; \
	done

virus-compare: $(VIRUS_CANDIDATES:%=$(POWER)/activity/%.saif) tests/power/power.tcl scripts/timing_session.tcl
	CANDIDATES="$(VIRUS_CANDIDATES)" ACTIVITY=$(POWER)/activity CORNER=typ_1p20V_25C MODE=func DB=$(DB) SPEF=$(SPEF) \
	    $(OWN_OPENROAD) tests/power/power.tcl | tee $(POWER)/compare.log

$(POWER)/netlist.v: $(DB) scripts/final_netlist.tcl
	mkdir -p $(@D)
	DB=$< NETLIST=$@ $(OWN_OPENROAD) scripts/final_netlist.tcl

# Verilator has no use for the kit's specify blocks, and it rejects a pad declared inout on an input port.
# The kit's flip-flops, latches and clock gates are dropped for tests/power/sequential_cells.v.
$(POWER)/cells.v: $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v tests/power/sequential_cells.v tests/power/drop_cells.awk
	mkdir -p $(@D)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' $< \
	    | awk -f tests/power/drop_cells.awk tests/power/sequential_cells.v - > $@

$(POWER)/pads.v: $(KIT)/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(@D)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^module sg13g2_IOPadIn /,/^endmodule/s/inout pad;/input pad;/' \
	    -e '/^module sg13g2_IOPad\(Tri\)*Out/,/^endmodule/s/inout pad;/output pad;/' $< > $@

# cell models
$(POWER)/cell_check.pass: $(POWER)/cells.v tests/power/sequential_cells.v tests/power/cell_check.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -DFUNCTIONAL --Mdir $(POWER)/cell_check -o cell_check --top-module cell_check $(POWER)/cells.v \
	    tests/power/sequential_cells.v $(UDP) tests/power/cell_check.sv > $(POWER)/cell_check.build.log
	$(POWER)/cell_check/cell_check > $(POWER)/cell_check.log 2>&1
	grep -q '^CELL CHECK PASS' $(POWER)/cell_check.log
	touch $@

# the cell checks on bad inputs, each of which must fail
POWER_BAD := build/power/bad

.PHONY: power-bad

power-bad:
	mkdir -p $(POWER_BAD)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(POWER_BAD)/kit_cells.v
	! sed 's/^module sg13g2_dlhq_1 /module sg13g2_dlhq_9 /' $(POWER_BAD)/kit_cells.v \
	    | awk -f tests/power/drop_cells.awk tests/power/sequential_cells.v - > /dev/null 2> $(POWER_BAD)/drop_cells.log
	cat $(POWER_BAD)/drop_cells.log
	grep -q 'sg13g2_dlhq_9 keeps a sequential primitive' $(POWER_BAD)/drop_cells.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -DFUNCTIONAL --Mdir $(POWER_BAD)/cell_check -o cell_check --top-module cell_check $(POWER_BAD)/kit_cells.v \
	    $(UDP) tests/power/cell_check.sv > $(POWER_BAD)/cell_check.build.log
	$(POWER_BAD)/cell_check/cell_check +verilator+error+limit+100 > $(POWER_BAD)/cell_check.log 2>&1
	grep -v '^-' $(POWER_BAD)/cell_check.log
	grep -q '^CELL CHECK FAIL' $(POWER_BAD)/cell_check.log
	grep -q 'left its reset value' $(POWER_BAD)/cell_check.log
	grep -q 'shift register' $(POWER_BAD)/cell_check.log

own-bad: power-bad

# power bench
$(POWER)/obj/power_tb: $(POWER)/cell_check.pass $(POWER)/cells.v tests/power/sequential_cells.v $(POWER)/pads.v $(POWER)/netlist.v \
    tb/taikodrum_tb_pkg.sv tests/power/power_tb.sv
	verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -j 4 --output-split 20000 --Mdir $(@D) -o $(@F) \
	    --top-module power_tb $(POWER)/cells.v tests/power/sequential_cells.v $(UDP) $(POWER)/pads.v $(POWER_SRAM) \
	    $(POWER)/netlist.v tb/taikodrum_tb_pkg.sv tests/power/power_tb.sv > $(POWER)/build.log

# activity per candidate
$(POWER)/activity/%.saif: $(POWER)/obj/power_tb tests/power/saif_window.awk
	mkdir -p $(@D)
	$< +candidate=$* +saif=$(@D)/$*.raw.saif > $(@D)/$*.log
	grep -q '^POWER RUN DONE' $(@D)/$*.log
	awk -v start_ps=$$(awk '/^SAIF start_ps/ {print $$3}' $(@D)/$*.log) -f tests/power/saif_window.awk $(@D)/$*.raw.saif > $@
	rm $(@D)/$*.raw.saif

# IR repair, views, gate level
include eco.mk
include views.mk
include gatesim.mk
