# TOOL COMMAND LINES

THREADS ?= 4
SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM = poppy sim
EQUIV = eqcheck

# LIBRARIES

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
        $(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# SYNTHESIS

TOP = maracas_wfr
LANES ?= 8
RTL_SOURCES = $(sort $(wildcard rtl/*.sv))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
CELL_LIST ?= build/celllist/dont_use.txt
SYNTH_DIR = build/synth
SYNTH_RUN = $(SYNTH_DIR)/mapped
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

SYNTH_KEY = $(SYNTH_DIR)/key
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc tools/synth.tcl scripts/clock_gate_scan.tcl scripts/clock_gate_merge.py \
    scripts/cell_usage.tcl

# The key changes only with the content of the inputs, not their dates, so that a checkout laid anew
# over a kept build folder synthesizes nothing.
$(SYNTH_KEY): FORCE | $(CELL_LIST)
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) $(CELL_LIST); \
	   echo "top $(TOP) lanes $(LANES) threads $(THREADS)"; $(SYNTH) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_KEY) | $(SYNTH_INPUTS)
	rm -rf $(SYNTH_RUN) $@
	mkdir -p $(SYNTH_RUN)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_RUN)/rtl.f
	SYNTH_TOP=$(TOP) SYNTH_LANES=$(LANES) SYNTH_OUT=$(SYNTH_RUN) SYNTH_THREADS=$(THREADS) \
	    SYNTH_DONT_USE=$(CELL_LIST) SYNTH_RTL_LIST=$(SYNTH_RUN)/rtl.f SYNTH_SDC=constraints/func.sdc \
	    $(SYNTH) --run-record $(SYNTH_RUN)/run.json tools/synth.tcl > $(SYNTH_RUN)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_RUN)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_RUN)/synth.log
	tclsh scripts/clock_gate_scan.tcl $(SYNTH_RUN)/$(TOP).v $(SYNTH_RUN)/$(TOP)_scan.v
	python3 scripts/clock_gate_merge.py $(SYNTH_RUN)/$(TOP)_scan.v $@.partial $(SYNTH_DIR)/clock_gates.tsv
	tclsh scripts/cell_usage.tcl -dont_use $(CELL_LIST) -report $(SYNTH_DIR)/cell_usage.rpt $@.partial > /dev/null \
	    || { tail -3 $(SYNTH_DIR)/cell_usage.rpt; exit 1; }
	mv $@.partial $@

# EQUIVALENCE

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder behind
# build, with its inputs one level below. Scan is held off and the scan outputs are left out of the proof.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
# The hints name the netlist's clock gates and registers; an ECO's netlist keeps those of its start's synthesis.
EQUIV_HINTS ?= $(SYNTH_RUN)/hints
EQUIV_DIR = $(shell readlink -f build)/synth/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_port.tcl scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; tail -15 $(EQUIV_DIR)/equiv.out; \
	    test $$status -eq 0 || { echo "equivalence: exit $$status (0 proves, 1 differs, 2 no answer)"; exit 1; }
