DESIGN := maracas_wfr

all: patch

# TOOLS
include tools/tools.mk
include scripts/cells.mk
include tools/check.mk
include tools/gatesim.mk
include tools/bench_checks.mk
include tools/release_compare.mk
include tools/rates_probe.mk
include scripts/views.mk
OPENROAD ?= openroad -exit -no_splash

# KIT
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The scripts read the kit from the environment; the defaults above reach them too.
export PDK_ROOT FLOW_HOME

# INPUTS
NETLIST ?= build/synth/$(DESIGN).v
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
DONT_USE ?= build/celllist/dont_use.txt

# LAYOUT
# Runs repeat exactly only at a fixed thread count.
THREADS := 4
RESULTS_DIR ?= build/flow
REPORTS_DIR ?= $(RESULTS_DIR)/reports
LOGS_DIR := $(RESULTS_DIR)/logs
export DESIGN NETLIST SDC SHIFT_SDC DONT_USE THREADS PLATFORM_DIR SRAM_DIR RESULTS_DIR REPORTS_DIR

.PHONY: all floorplan pdn place check-floorplan check-floorplan-test check-slack check-final check-eco test-check-slack signoff-early ci-flow ci-bench ci picture clean-flow FORCE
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
	$(call stage_key,$(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/scan.tcl $(NETLIST) $(DONT_USE))

$(RESULTS_DIR)/keys/pdn: FORCE
	$(call stage_key,$(FLOW_COMMON) flow/pdn.tcl)

$(RESULTS_DIR)/keys/place: FORCE | $(SDC)
	$(call stage_key,$(FLOW_COMMON) flow/place.tcl flow/regions.tcl flow/scan.tcl $(SDC))

# STAGES
define run_stage
	@mkdir -p $(LOGS_DIR)
	@echo "layout: $(1)"
	@start=$$(date +%s); $(PNR) $(2) > $(LOGS_DIR)/$(1).log 2>&1 || { tail -40 $(LOGS_DIR)/$(1).log; exit 1; }; \
	  echo "layout: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS_DIR)/times.log
endef

$(RESULTS_DIR)/1_floorplan.odb: $(RESULTS_DIR)/keys/floorplan
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(RESULTS_DIR)/2_pdn.odb: $(RESULTS_DIR)/1_floorplan.odb $(RESULTS_DIR)/keys/pdn
	$(call run_stage,2_pdn,flow/pdn.tcl)

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_pdn.odb $(RESULTS_DIR)/keys/place
	$(call run_stage,3_place,flow/place.tcl)

# CLOCK TREE, ROUTING AND FINISH
# Detailed routing runs on 8 threads, every other step on THREADS.
ROUTE_THREADS := 8
export ROUTE_THREADS
LAYOUT_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(LAYOUT_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(LAYOUT_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

.PHONY: cts route final
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/keys/cts: FORCE | $(SDC) $(SHIFT_SDC)
	$(call stage_key,$(FLOW_COMMON) flow/scenes.tcl flow/cts.tcl $(SDC) $(SHIFT_SDC))

$(RESULTS_DIR)/keys/route: FORCE | $(SDC) $(SHIFT_SDC)
	$(call stage_key,$(FLOW_COMMON) flow/scenes.tcl flow/route.tcl $(SDC) $(SHIFT_SDC))

$(RESULTS_DIR)/keys/final: FORCE | $(SDC) $(SHIFT_SDC)
	$(call stage_key,$(FLOW_COMMON) flow/scenes.tcl flow/finish.tcl $(SDC) $(SHIFT_SDC))

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/keys/cts
	$(call run_stage,4_cts,flow/cts.tcl)

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/keys/route
	$(call run_stage,5_route,flow/route.tcl)

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/keys/final
	$(call run_stage,6_final,flow/finish.tcl)

$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.odb

# The cells' and the SRAMs' own layouts are merged into the routed DEF.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb scripts/merge_gds.py
	@start=$$(date +%s); klayout -zz -r scripts/merge_gds.py -rd def=$(RESULTS_DIR)/6_final.def \
	  -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd top=$(DESIGN) -rd out=$@ > $(LOGS_DIR)/6_final_gds.log 2>&1 || { tail -5 $(LOGS_DIR)/6_final_gds.log; exit 1; }; \
	  echo "layout: 6_final_gds took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS_DIR)/times.log

# ECO
# Slew, load and macro clock fixes on the routed database, as a stage of their own after the finish.
.PHONY: eco
eco: $(RESULTS_DIR)/7_eco.gds

$(RESULTS_DIR)/keys/eco: FORCE | $(SDC) $(SHIFT_SDC)
	$(call stage_key,$(FLOW_COMMON) flow/scenes.tcl flow/eco.tcl scripts/signoff_rc.tcl $(SDC) $(SHIFT_SDC))

$(RESULTS_DIR)/7_eco.odb: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/keys/eco
	$(call run_stage,7_eco,flow/eco.tcl)

$(RESULTS_DIR)/7_eco.def $(RESULTS_DIR)/7_eco.v $(RESULTS_DIR)/7_eco.spef: $(RESULTS_DIR)/7_eco.odb

$(RESULTS_DIR)/7_eco.gds: $(RESULTS_DIR)/7_eco.odb scripts/merge_gds.py
	@start=$$(date +%s); klayout -zz -r scripts/merge_gds.py -rd def=$(RESULTS_DIR)/7_eco.def \
	  -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd top=$(DESIGN) -rd out=$@ > $(LOGS_DIR)/7_eco_gds.log 2>&1 || { tail -5 $(LOGS_DIR)/7_eco_gds.log; exit 1; }; \
	  echo "layout: 7_eco_gds took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS_DIR)/times.log

# RELEASE 1.5 PATCH
# Release 1.5 is release 1.4's routed layout with the register block's handshake repair added as two gates
# (flow/patch.tcl). The start is release 1.4's ECO stage, rebuilt by its own commit's flow in a worktree under
# build/; the patch stage then runs on it with this commit's constraints. FINAL_STAGE names the stage that the
# checks, the views and sign-off read.
RELEASE_1.4 := c6eda0a
RELEASES_DIR := build/releases
PATCH_BASE_DIR := $(RELEASES_DIR)/1.4
PATCH_BASE := $(PATCH_BASE_DIR)/build/flow/7_eco.odb
PATCH_BASE_HINTS := $(PATCH_BASE_DIR)/build/synth/mapped/hints
FINAL_STAGE := 8_patch

.PHONY: patch patch-base check-patch check-patch-base

patch: $(RESULTS_DIR)/$(FINAL_STAGE).gds

# Release 1.4's commit and flow build the start; its own make knows what is up to date.
patch-base:
	@mkdir -p $(RELEASES_DIR)
	@if [ ! -d $(PATCH_BASE_DIR) ]; then git worktree add --detach $(PATCH_BASE_DIR) $(RELEASE_1.4); fi
	@test "$$(git -C $(PATCH_BASE_DIR) rev-parse --short=7 HEAD)" = "$(RELEASE_1.4)" \
	  || { echo "patch-base: $(PATCH_BASE_DIR) is not at $(RELEASE_1.4)"; exit 1; }
	$(MAKE) -C $(PATCH_BASE_DIR) celllist
	$(MAKE) -C $(PATCH_BASE_DIR) eco

$(PATCH_BASE):
	$(MAKE) patch-base

# Release 1.4's own checks of its stages, on the start as rebuilt here.
check-patch-base: $(PATCH_BASE)
	$(MAKE) -C $(PATCH_BASE_DIR) check-floorplan check-floorplan-test check-slack test-check-slack check-final check-eco

# The patch stage reads this commit's don't-use list (its new gates must be on the cell list).
$(RESULTS_DIR)/keys/patch: FORCE | $(SDC) $(SHIFT_SDC) $(PATCH_BASE) $(DONT_USE)
	$(call stage_key,$(FLOW_COMMON) flow/scenes.tcl flow/patch.tcl scripts/signoff_rc.tcl $(SDC) $(SHIFT_SDC) $(PATCH_BASE) $(DONT_USE))

$(RESULTS_DIR)/8_patch.odb: $(PATCH_BASE) $(RESULTS_DIR)/keys/patch
	$(call run_stage,8_patch,flow/patch.tcl)

$(RESULTS_DIR)/8_patch.odb: export PATCH_BASE := $(PATCH_BASE)

$(RESULTS_DIR)/8_patch.def $(RESULTS_DIR)/8_patch.v $(RESULTS_DIR)/8_patch.spef: $(RESULTS_DIR)/8_patch.odb

$(RESULTS_DIR)/8_patch.gds: $(RESULTS_DIR)/8_patch.odb scripts/merge_gds.py
	@start=$$(date +%s); klayout -zz -r scripts/merge_gds.py -rd def=$(RESULTS_DIR)/8_patch.def \
	  -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd top=$(DESIGN) -rd out=$@ > $(LOGS_DIR)/8_patch_gds.log 2>&1 || { tail -5 $(LOGS_DIR)/8_patch_gds.log; exit 1; }; \
	  echo "layout: 8_patch_gds took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS_DIR)/times.log

check-patch: $(RESULTS_DIR)/8_patch.odb
	tclsh scripts/check_slack.tcl $(LOGS_DIR)/8_patch.log signoff/pending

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

# EARLY SIGN-OFF
# Constraints and taps of the placed design, with ideal clocks.
EARLY_DIR := $(RESULTS_DIR)/signoff_early

signoff-early: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOGS_DIR)
	@start=$$(date +%s); signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(EARLY_DIR) \
	  > $(LOGS_DIR)/signoff_early.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF)|^ +fail' $(LOGS_DIR)/signoff_early.log; \
	  echo "layout: signoff-early took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS_DIR)/times.log; \
	  test $$status -eq 0 && tail -1 $(LOGS_DIR)/signoff_early.log | grep -q '^SIGNOFF PARTIAL'

# STAGE SLACK AND ROUTER VIOLATIONS
# Negative slack or router violations fail unless signoff/pending lists them; the test cases must be refused.
# Hold of the routed stage before the ECO, and from release 1.3 its setup at slow, are only reported: their repair
# ran on global-route estimates, and since release 1.3 the stage is timed at sign-off's slow-corner capacitance
# (-0.041 ns of setup on 44 endpoints). The ECO repairs both on the extraction, where check-eco holds them to 0.
# The placed stage is judged with the clocking plan's SRAM lead at the early edge of its window (0.30 ns), on which
# the bank reads rest from release 1.3's 7.40 ns on (scripts/placed_slack.tcl).
PLACED_MACRO_LEAD ?= 0.30
check-slack: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOGS_DIR)
	PLACED_DATABASE=$< PLACED_MACRO_LEAD=$(PLACED_MACRO_LEAD) $(PNR) scripts/placed_slack.tcl \
	  > $(LOGS_DIR)/placed_slack.log 2>&1 || { tail -20 $(LOGS_DIR)/placed_slack.log; exit 1; }
	@grep '^PLACED' $(LOGS_DIR)/placed_slack.log
	tclsh scripts/check_slack.tcl $(LOGS_DIR)/placed_slack.log signoff/pending

check-final: $(RESULTS_DIR)/6_final.odb
	tclsh scripts/check_slack.tcl $(LOGS_DIR)/6_final.log signoff/pending -repaired_later

check-eco: $(RESULTS_DIR)/7_eco.odb
	tclsh scripts/check_slack.tcl $(LOGS_DIR)/7_eco.log signoff/pending

test-check-slack:
	@if tclsh scripts/check_slack.tcl tests/cases/negative_slack.log /dev/null > /dev/null; then \
	  echo "test-check-slack: negative slack passed"; exit 1; fi
	@if tclsh scripts/check_slack.tcl tests/cases/router_violations.log /dev/null > /dev/null; then \
	  echo "test-check-slack: router violations passed"; exit 1; fi
	@if tclsh scripts/check_slack.tcl tests/cases/negative_shift_hold.log /dev/null > /dev/null; then \
	  echo "test-check-slack: negative hold in scan shift passed"; exit 1; fi
	@echo "test-check-slack: negative slack, negative hold in scan shift and router violations refused"

# CLOCK AND HOLD CHECKS
# Both read the clock tree stage by default; CHECK_STAGE=6_final, 7_eco or 8_patch reads a routed design with its
# parasitics.
# Each test hands its check the placed design, which has neither a tree nor hold buffers, and must see it refused.
CHECK_STAGE ?= 4_cts
CHECK_SPEF = $(if $(filter 6_final 7_eco 8_patch,$(CHECK_STAGE)),$(RESULTS_DIR)/$(CHECK_STAGE).spef)

.PHONY: clock-report clock-report-vias clock-report-test hold-share hold-share-test hold-classes

clock-report: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS_DIR)
	CLOCK_DATABASE=$< CLOCK_SPEF=$(CHECK_SPEF) $(PNR) scripts/clock_report.tcl \
	  > $(LOGS_DIR)/clock_report_$(CHECK_STAGE).log 2>&1 \
	  || { grep -E '^(FAIL|ERROR|Error)|^\[ERROR' $(LOGS_DIR)/clock_report_$(CHECK_STAGE).log; exit 1; }
	@grep -E '^(PASS|FIGURE)' $(LOGS_DIR)/clock_report_$(CHECK_STAGE).log

# The same report on a fresh extraction with the technology LEF's via resistance, which sign-off extracts with.
# The ECO stage writes its SPEF on those vias, so on 7_eco both reports read alike; stages before it, and
# releases 1.0 and 1.1, were extracted on the platform's vias. It is reported and does not gate, and fails only
# where the report cannot run.
clock-report-vias: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS_DIR)
	-CLOCK_DATABASE=$< CLOCK_VIAS=lef $(PNR) scripts/clock_report.tcl > $(LOGS_DIR)/clock_report_vias_$(CHECK_STAGE).log 2>&1
	@grep -q '^FIGURE macro_offset_margin_ns' $(LOGS_DIR)/clock_report_vias_$(CHECK_STAGE).log \
	  || { echo "clock-report-vias: the report did not run to its end"; tail -20 $(LOGS_DIR)/clock_report_vias_$(CHECK_STAGE).log; exit 1; }
	@grep -E '^(PASS|FAIL|FIGURE)' $(LOGS_DIR)/clock_report_vias_$(CHECK_STAGE).log | sed 's/^/with sign-off vias: /'

# The same report on sign-off's extraction: OpenROAD's extractor on the stage's DEF, with the technology LEF's
# vias and the slow corner's capacitance factor, as sign-off extracts. The release's clock figures and the
# hand-off goals (skew at most CLOCK_SKEW_GOAL, every SRAM window met by CLOCK_MARGIN_GOAL) are read here.
CLOCK_SKEW_GOAL ?= 0.57
CLOCK_MARGIN_GOAL ?= 0.020
$(RESULTS_DIR)/$(CHECK_STAGE)_signoff_slow.spef: $(RESULTS_DIR)/$(CHECK_STAGE).def scripts/signoff_rc.tcl
	@mkdir -p $(LOGS_DIR)
	RC_LEFS="$(LAYOUT_LEFS)" RC_DEF=$< RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RC_SPEF=$@.partial RC_FACTOR=1.12 \
	  $(OPENROAD) -threads $(THREADS) scripts/signoff_rc.tcl > $(LOGS_DIR)/signoff_rc_$(CHECK_STAGE).log 2>&1 \
	  || { tail -5 $(LOGS_DIR)/signoff_rc_$(CHECK_STAGE).log; exit 1; }
	mv $@.partial $@

# Setup and hold of a routed stage on sign-off's RC corners, with the setup paths by class (scripts/path_classes.py).
TIMING_SLACK_MAX ?= 1.2
.PHONY: timing-rc
timing-rc: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS_DIR) $(REPORTS_DIR)
	TIMING_DATABASE=$< TIMING_STEM=$(REPORTS_DIR)/$(CHECK_STAGE)_rc TIMING_SLACK_MAX=$(TIMING_SLACK_MAX) \
	  $(PNR) scripts/timing_rc.tcl > $(LOGS_DIR)/timing_rc_$(CHECK_STAGE).log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/timing_rc_$(CHECK_STAGE).log; exit 1; }
	@grep '^TIMING' $(LOGS_DIR)/timing_rc_$(CHECK_STAGE).log
	@python3 scripts/path_classes.py $(REPORTS_DIR)/$(CHECK_STAGE)_rc_paths.tsv | head -25
	@rm -f $(REPORTS_DIR)/$(CHECK_STAGE)_rc*.spef

.PHONY: clock-report-signoff
clock-report-signoff: $(RESULTS_DIR)/$(CHECK_STAGE).odb $(RESULTS_DIR)/$(CHECK_STAGE)_signoff_slow.spef
	@mkdir -p $(LOGS_DIR)
	CLOCK_DATABASE=$< CLOCK_SPEF=$(RESULTS_DIR)/$(CHECK_STAGE)_signoff_slow.spef CLOCK_SKEW_GOAL=$(CLOCK_SKEW_GOAL) \
	  CLOCK_MARGIN_GOAL=$(CLOCK_MARGIN_GOAL) $(PNR) scripts/clock_report.tcl \
	  > $(LOGS_DIR)/clock_report_signoff_$(CHECK_STAGE).log 2>&1 \
	  || { grep -E '^(FAIL|ERROR|Error)|^\[ERROR' $(LOGS_DIR)/clock_report_signoff_$(CHECK_STAGE).log; exit 1; }
	@grep -E '^(PASS|FIGURE|GOAL)' $(LOGS_DIR)/clock_report_signoff_$(CHECK_STAGE).log | sed 's/^/on sign-off extraction: /'

clock-report-test: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOGS_DIR)
	@if CLOCK_DATABASE=$< $(PNR) scripts/clock_report.tcl > $(LOGS_DIR)/clock_report_test.log 2>&1; then \
	  echo "clock-report-test: the check passed a design without a clock tree"; exit 1; fi
	@grep -q '^FAIL insertion:' $(LOGS_DIR)/clock_report_test.log \
	  || { echo "clock-report-test: the check failed for another reason"; tail -20 $(LOGS_DIR)/clock_report_test.log; exit 1; }
	@echo "clock-report-test: the design without a clock tree was refused"

hold-share: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS_DIR)
	HOLD_DATABASE=$< HOLD_SPEF=$(CHECK_SPEF) $(PNR) scripts/hold_share.tcl \
	  > $(LOGS_DIR)/hold_share_$(CHECK_STAGE).log 2>&1 \
	  || { grep -E '^(FAIL|ERROR|Error)|^\[ERROR' $(LOGS_DIR)/hold_share_$(CHECK_STAGE).log; exit 1; }
	@grep -E '^(PASS|FIGURE)' $(LOGS_DIR)/hold_share_$(CHECK_STAGE).log

# Hold buffers by endpoint class, with the worst hold slack of each class at slow and fast, in each mode.
hold-classes: $(RESULTS_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS_DIR)
	@for mode in func shift; do \
	  HOLD_DATABASE=$< HOLD_SPEF=$(CHECK_SPEF) HOLD_MODE=$$mode $(PNR) scripts/hold_classes.tcl \
	    > $(LOGS_DIR)/hold_classes_$(CHECK_STAGE)_$$mode.log 2>&1 \
	    || { grep -E '^(FAIL|ERROR|Error)|^\[ERROR' $(LOGS_DIR)/hold_classes_$(CHECK_STAGE)_$$mode.log; exit 1; }; \
	  sed -n '/^CLASSES/,/^hold_classes/p' $(LOGS_DIR)/hold_classes_$(CHECK_STAGE)_$$mode.log; \
	done

hold-share-test: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOGS_DIR)
	@if HOLD_DATABASE=$< $(PNR) scripts/hold_share.tcl > $(LOGS_DIR)/hold_share_test.log 2>&1; then \
	  echo "hold-share-test: the check passed a design without hold repair"; exit 1; fi
	@grep -q '^FAIL hold: no hold buffer' $(LOGS_DIR)/hold_share_test.log \
	  && grep -q '^FAIL hold_slow:' $(LOGS_DIR)/hold_share_test.log \
	  || { echo "hold-share-test: the check failed for another reason"; tail -20 $(LOGS_DIR)/hold_share_test.log; exit 1; }
	@echo "hold-share-test: the design without hold repair was refused"

# CI
# Synthesis of this commit's RTL; release 1.4's layout rebuilt by its own flow, with its stage checks and their
# tests; the release 1.5 patch on it with its slack and router violations. The flow from synthesis (make eco) is
# not run: release 1.5 does not use it.
# The patch and synthesis are built by signoff-inputs, patch first, into a build folder that holds no cell list
# yet, so a stage that reads a file no rule before it makes fails here as it would in `make signoff`.
ci-flow:
	$(MAKE) patch-base
	$(MAKE) check-patch-base
	$(MAKE) signoff-inputs
	$(MAKE) check-patch

# The testbench with its mutants, the list's own tests, the flow, the gate-level scan and reset simulations and
# the hand-off views with their failing cases, and equivalence of the last netlist.
BENCH_DIR := build/signoff/bench

ci-bench:
	@mkdir -p $(BENCH_DIR)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BENCH_DIR) > $(BENCH_DIR).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF)|^ +(fail|note)' $(BENCH_DIR).log; \
	  test $$status -eq 0 && tail -1 $(BENCH_DIR).log | grep -q '^SIGNOFF PARTIAL'

# The benches run beside the flow; then the checks of the routed design run.
.PHONY: ci-release-flow ci-release-checks

ci:
	$(MAKE) -j 2 ci-benches ci-release-flow
	$(MAKE) ci-release-checks

# The sign-off command's bench checks, then the enable checks bound into the locked bench with their faults.
.PHONY: ci-benches
ci-benches:
	$(MAKE) ci-bench
	$(MAKE) bench-checks bench-checks-test

# Make does not hand -o down to the makes below it, so each call takes it again.
RELEASE_BUILT = -o $(RESULTS_DIR)/$(FINAL_STAGE).odb -o $(PATCH_BASE)

ci-release-flow:
	$(MAKE) ci-flow
	$(MAKE) test-cell-usage test-clock-gate-scan

ci-release-checks:
	$(MAKE) $(RELEASE_BUILT) cell-usage CELL_USAGE_NETLIST=$(RESULTS_DIR)/$(FINAL_STAGE).v
	$(MAKE) $(RELEASE_BUILT) scan-sim scan-sim-test reset-sim reset-sim-rtl reset-sim-test \
	  GATE_NETLIST=$(RESULTS_DIR)/$(FINAL_STAGE).v
	$(MAKE) $(RELEASE_BUILT) views views-check views-check-test lef-compare-test
	$(MAKE) $(RELEASE_BUILT) equiv EQUIV_NETLIST=$(RESULTS_DIR)/$(FINAL_STAGE).v EQUIV_HINTS=$(PATCH_BASE_HINTS)

# SIGN-OFF
# The release from its sources to its GDS, the sign-off command on it, and the project's own clock, hold-buffer,
# cell-usage, scan shift and reset checks on the routed design, with the hold buffers by class, and the clock report
# again on sign-off's own extractor, where the release's clock figures and hand-off goals are read. All of them run;
# the target fails if any of them does, and names each, so a miss listed in signoff/pending still shows here.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, after a change that moves them.
# SIGNOFF_JOBS is the sign-off command's job count. Its memory grows with the count; 4 fits a machine of 8 cores and
# 23 GiB (README, Building and testing, gives the measured peaks). Flags in SIGNOFF_FLAGS come after it, and the
# command takes the last -j.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
.PHONY: signoff signoff-inputs

# What the sign-off configuration reads: the routed patch stage with its GDS, and this commit's synthesized netlist.
signoff-inputs:
	$(MAKE) patch
	$(MAKE) synth

signoff:
	$(MAKE) signoff-inputs
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/$(DESIGN).log 2>&1 || failed="$$failed sign-off"; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^ +(fail|error)' build/signoff/$(DESIGN).log; \
	$(MAKE) clock-report CHECK_STAGE=$(FINAL_STAGE) || failed="$$failed clock-report"; \
	$(MAKE) -o $(RESULTS_DIR)/$(FINAL_STAGE).odb -o $(RESULTS_DIR)/$(FINAL_STAGE).def clock-report-signoff CHECK_STAGE=$(FINAL_STAGE) \
	  || failed="$$failed clock-report-signoff"; \
	$(MAKE) hold-share CHECK_STAGE=$(FINAL_STAGE) || failed="$$failed hold-share"; \
	$(MAKE) hold-classes CHECK_STAGE=$(FINAL_STAGE) || failed="$$failed hold-classes"; \
	$(MAKE) cell-usage CELL_USAGE_NETLIST=$(RESULTS_DIR)/$(FINAL_STAGE).v || failed="$$failed cell-usage"; \
	$(MAKE) scan-sim GATE_NETLIST=$(RESULTS_DIR)/$(FINAL_STAGE).v || failed="$$failed scan-sim"; \
	$(MAKE) reset-sim GATE_NETLIST=$(RESULTS_DIR)/$(FINAL_STAGE).v || failed="$$failed reset-sim"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command and the own checks passed"

# POWER BREAKDOWN
# Power of a sign-off run by class, unit, clock level and clock gate, from its per-instance table, the activity it
# was computed with and its database. POWER_RUN names the sign-off output folder.
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_OUT ?= build/power
# The core clock's period of the sign-off run, from design.json unless given.
POWER_PERIOD ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_OUT)
	POWER_ODB=$(POWER_RUN)/layout/final.odb POWER_CLASSES=$(POWER_OUT)/classes.tsv \
	  $(OPENROAD) scripts/power_classes.tcl > $(POWER_OUT)/classes.log 2>&1 \
	  || { tail -5 $(POWER_OUT)/classes.log; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl \
	  $(POWER_OUT)/classes.tsv --period $(POWER_PERIOD) --top 60 > $(POWER_OUT)/breakdown.txt
	@sed -n '/^BY CLASS/,/^$$/p' $(POWER_OUT)/breakdown.txt

# PICTURE
picture: doc/layout.png

doc/layout.png: $(RESULTS_DIR)/$(FINAL_STAGE).def scripts/layout_picture.tcl
	@mkdir -p $(LOGS_DIR)
	LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl > $(LOGS_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/layout_picture.log; exit 1; }

$(RESULTS_DIR)/3_place.def: $(RESULTS_DIR)/3_place.odb

clean-flow:
	rm -rf $(RESULTS_DIR)/keys $(LOGS_DIR) $(REPORTS_DIR) $(RESULTS_DIR)/*.odb $(RESULTS_DIR)/*.def

# EARLIER RELEASES
# An earlier release is rebuilt and signed off from its own commit, in a worktree under build/ with a build folder of
# its own, by that commit's make signoff (release 1.1's also rebuilds and signs off release 1.0, which it starts
# from), whose sign-off command gets this Makefile's job count. Not in CI: each takes one to two hours.
RELEASE_1.0 := 3637342
RELEASE_1.1 := 78d144c
RELEASE_1.2 := a07f026
RELEASE_1.3 := 228871a

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4

# Each release keeps the outline and pins of the one before: its LEF is compared with release 1.4's, which
# release-1.4-views builds from commit c6eda0a in the same worktree (release 1.4's flow and its views). Release
# 1.4's LEF was compared so with release 1.3's (release-1.3-views, commit 228871a), release 1.3's with release
# 1.2's (release-1.2-views, commit a07f026), and release 1.2's with release 1.1's (release-1.1-views, commit
# 78d144c).
LEF_REFERENCE ?= $(RELEASES_DIR)/1.4/build/views/$(DESIGN).lef

.PHONY: release-1.1-views release-1.2-views release-1.3-views release-1.4-views lef-compare lef-compare-test

release-1.1-views:
	@mkdir -p $(RELEASES_DIR)
	@if [ ! -d $(RELEASES_DIR)/1.1 ]; then git worktree add --detach $(RELEASES_DIR)/1.1 $(RELEASE_1.1); fi
	$(MAKE) -C $(RELEASES_DIR)/1.1 celllist
	$(MAKE) -C $(RELEASES_DIR)/1.1 eco-views

release-1.2-views:
	@mkdir -p $(RELEASES_DIR)
	@if [ ! -d $(RELEASES_DIR)/1.2 ]; then git worktree add --detach $(RELEASES_DIR)/1.2 $(RELEASE_1.2); fi
	$(MAKE) -C $(RELEASES_DIR)/1.2 celllist
	$(MAKE) -C $(RELEASES_DIR)/1.2 eco views

release-1.3-views:
	@mkdir -p $(RELEASES_DIR)
	@if [ ! -d $(RELEASES_DIR)/1.3 ]; then git worktree add --detach $(RELEASES_DIR)/1.3 $(RELEASE_1.3); fi
	$(MAKE) -C $(RELEASES_DIR)/1.3 celllist
	$(MAKE) -C $(RELEASES_DIR)/1.3 eco views

release-1.4-views:
	@mkdir -p $(RELEASES_DIR)
	@if [ ! -d $(RELEASES_DIR)/1.4 ]; then git worktree add --detach $(RELEASES_DIR)/1.4 $(RELEASE_1.4); fi
	$(MAKE) -C $(RELEASES_DIR)/1.4 celllist
	$(MAKE) -C $(RELEASES_DIR)/1.4 eco views

lef-compare: $(VIEWS_LEF)
	@test -f $(LEF_REFERENCE) || { echo "lef-compare: no reference LEF $(LEF_REFERENCE) (make release-1.4-views)"; exit 1; }
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(VIEWS_LEF)

# A copy of the LEF with the clock pin moved by 0.48 um must be refused.
lef-compare-test: $(VIEWS_LEF)
	@mkdir -p $(VIEWS_DIR)/work
	@awk '/^  PIN clk$$/ { pin = 1 } /^  END clk$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$2 = sprintf("%.2f", $$2 + 0.48); $$4 = sprintf("%.2f", $$4 + 0.48); $$0 = "        " $$0 } \
	  { print }' $(VIEWS_LEF) \
	  > $(VIEWS_DIR)/work/moved_clk.lef
	@if python3 scripts/lef_compare.py $(VIEWS_LEF) $(VIEWS_DIR)/work/moved_clk.lef > $(VIEWS_DIR)/work/lef_test.out; then \
	  echo "lef-compare-test: a moved clock pin passed"; exit 1; fi
	@grep -q '^DIFFERENT pin clk: shapes' $(VIEWS_DIR)/work/lef_test.out \
	  || { echo "lef-compare-test: refused for another reason"; cat $(VIEWS_DIR)/work/lef_test.out; exit 1; }
	@echo "lef-compare-test: a moved clock pin was refused"

release-1.0 release-1.1 release-1.2 release-1.3 release-1.4: release-%:
	@test -n "$(RELEASE_$*)" || { echo "release-$*: no commit for release $*"; exit 1; }
	@mkdir -p $(RELEASES_DIR)
	@if [ ! -d $(RELEASES_DIR)/$* ]; then git worktree add --detach $(RELEASES_DIR)/$* $(RELEASE_$*); fi
	@test "$$(git -C $(RELEASES_DIR)/$* rev-parse --short=7 HEAD)" = "$(RELEASE_$*)" \
	  || { echo "release-$*: $(RELEASES_DIR)/$* is not at $(RELEASE_$*)"; exit 1; }
	$(MAKE) -C $(RELEASES_DIR)/$* celllist
	$(MAKE) -C $(RELEASES_DIR)/$* signoff SIGNOFF_FLAGS='-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)'
