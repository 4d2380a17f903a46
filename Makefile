SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/load.tcl flow/checks.tcl $(SDC)
OPENROAD := openroad -no_init -threads $(THREADS) -exit
export BUILD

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

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON)
	$(OPENROAD) flow/floorplan.tcl | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/2_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON)
	$(OPENROAD) flow/pdn.tcl | tee $(BUILD)/logs/2_pdn.log

$(BUILD)/3_global.odb: $(BUILD)/2_pdn.odb flow/global_place.tcl $(COMMON)
	$(OPENROAD) flow/global_place.tcl | tee $(BUILD)/logs/3_global.log

$(BUILD)/3_place.odb: $(BUILD)/3_global.odb flow/detail_place.tcl $(COMMON)
	$(OPENROAD) flow/detail_place.tcl | tee $(BUILD)/logs/3_place.log

$(BUILD)/reports/place.png: $(BUILD)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl | tee $(BUILD)/logs/3_picture.log
	test -s $@

check-floorplan: $(BUILD)/3_global.odb
	DB=$< openroad -no_init -exit scripts/check_floorplan.tcl | tee $(BUILD)/logs/check_floorplan.log

early: $(BUILD)/3_global.odb
	signoff run signoff/taikodrum.toml --early $< --out build/signoff-early -j $(THREADS)

ci:
	signoff run signoff/taikodrum.toml --only lock,design,bench --out build/signoff-ci -j $(THREADS)
	$(MAKE) global
	$(MAKE) early
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(BUILD)
