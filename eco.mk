# IR repair build folder
IR_ECO_BUILD ?= build/ir_eco
IR_ECO_INPUT ?= $(BUILD)/7_final.odb
IR_ECO_IR ?= $(SIGNOFF_OUT)/ir
IR_ECO_SIGNOFF ?= build/signoff/taikodrum_ir_eco
IR_ECO_OWN := $(IR_ECO_BUILD)/own

.PHONY: ir-eco ir-eco-signoff ir-eco-own

ir-eco: $(IR_ECO_BUILD)/7_final.gds $(IR_ECO_BUILD)/1_synth.v

# hot spot list
$(IR_ECO_BUILD)/hot_spots.txt: $(IR_ECO_IR)/VDD.voltage.csv $(IR_ECO_IR)/VSS.voltage.csv eco/hot_spots.py
	mkdir -p $(IR_ECO_BUILD)/logs
	python3 eco/hot_spots.py $(IR_ECO_IR) $@ | tee $(IR_ECO_BUILD)/logs/hot_spots.log

# The ECO's own recipes stand only where its folder is not the build folder of this make, because
# its GDS step calls the flow's make on that folder, which includes this file again.
ifneq ($(abspath $(BUILD)),$(abspath $(IR_ECO_BUILD)))

# Straps, stacks and moved clock buffers come first, then the post-route repair and route twice,
# because the first round times the moved buffers' nets on their old wires. With no change the
# edited database goes straight to fill.
$(IR_ECO_BUILD)/6_eco.odb: $(IR_ECO_INPUT) $(IR_ECO_BUILD)/hot_spots.txt eco/ir_repair.tcl flow/hold_eco.tcl flow/eco_route.tcl $(BACKEND) $(COMMON)
	mkdir -p $(IR_ECO_BUILD)/logs
	# the GDS step below takes this database as old (-o), so the later stages of an earlier repair
	# would pass as up to date
	rm -f $(IR_ECO_BUILD)/7_*
	BUILD=$(IR_ECO_BUILD) IR_ECO_INPUT=$(IR_ECO_INPUT) IR_ECO_OUTPUT=$(IR_ECO_BUILD)/6_ir_edit.odb HOT_SPOTS=$(IR_ECO_BUILD)/hot_spots.txt \
	    $(OPENROAD) eco/ir_repair.tcl | tee $(IR_ECO_BUILD)/logs/6_ir_repair.log
	if grep -qx 'ir_repair: changes 0' $(IR_ECO_BUILD)/logs/6_ir_repair.log; then \
	    cp $(IR_ECO_BUILD)/6_ir_edit.odb $@; \
	else \
	    export BUILD=$(IR_ECO_BUILD); \
	    input=6_ir_edit; \
	    for round in 1 2; do \
	        ECO_STEP=func ECO_INPUT=$$input ECO_OUTPUT=6_ir_func_$$round $(OPENROAD) flow/hold_eco.tcl | tee $(IR_ECO_BUILD)/logs/6_ir_func_$$round.log; \
	        ECO_STEP=shift ECO_INPUT=6_ir_func_$$round ECO_OUTPUT=6_ir_shift_$$round $(OPENROAD) flow/hold_eco.tcl | tee $(IR_ECO_BUILD)/logs/6_ir_shift_$$round.log; \
	        CORNERS=fast ECO_STEP=dac ECO_INPUT=6_ir_shift_$$round ECO_OUTPUT=6_ir_dac_$$round $(OPENROAD) flow/hold_eco.tcl | tee $(IR_ECO_BUILD)/logs/6_ir_dac_$$round.log; \
	        ECO_INPUT=6_ir_dac_$$round $(OPENROAD) flow/eco_route.tcl | tee $(IR_ECO_BUILD)/logs/6_ir_route_$$round.log; \
	        input=6_eco; \
	    done; \
	fi

# fill and GDS
$(IR_ECO_BUILD)/7_final.gds: $(IR_ECO_BUILD)/6_eco.odb
	$(MAKE) -f Makefile BUILD=$(IR_ECO_BUILD) THREADS=$(THREADS) -o $< $@

# netlist for sign-off
$(IR_ECO_BUILD)/1_synth.v: $(dir $(IR_ECO_INPUT))1_synth.v
	mkdir -p $(@D)
	cp $< $@

endif

# sign-off of the repaired chip
ir-eco-signoff: ir-eco
	signoff run signoff/taikodrum_ir_eco.toml -D build=$(IR_ECO_BUILD) -D start=$(IR_ECO_INPUT) --out $(IR_ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# own checks after repair
ir-eco-own:
	$(MAKE) -f Makefile -k FINAL_DB=$(IR_ECO_BUILD)/7_final.odb SIGNOFF_OUT=$(IR_ECO_SIGNOFF) OWN=$(IR_ECO_OWN) \
	    SCAN_CHAINS=$(dir $(IR_ECO_INPUT))scan_chains.txt signoff-own

# The repair path is exercised on a copy of the map with the VSS drop scaled by 2.7, which puts
# squares and clock buffers over their thresholds. The run must find them and change the layout.
IR_ECO_EXERCISE := $(IR_ECO_BUILD)/exercise

$(IR_ECO_EXERCISE)/ir/VSS.voltage.csv: $(IR_ECO_IR)/VSS.voltage.csv
	mkdir -p $(@D)
	awk -F, -v OFS=, 'NR == 1 {print; next} {$$6 = sprintf("%.6f", $$6 * 2.7); print}' $< > $@

$(IR_ECO_EXERCISE)/ir/VDD.voltage.csv: $(IR_ECO_IR)/VDD.voltage.csv
	mkdir -p $(@D)
	cp $< $@

.PHONY: ir-eco-exercise

ir-eco-exercise: $(IR_ECO_EXERCISE)/ir/VSS.voltage.csv $(IR_ECO_EXERCISE)/ir/VDD.voltage.csv
	$(MAKE) -f Makefile -f eco.mk IR_ECO_BUILD=$(IR_ECO_EXERCISE) IR_ECO_IR=$(IR_ECO_EXERCISE)/ir $(IR_ECO_EXERCISE)/6_eco.odb
	test -s $(IR_ECO_EXERCISE)/hot_spots.txt
	! grep -qx 'ir_repair: changes 0' $(IR_ECO_EXERCISE)/logs/6_ir_repair.log
	$(MAKE) -f Makefile BUILD=$(IR_ECO_EXERCISE) THREADS=$(THREADS) -o $(IR_ECO_EXERCISE)/6_eco.odb $(IR_ECO_EXERCISE)/7_final.odb
