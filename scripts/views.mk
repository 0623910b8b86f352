# HAND-OFF VIEWS
# The GDS, the routed netlist and its parasitics, the abstract, timing models and the chip's constraints of both
# modes at each corner, the don't-use list and the cell usage, all from one routed stage. VIEWS_STAGE_DIR and
# VIEWS_STAGE name another stage's .odb, .def, .v, .spef and .gds, and VIEWS_DIR the folder for its views.
VIEWS_STAGE_DIR ?= build/flow
VIEWS_STAGE ?= 8_patch
VIEWS_DIR ?= build/views
VIEWS_SOURCE := $(VIEWS_STAGE_DIR)/$(VIEWS_STAGE)
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typ fast
VIEWS_TIMED_CORNERS := slow fast
VIEWS_CELL_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
VIEWS_MACRO_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

VIEWS_GDS := $(VIEWS_DIR)/$(DESIGN).gds
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_SPEF := $(VIEWS_DIR)/$(DESIGN).spef
VIEWS_SPEF_slow := $(VIEWS_DIR)/$(DESIGN)_slow.spef
VIEWS_SPEF_typ := $(VIEWS_SPEF)
VIEWS_SPEF_fast := $(VIEWS_DIR)/$(DESIGN)_fast.spef
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_LIBERTY := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEWS_CONSTRAINTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEWS_DONT_USE := $(VIEWS_DIR)/$(DESIGN)_dont_use.txt
VIEWS_CELLS := $(VIEWS_DIR)/$(DESIGN)_cells.rpt
VIEWS_ALL := $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SPEF_slow) $(VIEWS_SPEF_fast) $(VIEWS_LEF) \
  $(VIEWS_LIBERTY) $(VIEWS_CONSTRAINTS) $(VIEWS_DONT_USE) $(VIEWS_CELLS)

.PHONY: views views-check views-check-test

views: $(VIEWS_ALL)

define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1)"
	@start=$$(date +%s); $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
	  echo "views: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/logs/times.log
endef

# STAGE KEY
# The key names the stage and the size and date of its files, and is rewritten only when they change. Every
# view depends on it, so a VIEWS_DIR that held another stage's views is rebuilt whole.
VIEWS_STAGE_KEY := $(VIEWS_DIR)/work/stage

$(VIEWS_STAGE_KEY): FORCE | $(addprefix $(VIEWS_SOURCE).,odb def v spef gds)
	@mkdir -p $(@D)
	@stat -L -c '%n %s %Y' $| > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each timing session reads the routed design at one corner, with that corner's libraries and parasitics.
views_corner_env = VIEWS_CORNER=$(1) VIEWS_DATABASE=$(VIEWS_SOURCE).odb VIEWS_SPEF=$(VIEWS_SPEF_$(1)) \
  VIEWS_CELL_LIBS=$(VIEWS_CELL_LIBS) VIEWS_MACRO_LIBS=$(VIEWS_MACRO_LIBS)
VIEWS_CORNER_SCRIPT := scripts/views_corner.tcl

# LAYOUT, NETLIST AND LISTS
$(VIEWS_GDS): $(VIEWS_SOURCE).gds $(VIEWS_STAGE_KEY)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_NETLIST): $(VIEWS_SOURCE).v $(VIEWS_STAGE_KEY)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DONT_USE): $(CELL_LIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_CELLS): $(VIEWS_NETLIST) $(CELL_LIST) scripts/cell_usage.tcl
	tclsh scripts/cell_usage.tcl -dont_use $(CELL_LIST) -report $@ $(VIEWS_NETLIST) > /dev/null \
	  || { tail -3 $@; exit 1; }
	tail -1 $@

# ABSTRACT
$(VIEWS_LEF): $(VIEWS_SOURCE).odb $(VIEWS_STAGE_KEY) scripts/views_lef.tcl
	$(call views_session,lef,VIEWS_DATABASE=$< VIEWS_LEF=$@ $(PNR) scripts/views_lef.tcl)

# PARASITICS
# Sign-off times the slow corner with 12% more wire capacitance than the nominal extraction and the fast corner
# with 12% less, the spread of the kit's max and min extraction rules. Each copy of the parasitics carries its
# factor in the capacitance unit.
VIEWS_CAPACITANCE_slow := 1.12
VIEWS_CAPACITANCE_fast := 0.88

$(VIEWS_SPEF): $(VIEWS_SOURCE).spef $(VIEWS_STAGE_KEY)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_SPEF_slow) $(VIEWS_SPEF_fast): $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_SPEF)
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAPACITANCE_$*) PF/' $< > $@.partial
	head -40 $@.partial | grep -q '^\*C_UNIT $(VIEWS_CAPACITANCE_$*) PF$$' \
	  || { echo "views: $< has no capacitance unit of 1 PF to scale"; rm $@.partial; exit 1; }
	mv $@.partial $@

# TIMING MODELS
# A driving cell on the clock port is counted into every arc of a model, so each mode's model is written from
# its constraints without drivers and loads, which the chip supplies.
$(VIEWS_DIR)/work/model_%.sdc: constraints/%.sdc scripts/views_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/views_sdc.tcl $< $@

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval \
  $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib: $(VIEWS_SPEF_$(corner)) $(VIEWS_DIR)/work/model_$(mode).sdc)))

$(VIEWS_LIBERTY): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_SOURCE).odb $(VIEWS_STAGE_KEY) scripts/views.tcl $(VIEWS_CORNER_SCRIPT)
	$(call views_session,$*,$(call views_corner_env,$(lastword $(subst _, ,$*))) VIEWS_MODE=$(firstword $(subst _, ,$*)) \
	  VIEWS_SDC=$(VIEWS_DIR)/work/model_$(firstword $(subst _, ,$*)).sdc VIEWS_LIBERTY=$@ $(PNR) scripts/views.tcl)

# CHIP CONSTRAINTS
# The port budgets of each mode are measured at every corner, in a session of its own, with the mode's full
# constraints, and written as numbers into a plain SDC file of that mode and corner for the chip.
VIEWS_BUDGETS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/budgets_$(mode)_$(corner).txt))

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval \
  $(VIEWS_DIR)/work/budgets_$(mode)_$(corner).txt: $(VIEWS_SPEF_$(corner)) constraints/$(mode).sdc)))

$(VIEWS_BUDGETS): $(VIEWS_DIR)/work/budgets_%.txt: $(VIEWS_SOURCE).odb $(VIEWS_STAGE_KEY) scripts/views_budgets.tcl \
    $(VIEWS_CORNER_SCRIPT)
	@mkdir -p $(@D)
	$(call views_session,budgets_$*,$(call views_corner_env,$(lastword $(subst _, ,$*))) \
	  VIEWS_SDC=constraints/$(firstword $(subst _, ,$*)).sdc VIEWS_BUDGETS=$@ $(PNR) scripts/views_budgets.tcl)

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval \
  $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc: constraints/$(mode).sdc)))

# The stem is MODE_CORNER.
$(VIEWS_CONSTRAINTS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/work/budgets_%.txt scripts/chip_sdc.tcl
	tclsh scripts/chip_sdc.tcl -constraints constraints/$(firstword $(subst _, ,$*)).sdc \
	  -corner $(lastword $(subst _, ,$*)) -budgets $< -out $@

# PORT SLACKS
# Each mode is timed at the slow and fast corners twice, with its own constraints and the helper and with the
# chip's constraints alone, each in a session of its own.
VIEWS_SLACKS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMED_CORNERS),$(foreach role,mode chip,\
  $(VIEWS_DIR)/check/$(mode)_$(corner)_$(role).slacks)))

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMED_CORNERS),$(eval \
  $(VIEWS_DIR)/check/$(mode)_$(corner)_mode.slacks: $(VIEWS_SPEF_$(corner)) constraints/$(mode).sdc)$(eval \
  $(VIEWS_DIR)/check/$(mode)_$(corner)_chip.slacks: $(VIEWS_SPEF_$(corner)) $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc)))

# The stem is MODE_CORNER_ROLE, and the role names the constraints: the mode's own, or the chip's of that corner.
views_slacks_sdc = $(strip $(if $(filter %_mode,$(1)),constraints/$(firstword $(subst _, ,$(1))).sdc,\
  $(VIEWS_DIR)/$(DESIGN)_$(patsubst %_chip,%,$(1)).sdc))

$(VIEWS_SLACKS): $(VIEWS_DIR)/check/%.slacks: $(VIEWS_SOURCE).odb $(VIEWS_STAGE_KEY) scripts/views_slacks.tcl \
    $(VIEWS_CORNER_SCRIPT)
	@mkdir -p $(@D)
	$(call views_session,slacks_$*,$(call views_corner_env,$(word 2,$(subst _, ,$*))) VIEWS_SDC_ROLE=$(lastword $(subst _, ,$*)) \
	  VIEWS_SDC=$(call views_slacks_sdc,$*) VIEWS_SLACKS=$@ $(PNR) scripts/views_slacks.tcl)

# CHECK
# Each view is read back against the routed netlist, the die of the DEF and the list, and the chip's constraints
# against the mode's own by their port slacks.
VIEWS_CHECK = tclsh scripts/views_check.tcl
VIEWS_CHECK_ARGS := -top $(DESIGN) -database $(VIEWS_SOURCE).odb -def $(VIEWS_SOURCE).def -netlist $(VIEWS_NETLIST) -lef $(VIEWS_LEF) \
  -free_layer TopMetal2 -gds $(VIEWS_GDS) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),-liberty $(mode) $(corner) $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib)) \
  -parasitics nominal $(VIEWS_SPEF) 1 \
  $(foreach corner,$(VIEWS_TIMED_CORNERS),-parasitics $(corner) $(VIEWS_SPEF_$(corner)) $(VIEWS_CAPACITANCE_$(corner))) \
  -dont_use $(VIEWS_DONT_USE) $(CELL_LIST) -cells $(VIEWS_CELLS) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    -sdc $(mode) $(corner) constraints/$(mode).sdc $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc)) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIMED_CORNERS),$(foreach role,mode chip,\
    -slacks $(mode) $(corner) $(role) $(VIEWS_DIR)/check/$(mode)_$(corner)_$(role).slacks)))

views-check: $(VIEWS_ALL) $(VIEWS_SLACKS) $(VIEWS_SOURCE).def
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); $(VIEWS_CHECK) $(VIEWS_CHECK_ARGS) > $(VIEWS_DIR)/logs/views_check.log 2>&1 \
	  || { grep '^FAIL' $(VIEWS_DIR)/logs/views_check.log || tail -5 $(VIEWS_DIR)/logs/views_check.log; exit 1; }; \
	  echo "views: check took $$(( $$(date +%s) - start )) s" >> $(VIEWS_DIR)/logs/times.log
	@grep -E '^(PASS|FIGURE|NOTE)' $(VIEWS_DIR)/logs/views_check.log

# BROKEN VIEWS
# Each case hands the check one broken view in place of the good one, and the check must refuse it with
# exactly one FAIL line, of the pattern named. The cases share the good views and the good sessions' slacks.
VIEWS_TEST_DIR := $(VIEWS_DIR)/test
VIEWS_TEST_PIN := s_axil_bready
VIEWS_TEST_SCAN_PIN := scan_in[3]
VIEWS_TEST_SDC := $(VIEWS_TEST_DIR)/$(DESIGN)_func_slow.sdc
VIEWS_TEST_TCL_SDC := $(VIEWS_TEST_DIR)/$(DESIGN)_func_typ.sdc

# views_swap VIEW, BROKEN: the check's arguments with the one view replaced
views_swap = $(patsubst $(1),$(2),$(VIEWS_CHECK_ARGS))

VIEWS_CASES := lef func_model shift_model chip_sdc chip_sdc_tcl stale_slacks parasitics gds dont_use cells netlist

VIEWS_ARGS_lef = $(call views_swap,$(VIEWS_LEF),$(VIEWS_TEST_DIR)/$(DESIGN).lef)
VIEWS_FAIL_lef = ^FAIL pins: LEF lacks $(VIEWS_TEST_PIN)$$

VIEWS_ARGS_func_model = $(call views_swap,$(VIEWS_DIR)/$(DESIGN)_func_fast.lib,$(VIEWS_TEST_DIR)/$(DESIGN)_func_fast.lib)
VIEWS_FAIL_func_model = ^FAIL pins: func fast model lacks $(VIEWS_TEST_PIN)$$

VIEWS_ARGS_shift_model = $(call views_swap,$(VIEWS_DIR)/$(DESIGN)_shift_slow.lib,$(VIEWS_TEST_DIR)/$(DESIGN)_shift_slow.lib)
VIEWS_FAIL_shift_model = ^FAIL pins: shift slow model lacks scan_in\[3\]$$

# The broken slow constraints have their first setup budget 5 ps off, and are timed in a session of their own.
VIEWS_ARGS_chip_sdc = $(patsubst $(VIEWS_DIR)/check/func_slow_chip.slacks,$(VIEWS_TEST_DIR)/func_slow_chip.slacks,\
  $(call views_swap,$(VIEWS_DIR)/$(DESIGN)_func_slow.sdc,$(VIEWS_TEST_SDC)))
VIEWS_FAIL_chip_sdc = ^FAIL sdc: func slow setup slack of [0-9]+ ports differs

# The typical constraints read their first setup budget from a Tcl variable. They are not timed, so only the
# text check can refuse them.
VIEWS_ARGS_chip_sdc_tcl = $(call views_swap,$(VIEWS_DIR)/$(DESIGN)_func_typ.sdc,$(VIEWS_TEST_TCL_SDC))
VIEWS_FAIL_chip_sdc_tcl = ^FAIL sdc: $(VIEWS_TEST_TCL_SDC) is not plain SDC: 2 commands, first at line [0-9]+: .set. is no SDC command$$

# Slacks timed on other constraints than the ones handed over.
VIEWS_ARGS_stale_slacks = $(call views_swap,$(VIEWS_DIR)/check/func_slow_chip.slacks,$(VIEWS_TEST_DIR)/func_slow_chip.slacks)
VIEWS_FAIL_stale_slacks = ^FAIL sdc: func slow slacks .* not the present $(VIEWS_DIR)/$(DESIGN)_func_slow.sdc$$

VIEWS_ARGS_parasitics = $(call views_swap,$(VIEWS_SPEF_fast),$(VIEWS_TEST_DIR)/$(DESIGN)_fast.spef)
VIEWS_FAIL_parasitics = ^FAIL parasitics: fast copy .* capacitance unit .1 PF. in place of .0.88 PF.$$

VIEWS_ARGS_gds = $(call views_swap,$(VIEWS_GDS),$(VIEWS_TEST_DIR)/$(DESIGN).gds)
VIEWS_FAIL_gds = ^FAIL gds: top cells of .* expected $(DESIGN) alone$$

VIEWS_ARGS_dont_use = $(call views_swap,$(VIEWS_DONT_USE),$(VIEWS_TEST_DIR)/$(DESIGN)_dont_use.txt)
VIEWS_FAIL_dont_use = ^FAIL dont_use: .* lacks

VIEWS_ARGS_cells = $(call views_swap,$(VIEWS_CELLS),$(VIEWS_TEST_DIR)/$(DESIGN)_cells.rpt)
VIEWS_FAIL_cells = ^FAIL cells: .*total .* against the netlist

VIEWS_ARGS_netlist = $(call views_swap,$(VIEWS_NETLIST),$(VIEWS_TEST_DIR)/$(DESIGN).v)
VIEWS_FAIL_netlist = ^FAIL netlist: .* ends inside module $(DESIGN)$$

VIEWS_CASE_TARGETS := $(addprefix views-check-case-,$(VIEWS_CASES))
.PHONY: views-test-views $(VIEWS_CASE_TARGETS)

views-check-test: $(VIEWS_CASE_TARGETS)
	@echo "views-check-test: each of the $(words $(VIEWS_CASES)) broken views was refused for its own reason"

$(VIEWS_CASE_TARGETS): views-check-case-%: views-test-views
	@if $(VIEWS_CHECK) $(VIEWS_ARGS_$*) > $(VIEWS_DIR)/logs/views_check_test_$*.log 2>&1; then \
	  echo "views-check-test: the check passed the $* case"; exit 1; fi
	@grep -qE '$(VIEWS_FAIL_$*)' $(VIEWS_DIR)/logs/views_check_test_$*.log \
	  && test $$(grep -c '^FAIL' $(VIEWS_DIR)/logs/views_check_test_$*.log) -eq 1 \
	  || { echo "views-check-test: the $* case failed for another reason"; \
	       grep '^FAIL' $(VIEWS_DIR)/logs/views_check_test_$*.log || tail -20 $(VIEWS_DIR)/logs/views_check_test_$*.log; exit 1; }
	@echo "views-check-test: $* refused: $$(grep '^FAIL' $(VIEWS_DIR)/logs/views_check_test_$*.log)"

views-test-views: $(VIEWS_ALL) $(VIEWS_SLACKS) $(VIEWS_SOURCE).def scripts/views_break.tcl scripts/views_drop_pin.tcl
	@mkdir -p $(VIEWS_TEST_DIR) $(VIEWS_DIR)/logs
	@start=$$(date +%s); { \
	  tclsh scripts/views_break.tcl lef $(VIEWS_LEF) $(VIEWS_TEST_DIR)/$(DESIGN).lef $(VIEWS_TEST_PIN) && \
	  tclsh scripts/views_drop_pin.tcl $(VIEWS_TEST_PIN) $(VIEWS_DIR)/$(DESIGN)_func_fast.lib $(VIEWS_TEST_DIR)/$(DESIGN)_func_fast.lib && \
	  tclsh scripts/views_drop_pin.tcl '$(VIEWS_TEST_SCAN_PIN)' $(VIEWS_DIR)/$(DESIGN)_shift_slow.lib \
	    $(VIEWS_TEST_DIR)/$(DESIGN)_shift_slow.lib && \
	  tclsh scripts/views_break.tcl sdc $(VIEWS_DIR)/$(DESIGN)_func_slow.sdc $(VIEWS_TEST_SDC) && \
	  tclsh scripts/views_break.tcl tcl $(VIEWS_DIR)/$(DESIGN)_func_typ.sdc $(VIEWS_TEST_TCL_SDC) && \
	  tclsh scripts/views_break.tcl spef $(VIEWS_SPEF_fast) $(VIEWS_TEST_DIR)/$(DESIGN)_fast.spef && \
	  tclsh scripts/views_break.tcl gds $(VIEWS_GDS) $(VIEWS_TEST_DIR)/$(DESIGN).gds $(DESIGN) && \
	  tclsh scripts/views_break.tcl list $(VIEWS_DONT_USE) $(VIEWS_TEST_DIR)/$(DESIGN)_dont_use.txt && \
	  tclsh scripts/views_break.tcl cells $(VIEWS_CELLS) $(VIEWS_TEST_DIR)/$(DESIGN)_cells.rpt && \
	  tclsh scripts/views_break.tcl netlist $(VIEWS_NETLIST) $(VIEWS_TEST_DIR)/$(DESIGN).v; \
	} > $(VIEWS_DIR)/logs/views_break.log 2>&1 || { cat $(VIEWS_DIR)/logs/views_break.log; exit 1; }; \
	  echo "views: broken views took $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/logs/times.log
	$(call views_session,test_slacks_func_slow,$(call views_corner_env,slow) VIEWS_SDC_ROLE=chip VIEWS_SDC=$(VIEWS_TEST_SDC) \
	  VIEWS_SLACKS=$(VIEWS_TEST_DIR)/func_slow_chip.slacks $(PNR) scripts/views_slacks.tcl)
