# gate-level settings
GATESIM := $(OWN)/gatesim
SDF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
GATESIM_JOBS ?= 3
MACRO_CORE := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# macro read delay, B_CLK to B_DOUT at the smallest slew and load of the macro's Liberty
MACRO_READ_NS_zero := 1.0
MACRO_READ_NS_slow_1p08V_125C := 7.41
MACRO_READ_NS_fast_1p32V_m40C := 2.72

.PHONY: own-scan-capture own-mbist-netlist own-bad-gatesim gatesim-sdf

signoff-own: own-scan-capture own-mbist-netlist
own-bad: own-bad-gatesim
gatesim-sdf: $(SDF_CORNERS:%=$(GATESIM)/%.sdf)

# cell models
$(GATESIM)/cells.v: $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(@D)
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' \
	    -e 's/^\(\s*\)buf (Q\(_N\)*, /\1buf #(0.1) (Q\2, /' $^ > $@

# Icarus rejects the edge-sensitive ifnone paths and has no delayed signals in timing checks, so
# those go and the rest of each specify block stays for SDF. The conditional paths still cover
# every arc that the SDF gives.
$(GATESIM)/cells_timed.v: $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(@D)
	sed -e '/^\s*ifnone/{N;d}' -e 's/delayed_//g' -e 's/,,,[^)]*)/)/' $^ > $@

# The macro's behavioural core changes its read data on the clock edge itself, which races the
# registers it feeds in simulation. The read data is delayed by the corner's clock to output.
$(GATESIM)/sram_core.v: $(MACRO_CORE)
	mkdir -p $(@D)
	sed -e 's/^assign \([AB]\)_DOUT=  dr_\([ab]\)_r;/assign #(`MACRO_READ_NS) \1_DOUT = dr_\2_r;/' $< > $@
	test $$(grep -c 'MACRO_READ_NS' $@) -eq 2

# Icarus has no unpacked structs, so the netlist benches take only the fault variables of the
# testbench package, which the macro model reads.
$(GATESIM)/fault_pkg.sv: tb/taikodrum_tb_pkg.sv
	mkdir -p $(@D)
	awk 'BEGIN {print "package taikodrum_tb_pkg;"} /^ *(int|bit) fault_/ {print} END {print "endpackage"}' $< > $@
	test $$(grep -c fault_ $@) -eq 4

# plain names for Icarus
$(GATESIM)/final.v: $(OWN)/sim/final.v scripts/plain_names.py
	mkdir -p $(@D)
	python3 scripts/plain_names.py verilog $< $@

# scan probes
$(GATESIM)/scan_flops.txt: $(FINAL_DB) $(SCAN_CHAINS) scripts/scan_probes.tcl scripts/plain_names.py
	mkdir -p $(GATESIM)/probes
	DB=$(FINAL_DB) CHAINS=$(SCAN_CHAINS) PROBES=$(GATESIM)/scan_probes.escaped.svh FLOPS=$@.new \
	    $(OWN_OPENROAD) scripts/scan_probes.tcl | tee $(GATESIM)/scan_probes.log
	python3 scripts/plain_names.py verilog $(GATESIM)/scan_probes.escaped.svh $(GATESIM)/probes/scan_probes.svh
	mv $@.new $@

# SDF per corner
$(GATESIM)/%.sdf: $(FINAL_DB) $(SIGNOFF_OUT)/parasitics/%.spef $(GATESIM)/final.v scripts/write_sdf.tcl \
    scripts/timing_session.tcl scripts/icarus_sdf.py scripts/plain_names.py
	mkdir -p $(@D)
	CORNER=$* MODE=func DB=$(FINAL_DB) SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef SDF=$(GATESIM)/$*.written.sdf \
	    $(OWN_OPENROAD) scripts/write_sdf.tcl | tee $(GATESIM)/write_sdf_$*.log
	python3 -B scripts/icarus_sdf.py $(GATESIM)/$*.written.sdf $(GATESIM)/final.v $@ | tee -a $(GATESIM)/write_sdf_$*.log

# benches, zero delay and SDF
GATESIM_SOURCES = $(GATESIM)/fault_pkg.sv $(1) $(GATESIM)/final.v $(2) tb/sram_fault_model.sv $(GATESIM)/sram_core.v $(UDP)
GATESIM_MODELS := $(GATESIM)/fault_pkg.sv $(GATESIM)/final.v tb/sram_fault_model.sv $(GATESIM)/sram_core.v

# scan capture benches
$(GATESIM)/scan_capture_zero.vvp: scripts/scan_capture.sv $(GATESIM)/scan_flops.txt $(GATESIM)/cells.v $(GATESIM_MODELS)
	iverilog -g2012 -DMACRO_READ_NS=$(MACRO_READ_NS_zero) -I $(GATESIM)/probes -s scan_capture -o $@ \
	    $(call GATESIM_SOURCES,scripts/scan_capture.sv,$(GATESIM)/cells.v)

$(GATESIM)/scan_capture_%.vvp: scripts/scan_capture.sv $(GATESIM)/scan_flops.txt $(GATESIM)/cells_timed.v $(GATESIM_MODELS)
	iverilog -g2012 -gspecify -DMACRO_READ_NS=$(MACRO_READ_NS_$*) -I $(GATESIM)/probes -s scan_capture -o $@ \
	    $(call GATESIM_SOURCES,scripts/scan_capture.sv,$(GATESIM)/cells_timed.v) 2>&1 | grep -v 'Timing checks are not supported' || true
	test -s $@

# BIST benches
$(GATESIM)/mbist_netlist_zero.vvp: scripts/mbist_netlist.sv $(GATESIM)/cells.v $(GATESIM_MODELS)
	iverilog -g2012 -DMACRO_READ_NS=$(MACRO_READ_NS_zero) -s mbist_netlist -o $@ \
	    $(call GATESIM_SOURCES,scripts/mbist_netlist.sv,$(GATESIM)/cells.v)

$(GATESIM)/mbist_netlist_%.vvp: scripts/mbist_netlist.sv $(GATESIM)/cells_timed.v $(GATESIM_MODELS)
	iverilog -g2012 -gspecify -DMACRO_READ_NS=$(MACRO_READ_NS_$*) -s mbist_netlist -o $@ \
	    $(call GATESIM_SOURCES,scripts/mbist_netlist.sv,$(GATESIM)/cells_timed.v) 2>&1 | grep -v 'Timing checks are not supported' || true
	test -s $@

# SDF annotation must be clean
SDF_ERRORS := 'SDF ERROR\|SDF WARNING\|^Error\|^ERROR'
SDF_CLEAN = if grep -a -n $(SDF_ERRORS) $(1); then exit 1; fi

# scan capture runs
own-scan-capture: $(GATESIM)/scan_capture_zero.vvp $(SDF_CORNERS:%=$(GATESIM)/scan_capture_%.vvp) $(SDF_CORNERS:%=$(GATESIM)/%.sdf)
	vvp -n $(GATESIM)/scan_capture_zero.vvp +flops=$(GATESIM)/scan_flops.txt | tee $(OWN)/scan_capture.log
	grep -q '^scan_capture: PASS' $(OWN)/scan_capture.log
	for corner in $(SDF_CORNERS); do \
	    vvp -n $(GATESIM)/scan_capture_$$corner.vvp +flops=$(GATESIM)/scan_flops.txt +sdf=$(GATESIM)/$$corner.sdf \
	        | tee $(OWN)/scan_capture_$$corner.log; \
	    grep -q '^scan_capture: PASS' $(OWN)/scan_capture_$$corner.log; \
	    $(call SDF_CLEAN,$(OWN)/scan_capture_$$corner.log); \
	done

# BIST corner and fault runs
MBIST_RUNS := zero:-1 zero:0 zero:1 zero:2 zero:3 zero:4 zero:5 zero:6 zero:7 $(SDF_CORNERS:%=%:-1)

# parallel BIST runs
own-mbist-netlist: $(GATESIM)/mbist_netlist_zero.vvp $(SDF_CORNERS:%=$(GATESIM)/mbist_netlist_%.vvp) \
    $(SDF_CORNERS:%=$(GATESIM)/%.sdf)
	mkdir -p $(OWN)/mbist_netlist
	echo $(MBIST_RUNS) | tr ' ' '\n' | xargs -P $(GATESIM_JOBS) -I RUN sh -c 'corner=$${1%%:*}; bank=$${1##*:}; \
	    sdf=; test $$corner = zero || sdf=+sdf=$(GATESIM)/$$corner.sdf; \
	    vvp -n $(GATESIM)/mbist_netlist_$$corner.vvp +fault_bank=$$bank $$sdf > $(OWN)/mbist_netlist/$${corner}_$$bank.log 2>&1; \
	    echo "$$corner, fault in macro $$bank: $$(grep -a -m 1 "mbist_netlist: [PF]A" $(OWN)/mbist_netlist/$${corner}_$$bank.log)"' _ RUN \
	    | sort | tee $(OWN)/mbist_netlist.log
	test $$(grep -c 'mbist_netlist: PASS' $(OWN)/mbist_netlist.log) -eq $(words $(MBIST_RUNS))
	for corner in $(SDF_CORNERS); do $(call SDF_CLEAN,$(OWN)/mbist_netlist/$${corner}_*.log); done

# Bad inputs on the stitched netlist, each of which must fail: a chain list with the first two
# registers of chain 0 swapped, a BIST run that expects the fail bit of macro 4 for a stuck cell in
# macro 3, and an SDF with the escaped names that OpenSTA writes, which Icarus cannot follow.
BAD_GATESIM := $(OWN)/bad/gatesim

own-bad-gatesim: $(BAD_SIM_DB) $(SCAN_CHAINS) $(GATESIM)/cells.v $(GATESIM)/cells_timed.v $(GATESIM)/sram_core.v \
    $(GATESIM)/fault_pkg.sv scripts/scan_capture.sv scripts/mbist_netlist.sv scripts/scan_probes.tcl tests/cases/sdf_escaped_names.sdf
	mkdir -p $(BAD_GATESIM)/probes
	DB=$(BAD_SIM_DB) NETLIST=$(BAD_GATESIM)/escaped.v $(OWN_OPENROAD) scripts/final_netlist.tcl
	python3 scripts/plain_names.py verilog $(BAD_GATESIM)/escaped.v $(BAD_GATESIM)/netlist.v
	awk 'NR == 2 {held = $$0; next} NR == 3 {print; print held; next} {print}' $(SCAN_CHAINS) > $(BAD_GATESIM)/scan_chains_swapped.txt
	DB=$(BAD_SIM_DB) CHAINS=$(BAD_GATESIM)/scan_chains_swapped.txt PROBES=$(BAD_GATESIM)/scan_probes.escaped.svh \
	    FLOPS=$(BAD_GATESIM)/scan_flops.txt $(OWN_OPENROAD) scripts/scan_probes.tcl
	python3 scripts/plain_names.py verilog $(BAD_GATESIM)/scan_probes.escaped.svh $(BAD_GATESIM)/probes/scan_probes.svh
	iverilog -g2012 -DMACRO_READ_NS=$(MACRO_READ_NS_zero) -I $(BAD_GATESIM)/probes -s scan_capture -o $(BAD_GATESIM)/scan_capture.vvp \
	    $(GATESIM)/fault_pkg.sv scripts/scan_capture.sv $(BAD_GATESIM)/netlist.v $(GATESIM)/cells.v tb/sram_fault_model.sv \
	    $(GATESIM)/sram_core.v $(UDP)
	! vvp -n $(BAD_GATESIM)/scan_capture.vvp +flops=$(BAD_GATESIM)/scan_flops.txt | tee $(OWN)/bad/scan_capture.log
	grep -q 'scan_capture: FAIL' $(OWN)/bad/scan_capture.log
	iverilog -g2012 -DMACRO_READ_NS=$(MACRO_READ_NS_zero) -s mbist_netlist -o $(BAD_GATESIM)/mbist_netlist.vvp \
	    $(GATESIM)/fault_pkg.sv scripts/mbist_netlist.sv $(BAD_GATESIM)/netlist.v $(GATESIM)/cells.v tb/sram_fault_model.sv \
	    $(GATESIM)/sram_core.v $(UDP)
	! vvp -n $(BAD_GATESIM)/mbist_netlist.vvp +fault_bank=3 +expect_bank=4 | tee $(OWN)/bad/mbist_netlist.log
	grep -q 'mbist_netlist: FAIL' $(OWN)/bad/mbist_netlist.log
	iverilog -g2012 -gspecify -DMACRO_READ_NS=$(MACRO_READ_NS_slow_1p08V_125C) -I $(BAD_GATESIM)/probes \
	    -s scan_capture -o $(BAD_GATESIM)/scan_capture_timed.vvp $(GATESIM)/fault_pkg.sv scripts/scan_capture.sv \
	    $(BAD_GATESIM)/netlist.v $(GATESIM)/cells_timed.v tb/sram_fault_model.sv $(GATESIM)/sram_core.v $(UDP) \
	    2>&1 | grep -v 'Timing checks are not supported' || true
	vvp -n $(BAD_GATESIM)/scan_capture_timed.vvp +flops=$(BAD_GATESIM)/scan_flops.txt +sdf=tests/cases/sdf_escaped_names.sdf \
	    +annotate_only > $(OWN)/bad/scan_capture_sdf.log 2>&1
	grep -a -c $(SDF_ERRORS) $(OWN)/bad/scan_capture_sdf.log
