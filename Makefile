DESIGN := maracas_wfr

all: place

# TOOLS
include tools/tools.mk
include scripts/cells.mk
OPENROAD ?= openroad -exit -no_splash

# KIT
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# INPUTS
NETLIST ?= build/synth/$(DESIGN).v
SDC ?= constraints/func.sdc
DONT_USE ?= build/celllist/dont_use.txt

# LAYOUT
# Runs repeat exactly only at a fixed thread count.
THREADS := 4
RESULTS_DIR ?= build/flow
REPORTS_DIR ?= $(RESULTS_DIR)/reports
LOGS_DIR := $(RESULTS_DIR)/logs
export DESIGN NETLIST SDC DONT_USE THREADS PLATFORM_DIR SRAM_DIR RESULTS_DIR REPORTS_DIR

.PHONY: all floorplan pdn place check-floorplan check-floorplan-test picture clean-flow FORCE
FORCE:

.DELETE_ON_ERROR:

floorplan: $(RESULTS_DIR)/1_floorplan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
place: $(RESULTS_DIR)/3_place.odb

# STAGE KEYS
# A key file is rewritten only when the content of its stage's scripts and inputs changes, so a
# checkout laid anew, with fresh dates, rebuilds nothing that the saved databases already cover.
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; \
	   echo "$(PNR) $(NETLIST) $(SDC) $(DONT_USE) $(PLATFORM_DIR) $(SRAM_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/setup.tcl

$(RESULTS_DIR)/keys/floorplan: FORCE | $(NETLIST) $(DONT_USE)
	$(call stage_key,$(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl $(NETLIST) $(DONT_USE))

$(RESULTS_DIR)/keys/pdn: FORCE
	$(call stage_key,$(FLOW_COMMON) flow/pdn.tcl)

$(RESULTS_DIR)/keys/place: FORCE | $(SDC)
	$(call stage_key,$(FLOW_COMMON) flow/place.tcl flow/scan.tcl $(SDC))

# STAGES
define run_stage
	@mkdir -p $(LOGS_DIR)
	@echo "layout: $(1)"
	@$(PNR) $(2) > $(LOGS_DIR)/$(1).log 2>&1 || { tail -40 $(LOGS_DIR)/$(1).log; exit 1; }
endef

$(RESULTS_DIR)/1_floorplan.odb: $(RESULTS_DIR)/keys/floorplan
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(RESULTS_DIR)/2_pdn.odb: $(RESULTS_DIR)/1_floorplan.odb $(RESULTS_DIR)/keys/pdn
	$(call run_stage,2_pdn,flow/pdn.tcl)

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_pdn.odb $(RESULTS_DIR)/keys/place
	$(call run_stage,3_place,flow/place.tcl)

# CHECKS
check-floorplan: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOGS_DIR)
	$(PNR) scripts/check_floorplan.tcl > $(LOGS_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|ERROR|Error)' $(LOGS_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FIGURE)' $(LOGS_DIR)/check_floorplan.log

# The check must refuse a layout held to a wrong setting: here the record stream is expected on the east edge.
check-floorplan-test: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOGS_DIR)
	@if CHECK_RECORD_EDGE=right $(PNR) scripts/check_floorplan.tcl > $(LOGS_DIR)/check_floorplan_test.log 2>&1; then \
	  echo "check-floorplan-test: the check passed a wrong setting"; exit 1; fi
	@grep -q '^FAIL pins: s_axis_rec_' $(LOGS_DIR)/check_floorplan_test.log \
	  || { echo "check-floorplan-test: the check failed for another reason"; tail -20 $(LOGS_DIR)/check_floorplan_test.log; exit 1; }
	@echo "check-floorplan-test: the wrong setting was refused"

# PICTURE
picture: doc/layout.png

doc/layout.png: $(RESULTS_DIR)/3_place.def scripts/layout_picture.tcl
	@mkdir -p $(LOGS_DIR)
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl > $(LOGS_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/layout_picture.log; exit 1; }

$(RESULTS_DIR)/3_place.def: $(RESULTS_DIR)/3_place.odb

clean-flow:
	rm -rf $(RESULTS_DIR)/keys $(LOGS_DIR) $(REPORTS_DIR) $(RESULTS_DIR)/*.odb $(RESULTS_DIR)/*.def
