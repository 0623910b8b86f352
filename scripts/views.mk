# HAND-OFF VIEWS
# The abstract, a timing model for each corner, the routed netlist and the constraints of both modes, all
# from the ECO stage. VIEWS_STAGE_DIR can name another folder that holds 7_eco.odb, .def, .v and .spef.
VIEWS_STAGE_DIR ?= build/flow
VIEWS_DIR := build/views
VIEWS_CORNERS := slow typ fast
VIEWS_CELL_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
VIEWS_MACRO_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_CONSTRAINTS := $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc
VIEWS_MODEL_SDC := $(VIEWS_DIR)/work/model.sdc

.PHONY: views views-check views-check-test

views: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_NETLIST) $(VIEWS_CONSTRAINTS)

define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1)"
	@start=$$(date +%s); $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
	  echo "views: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/logs/times.log
endef

# ABSTRACT
$(VIEWS_LEF): $(VIEWS_STAGE_DIR)/7_eco.odb scripts/views_lef.tcl
	$(call views_session,lef,VIEWS_DATABASE=$< VIEWS_LEF=$@ $(PNR) scripts/views_lef.tcl)

# TIMING MODELS
# Sign-off times the slow corner with 12% more wire capacitance than the nominal extraction and the fast corner
# with 12% less, the spread of the kit's max and min extraction rules. Each copy of the parasitics carries its
# factor in the capacitance unit.
VIEWS_CAPACITANCE_slow := 1.12
VIEWS_CAPACITANCE_fast := 0.88

$(VIEWS_DIR)/work/slow.spef $(VIEWS_DIR)/work/fast.spef: $(VIEWS_DIR)/work/%.spef: $(VIEWS_STAGE_DIR)/7_eco.spef
	@mkdir -p $(@D)
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAPACITANCE_$*) PF/' $< > $@.partial
	head -40 $@.partial | grep -q '^\*C_UNIT $(VIEWS_CAPACITANCE_$*) PF$$' \
	  || { echo "views: $< has no capacitance unit of 1 PF to scale"; rm $@.partial; exit 1; }
	mv $@.partial $@

$(VIEWS_MODEL_SDC): constraints/func.sdc scripts/views_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/views_sdc.tcl $< $@

$(VIEWS_DIR)/$(DESIGN)_slow.lib: $(VIEWS_DIR)/work/slow.spef
$(VIEWS_DIR)/$(DESIGN)_typ.lib: $(VIEWS_STAGE_DIR)/7_eco.spef
$(VIEWS_DIR)/$(DESIGN)_fast.lib: $(VIEWS_DIR)/work/fast.spef

$(VIEWS_LIBERTY): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_STAGE_DIR)/7_eco.odb $(VIEWS_MODEL_SDC) scripts/views.tcl
	$(call views_session,$*,VIEWS_CORNER=$* VIEWS_DATABASE=$< VIEWS_SPEF=$(filter %.spef,$^) VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	  VIEWS_CELL_LIBS=$(VIEWS_CELL_LIBS) VIEWS_MACRO_LIBS=$(VIEWS_MACRO_LIBS) VIEWS_LIBERTY=$@ $(PNR) scripts/views.tcl)

# NETLIST AND CONSTRAINTS
$(VIEWS_NETLIST): $(VIEWS_STAGE_DIR)/7_eco.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# CHECK
# Each view is read back against the routed netlist and the die of the DEF.
VIEWS_CHECK = tclsh scripts/views_check.tcl -top $(DESIGN) -def $(VIEWS_STAGE_DIR)/7_eco.def -netlist $(VIEWS_NETLIST) \
  -free_layer TopMetal2

views-check: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_NETLIST) $(VIEWS_STAGE_DIR)/7_eco.def
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_CHECK) -lef $(VIEWS_LEF) $(foreach corner,$(VIEWS_CORNERS),-liberty $(corner) $(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	  > $(VIEWS_DIR)/logs/views_check.log 2>&1 \
	  || { grep '^FAIL' $(VIEWS_DIR)/logs/views_check.log || tail -5 $(VIEWS_DIR)/logs/views_check.log; exit 1; }
	@grep -E '^(PASS|FIGURE)' $(VIEWS_DIR)/logs/views_check.log

# The check must refuse a fast model that lacks one pin of the netlist, for that reason alone.
VIEWS_TEST_PIN := s_axil_bready

views-check-test: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_NETLIST) $(VIEWS_STAGE_DIR)/7_eco.def
	@mkdir -p $(VIEWS_DIR)/test $(VIEWS_DIR)/logs
	tclsh scripts/views_drop_pin.tcl $(VIEWS_TEST_PIN) $(VIEWS_DIR)/$(DESIGN)_fast.lib $(VIEWS_DIR)/test/$(DESIGN)_fast.lib
	@if $(VIEWS_CHECK) -lef $(VIEWS_LEF) -liberty slow $(VIEWS_DIR)/$(DESIGN)_slow.lib -liberty typ $(VIEWS_DIR)/$(DESIGN)_typ.lib \
	    -liberty fast $(VIEWS_DIR)/test/$(DESIGN)_fast.lib > $(VIEWS_DIR)/logs/views_check_test.log 2>&1; then \
	  echo "views-check-test: the check passed a model without $(VIEWS_TEST_PIN)"; exit 1; fi
	@grep -q '^FAIL pins: fast model lacks $(VIEWS_TEST_PIN)$$' $(VIEWS_DIR)/logs/views_check_test.log \
	  && test $$(grep -c '^FAIL' $(VIEWS_DIR)/logs/views_check_test.log) -eq 1 \
	  || { echo "views-check-test: the check failed for another reason"; tail -20 $(VIEWS_DIR)/logs/views_check_test.log; exit 1; }
	@echo "views-check-test: the model without $(VIEWS_TEST_PIN) was refused"
