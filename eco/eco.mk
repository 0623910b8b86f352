# RELEASE 1.1: STATUS.SATURATED AS AN ECO
# Release 1.0's sources stay as they are. The patches below are applied to a copy in the build folder, which is
# synthesized for the equivalence checks, and flow/eco_saturated.tcl edits release 1.0's routed database.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPIED := $(RTL_SOURCES) $(sort $(wildcard tb/*.sv tb/*.svh))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_STAGE := 8_saturated

.PHONY: eco-src eco-synth eco-layout eco-equiv eco-checks

# SOURCES
# The copy is made again only when a source or a patch changes in content.
$(ECO_SRC)/key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPIED) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC)/key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(RTL_SOURCES) $(ECO_SRC)/rtl/
	cp $(sort $(wildcard tb/*.sv tb/*.svh)) $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.0, in a folder of its own.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-synth: $(ECO_SRC)/applied
	$(MAKE) synth $(ECO_SYNTH)

# LAYOUT
# The ECO starts from release 1.0's routed database as make rebuilds it.
$(ECO_FLOW)/keys/saturated: FORCE | $(SDC)
	$(call stage_key,$(FLOW_COMMON) flow/scenes.tcl flow/scan.tcl flow/eco_saturated.tcl $(SDC) $(RESULTS_DIR)/7_eco.def)

$(ECO_FLOW)/$(ECO_STAGE).odb: $(RESULTS_DIR)/7_eco.odb $(ECO_FLOW)/keys/saturated
	@mkdir -p $(ECO_FLOW)/logs
	@echo "layout: $(ECO_STAGE)"
	@start=$$(date +%s); ECO_START=$(RESULTS_DIR)/7_eco.odb RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports \
	  $(PNR) flow/eco_saturated.tcl > $(ECO_FLOW)/logs/$(ECO_STAGE).log 2>&1 \
	  || { tail -40 $(ECO_FLOW)/logs/$(ECO_STAGE).log; exit 1; }; \
	  echo "layout: $(ECO_STAGE) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/times.log

$(ECO_FLOW)/$(ECO_STAGE).def $(ECO_FLOW)/$(ECO_STAGE).v $(ECO_FLOW)/$(ECO_STAGE).spef: $(ECO_FLOW)/$(ECO_STAGE).odb

$(ECO_FLOW)/$(ECO_STAGE).gds: $(ECO_FLOW)/$(ECO_STAGE).odb scripts/merge_gds.py
	@start=$$(date +%s); klayout -zz -r scripts/merge_gds.py -rd def=$(ECO_FLOW)/$(ECO_STAGE).def \
	  -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd top=$(DESIGN) -rd out=$@ > $(ECO_FLOW)/logs/$(ECO_STAGE)_gds.log 2>&1 \
	  || { tail -5 $(ECO_FLOW)/logs/$(ECO_STAGE)_gds.log; exit 1; }; \
	  echo "layout: $(ECO_STAGE)_gds took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/times.log

eco-layout: $(ECO_FLOW)/$(ECO_STAGE).gds

# EQUIVALENCE
# The ECO's netlist against the patched RTL. Its clock gates and registers keep release 1.0's names, so the
# proof takes release 1.0's synthesis hints.
ECO_EQUIV_DIR = $(shell readlink -f build)/eco/equiv

eco-equiv: $(ECO_FLOW)/$(ECO_STAGE).v eco-synth
	$(MAKE) $(RELEASE_BUILT) equiv $(ECO_SYNTH) EQUIV_NETLIST=$(ECO_FLOW)/$(ECO_STAGE).v EQUIV_DIR=$(ECO_EQUIV_DIR) \
	  EQUIV_HINTS=$(SYNTH_RUN)/hints

# OWN CHECKS ON THE ECO'S DATABASE
# The release 1.0 targets, pointed at the ECO's stage; -o keeps make from building the stage again under the
# other results folder.
ECO_AT = RESULTS_DIR=$(ECO_FLOW) CHECK_STAGE=$(ECO_STAGE) -o $(ECO_FLOW)/$(ECO_STAGE).odb
ECO_GATE = GATE_NETLIST=$(ECO_FLOW)/$(ECO_STAGE).v GATESIM_DIR=$(ECO_DIR)/gatesim
ECO_VIEWS = VIEWS_STAGE_DIR=$(ECO_FLOW) VIEWS_STAGE=$(ECO_STAGE) VIEWS_DIR=$(ECO_DIR)/views

.PHONY: check-eco-saturated eco-views ci-bench-eco ci-eco

check-eco-saturated: $(ECO_FLOW)/$(ECO_STAGE).odb
	tclsh scripts/check_slack.tcl $(ECO_FLOW)/logs/$(ECO_STAGE).log signoff/pending

eco-views: $(ECO_FLOW)/$(ECO_STAGE).gds
	$(MAKE) $(RELEASE_BUILT) views views-check $(ECO_VIEWS)

# CI
# The patched bench with its mutants, then the ECO on the release flow's database with its slack, equivalence,
# scan shift, reset, cell usage and views.
ECO_BENCH_DIR := build/signoff/bench_eco

ci-bench-eco: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out $(ECO_BENCH_DIR) \
	  > $(ECO_BENCH_DIR).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF)|^ +(fail|note)' $(ECO_BENCH_DIR).log; \
	  test $$status -eq 0 && tail -1 $(ECO_BENCH_DIR).log | grep -q '^SIGNOFF PARTIAL'

ci-eco:
	$(MAKE) $(RELEASE_BUILT) eco-layout
	$(MAKE) $(RELEASE_BUILT) check-eco-saturated loop-slack-test
	$(MAKE) $(RELEASE_BUILT) cell-usage CELL_USAGE_NETLIST=$(ECO_FLOW)/$(ECO_STAGE).v CELL_USAGE_REPORT=$(ECO_DIR)/cell_usage.rpt
	$(MAKE) $(RELEASE_BUILT) scan-sim reset-sim $(ECO_GATE)
	$(MAKE) $(RELEASE_BUILT) eco-views
	$(MAKE) $(RELEASE_BUILT) eco-equiv

# SIGN-OFF
# The loop check reads the parasitics of both releases' sign-off runs, so it follows release 1.0's.
signoff-eco:
	$(MAKE) eco-layout eco-synth
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/$(DESIGN)_eco.toml -j 8 $(SIGNOFF_FLAGS) > build/signoff/$(DESIGN)_eco.log 2>&1 || failed="$$failed sign-off"; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^ +(fail|error)' build/signoff/$(DESIGN)_eco.log; \
	$(MAKE) clock-report $(ECO_AT) || failed="$$failed clock-report"; \
	$(MAKE) hold-share $(ECO_AT) || failed="$$failed hold-share"; \
	$(MAKE) hold-classes $(ECO_AT) || failed="$$failed hold-classes"; \
	$(MAKE) cell-usage CELL_USAGE_NETLIST=$(ECO_FLOW)/$(ECO_STAGE).v CELL_USAGE_REPORT=$(ECO_DIR)/cell_usage.rpt \
	  || failed="$$failed cell-usage"; \
	$(MAKE) scan-sim $(ECO_GATE) || failed="$$failed scan-sim"; \
	$(MAKE) reset-sim $(ECO_GATE) || failed="$$failed reset-sim"; \
	$(MAKE) loop-slack || failed="$$failed loop-slack"; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco: the sign-off command and the own checks passed on release 1.1"

# READ-MODIFY-WRITE LOOP
# The loop's worst setup and hold at slow and fast in each release, on the parasitics that the sign-off run of
# that release extracted, and the budget: setup at slow at most 20 ps below release 1.0's, every figure positive.
LOOP_BUDGET_NS := 0.020
LOOP_DIR := $(ECO_DIR)/loop
LOOP_CELL_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
LOOP_MACRO_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LOOP_SPEF_slow := slow_1p08V_125C.spef
LOOP_SPEF_fast := fast_1p32V_m40C.spef

.PHONY: loop-slack loop-slack-test

define loop_session
	LOOP_CORNER=$(3) LOOP_DATABASE=$(2) LOOP_SPEF=$(4)/$(LOOP_SPEF_$(3)) LOOP_CELL_LIBS=$(LOOP_CELL_LIBS) \
	  LOOP_MACRO_LIBS=$(LOOP_MACRO_LIBS) $(PNR) scripts/loop_slack.tcl > $(LOOP_DIR)/$(1)_$(3).log 2>&1 \
	  || { tail -5 $(LOOP_DIR)/$(1)_$(3).log; exit 1; }

endef

loop-slack:
	@rm -rf $(LOOP_DIR) && mkdir -p $(LOOP_DIR)
	$(foreach corner,slow fast,$(call loop_session,release,$(RESULTS_DIR)/7_eco.odb,$(corner),build/signoff/$(DESIGN)/parasitics))
	$(foreach corner,slow fast,$(call loop_session,eco,$(ECO_FLOW)/$(ECO_STAGE).odb,$(corner),build/signoff/$(DESIGN)_eco/parasitics))
	tclsh scripts/loop_budget.tcl '$(LOOP_DIR)/release_*.log' '$(LOOP_DIR)/eco_*.log' $(LOOP_BUDGET_NS)

# A loop 30 ps slower at slow must be refused.
loop-slack-test:
	@if tclsh scripts/loop_budget.tcl tests/cases/loop_release.log tests/cases/loop_slower.log $(LOOP_BUDGET_NS) \
	    > $(ECO_DIR)/loop_test.out 2>&1; then echo "loop-slack-test: a loop 30 ps slower passed"; exit 1; fi
	@grep -q '^FAIL loop setup slow: .* more than 0.020 ns below release 1.0' $(ECO_DIR)/loop_test.out \
	  || { echo "loop-slack-test: refused for another reason"; cat $(ECO_DIR)/loop_test.out; exit 1; }
	@echo "loop-slack-test: a loop 30 ps slower was refused"
