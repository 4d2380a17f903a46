ifeq ($(BUILD),)
$(error views.mk needs BUILD, so it is included after BUILD is set)
endif

VIEWS ?= build/views
# IR-repaired database and parasitics
VIEWS_DB ?= $(IR_ECO_BUILD)/7_final.odb
VIEWS_GDS ?= $(IR_ECO_BUILD)/7_final.gds
VIEWS_SPEF ?= $(IR_ECO_SIGNOFF)/parasitics
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift mbist
VIEWS_OPENROAD := openroad -no_init -threads 2 -exit
LAYOUT_RUN ?= antenna_build

# The inputs are named by absolute path, so that make compares their dates without rebuilding the
# layout behind them. A missing input stops the build with "No rule to make target".
VIEWS_INPUT_DB := $(abspath $(VIEWS_DB))
VIEWS_INPUT_GDS := $(abspath $(VIEWS_GDS))
VIEWS_INPUT_SPEF := $(abspath $(VIEWS_SPEF))

# hand-off view files
VIEW_FILES := $(VIEWS)/taikodrum.gds $(VIEWS)/taikodrum.lef $(VIEWS)/taikodrum.v $(VIEWS)/taikodrum_power.v \
    $(VIEW_CORNERS:%=$(VIEWS)/taikodrum_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/taikodrum_%.spef) \
    $(VIEW_MODES:%=$(VIEWS)/taikodrum_%.sdc)

.PHONY: views views-bad pin-list

views: $(VIEWS)/check.log

$(VIEWS)/logs:
	mkdir -p $@

$(VIEWS)/taikodrum.gds: $(VIEWS_INPUT_GDS) | $(VIEWS)/logs
	cp $< $@

$(VIEWS)/taikodrum.lef $(VIEWS)/taikodrum_power.v &: $(VIEWS_INPUT_DB) flow/views_abstract.tcl | $(VIEWS)/logs
	DB=$< VIEWS=$(VIEWS) $(VIEWS_OPENROAD) flow/views_abstract.tcl | tee $(VIEWS)/logs/abstract.log

$(VIEWS)/taikodrum.v: $(VIEWS_INPUT_DB) scripts/final_netlist.tcl | $(VIEWS)/logs
	DB=$< NETLIST=$@ $(VIEWS_OPENROAD) scripts/final_netlist.tcl | tee $(VIEWS)/logs/netlist.log

# one corner a session, or every model takes the slow corner's clock to output
$(VIEW_CORNERS:%=$(VIEWS)/taikodrum_%.lib): $(VIEWS)/taikodrum_%.lib: $(VIEWS_INPUT_DB) $(VIEWS_INPUT_SPEF)/%.spef flow/views_liberty.tcl scripts/timing_session.tcl \
    $(wildcard constraints/*.sdc) | $(VIEWS)/logs
	CORNER=$* MODE=func DB=$< SPEF=$(word 2,$^) VIEWS=$(VIEWS) \
	    $(VIEWS_OPENROAD) flow/views_liberty.tcl | tee $(VIEWS)/logs/liberty_$*.log

$(VIEW_CORNERS:%=$(VIEWS)/taikodrum_%.spef): $(VIEWS)/taikodrum_%.spef: $(VIEWS_INPUT_SPEF)/%.spef | $(VIEWS)/logs
	cp $< $@

$(VIEW_MODES:%=$(VIEWS)/taikodrum_%.sdc): $(VIEWS)/taikodrum_%.sdc: $(VIEWS_INPUT_DB) constraints/%.sdc $(wildcard constraints/*.sdc) flow/views_sdc.tcl \
    flow/load.tcl flow/checks.tcl | $(VIEWS)/logs
	MODE=$* DB=$< VIEWS=$(VIEWS) $(VIEWS_OPENROAD) flow/views_sdc.tcl | tee $(VIEWS)/logs/sdc_$*.log

$(VIEWS)/check.log: $(VIEW_FILES) flow/views_check.tcl
	DB=$(VIEWS_INPUT_DB) VIEWS=$(VIEWS) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" \
	    $(VIEWS_OPENROAD) flow/views_check.tcl | tee $(VIEWS)/logs/check.log
	cp $(VIEWS)/logs/check.log $@

# pin list document
pin-list:
	DB=$(VIEWS_DB) RUN=$(LAYOUT_RUN) PIN_LIST=doc/pin_list.rst $(VIEWS_OPENROAD) scripts/pin_list.tcl

# The view check on the slow model written over the fast one with a pin renamed, and the pin list on
# a database without the tdo pad. Both must fail.
VIEWS_BAD := $(VIEWS)/bad

views-bad: $(VIEWS)/check.log
	mkdir -p $(VIEWS_BAD)
	for view in $(VIEW_FILES); do ln -sf $(abspath $$view) $(VIEWS_BAD)/; done
	rm $(VIEWS_BAD)/taikodrum_fast_1p32V_m40C.lib
	sed 's/pin("frame_sync")/pin("frame_sync_out")/' $(VIEWS)/taikodrum_slow_1p08V_125C.lib > $(VIEWS_BAD)/taikodrum_fast_1p32V_m40C.lib
	! DB=$(VIEWS_INPUT_DB) VIEWS=$(VIEWS_BAD) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" \
	    $(VIEWS_OPENROAD) flow/views_check.tcl | tee $(VIEWS_BAD)/check.log
	printf '%s\n' 'read_db $(VIEWS_INPUT_DB)' 'set block [ord::get_db_block]' \
	    'odb::dbInst_destroy [$$block findInst u_pad_s_tdo]' 'odb::dbInst_destroy [$$block findInst IO_BOND_u_pad_s_tdo]' \
	    'write_db $(VIEWS_BAD)/no_tdo_pad.odb' > $(VIEWS_BAD)/no_tdo_pad.tcl
	$(VIEWS_OPENROAD) $(VIEWS_BAD)/no_tdo_pad.tcl
	! DB=$(VIEWS_BAD)/no_tdo_pad.odb RUN=none PIN_LIST=$(VIEWS_BAD)/pin_list.rst \
	    $(VIEWS_OPENROAD) scripts/pin_list.tcl | tee $(VIEWS_BAD)/pin_list.log
	rm $(VIEWS_BAD)/no_tdo_pad.odb
