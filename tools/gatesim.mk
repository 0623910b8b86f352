# GATE-LEVEL SIMULATION
# The netlist is never rebuilt from here, so a missing one stops the target.

GATE_NETLIST ?= build/flow/8_patch.v
GATESIM_DIR := build/gatesim
GATESIM_THREADS := 4
GATESIM_WALL_SECONDS := 600

# Delay of every flip-flop output in the run-time cell models, in ns.
GATESIM_CLOCK_TO_Q := 0.1

GATESIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_SRAM_MODELS = $(addprefix $(GATESIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
GATESIM_CELLS := $(GATESIM_DIR)/sg13g2_stdcell_clock_to_q.v

# Four states from X, no timing checks, the SRAMs' functional models and the cells with a delay on Q.
GATESIM_OPTIONS = -nospecify +define+FUNCTIONAL +define+CLOCK_TO_Q=$(GATESIM_CLOCK_TO_Q) \
    --seed 1 --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
    $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GATESIM_CELLS) $(GATESIM_SRAM_MODELS)

# The scan test cuts one link and crosses two chains, 800 flops along.
GATESIM_CUT_CHAIN := 3
GATESIM_CROSS_CHAINS := 1 6
GATESIM_BREAK_POSITION := 800

# The reset test takes the reset from the register behind s_axil_bvalid.
GATESIM_DROP_PORT := s_axil_bvalid
GATESIM_DROP_RESET := \u_clock_reset.u_lite_sync.stage[1]

.PHONY: scan-sim scan-sim-test reset-sim reset-sim-rtl reset-sim-test gatesim-netlist

gatesim-netlist:
	@test -f $(GATE_NETLIST) || { echo "gatesim: $(GATE_NETLIST) is missing; build the layout first (make patch)"; exit 1; }

$(GATESIM_CELLS): tb/gate/cell_models.tcl $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	tclsh tb/gate/cell_models.tcl $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

# Runs one simulation: folder, top, sources. The log keeps the simulator's exit status on its last line.
define gatesim_run
	@start=$$(date +%s); \
	timeout $(GATESIM_WALL_SECONDS) $(SIM) $(GATESIM_OPTIONS) +incdir+$(1) --top $(2) $(3) > $(1)/sim.log 2>&1; \
	echo "exit $$?" >> $(1)/sim.log; \
	echo "gatesim: $(2) in $(1) took $$(( $$(date +%s) - start )) s"
endef

# SCAN SHIFT
scan-sim: gatesim-netlist $(GATESIM_CELLS)
	@rm -rf $(GATESIM_DIR)/scan && mkdir -p $(GATESIM_DIR)/scan
	tclsh tb/gate/scan_chains.tcl $(GATE_NETLIST) $(GATESIM_DIR)/scan/scan_lengths.svh $(GATESIM_DIR)/scan/scan_order.txt
	$(call gatesim_run,$(GATESIM_DIR)/scan,scan_tb,$(GATE_NETLIST) tb/gate/scan_tb.sv)
	@grep -E '^(PASS|FAIL)|^ERROR' $(GATESIM_DIR)/scan/sim.log
	@tail -1 $(GATESIM_DIR)/scan/sim.log | grep -q '^exit 0$$' && grep -q '^PASS scan shift' $(GATESIM_DIR)/scan/sim.log \
	  || { echo "scan-sim: failed, see $(GATESIM_DIR)/scan/sim.log"; exit 1; }

# Both broken copies take the lengths of the intact netlist, and each must fail on exactly its own chains.
scan-sim-test: gatesim-netlist $(GATESIM_CELLS)
	@rm -rf $(GATESIM_DIR)/scan_test && mkdir -p $(GATESIM_DIR)/scan_test/cut $(GATESIM_DIR)/scan_test/cross
	tclsh tb/gate/scan_chains.tcl $(GATE_NETLIST) $(GATESIM_DIR)/scan_test/scan_lengths.svh $(GATESIM_DIR)/scan_test/scan_order.txt
	cp $(GATESIM_DIR)/scan_test/scan_lengths.svh $(GATESIM_DIR)/scan_test/cut/
	cp $(GATESIM_DIR)/scan_test/scan_lengths.svh $(GATESIM_DIR)/scan_test/cross/
	tclsh tb/gate/break_chain.tcl $(GATE_NETLIST) $(GATESIM_DIR)/scan_test/scan_order.txt \
	  cut $(GATESIM_CUT_CHAIN) $(GATESIM_BREAK_POSITION) $(GATESIM_DIR)/scan_test/cut/netlist.v
	tclsh tb/gate/break_chain.tcl $(GATE_NETLIST) $(GATESIM_DIR)/scan_test/scan_order.txt \
	  cross $(GATESIM_CROSS_CHAINS) $(GATESIM_BREAK_POSITION) $(GATESIM_DIR)/scan_test/cross/netlist.v
	$(call gatesim_run,$(GATESIM_DIR)/scan_test/cut,scan_tb,$(GATESIM_DIR)/scan_test/cut/netlist.v tb/gate/scan_tb.sv)
	$(call gatesim_run,$(GATESIM_DIR)/scan_test/cross,scan_tb,$(GATESIM_DIR)/scan_test/cross/netlist.v tb/gate/scan_tb.sv)
	@for case in cut cross; do \
	  log=$(GATESIM_DIR)/scan_test/$$case/sim.log; \
	  if [ $$case = cut ]; then broken="$(GATESIM_CUT_CHAIN)"; else broken="$(GATESIM_CROSS_CHAINS)"; fi; \
	  grep -E '^FAIL' $$log; \
	  if tail -1 $$log | grep -q '^exit 0$$'; then echo "scan-sim-test: the $$case chain passed"; exit 1; fi; \
	  for chain in 0 1 2 3 4 5 6 7; do \
	    case " $$broken " in *" $$chain "*) verdict=FAIL;; *) verdict=PASS;; esac; \
	    grep -q "^$$verdict chain $$chain:" $$log \
	      || { echo "scan-sim-test: chain $$chain of the $$case case did not $$verdict, see $$log"; exit 1; }; \
	  done; \
	done
	@echo "scan-sim-test: the cut and the crossed chains were refused"

# FOUR-STATE RESET
reset-sim: gatesim-netlist $(GATESIM_CELLS)
	@rm -rf $(GATESIM_DIR)/reset && mkdir -p $(GATESIM_DIR)/reset
	$(call gatesim_run,$(GATESIM_DIR)/reset,reset_tb,$(GATE_NETLIST) tb/gate/reset_tb.sv)
	@grep -E '^(PASS|FAIL)|^ERROR' $(GATESIM_DIR)/reset/sim.log
	@tail -1 $(GATESIM_DIR)/reset/sim.log | grep -q '^exit 0$$' && grep -q '^PASS reset' $(GATESIM_DIR)/reset/sim.log \
	  || { echo "reset-sim: failed, see $(GATESIM_DIR)/reset/sim.log"; exit 1; }

reset-sim-rtl: $(GATESIM_CELLS)
	@rm -rf $(GATESIM_DIR)/reset_rtl && mkdir -p $(GATESIM_DIR)/reset_rtl
	$(call gatesim_run,$(GATESIM_DIR)/reset_rtl,reset_tb,+define+LANES=$(LANES) $(RTL_FILES) tb/gate/reset_tb.sv)
	@grep -E '^(PASS|FAIL)|^ERROR' $(GATESIM_DIR)/reset_rtl/sim.log
	@tail -1 $(GATESIM_DIR)/reset_rtl/sim.log | grep -q '^exit 0$$' && grep -q '^PASS reset' $(GATESIM_DIR)/reset_rtl/sim.log \
	  || { echo "reset-sim-rtl: failed, see $(GATESIM_DIR)/reset_rtl/sim.log"; exit 1; }

reset-sim-test: gatesim-netlist $(GATESIM_CELLS)
	@rm -rf $(GATESIM_DIR)/reset_test && mkdir -p $(GATESIM_DIR)/reset_test
	tclsh tb/gate/drop_reset.tcl $(GATE_NETLIST) $(GATESIM_DROP_PORT) '$(GATESIM_DROP_RESET)' $(GATESIM_DIR)/reset_test/netlist.v
	$(call gatesim_run,$(GATESIM_DIR)/reset_test,reset_tb,$(GATESIM_DIR)/reset_test/netlist.v tb/gate/reset_tb.sv)
	@grep -E '^FAIL unknown: $(GATESIM_DROP_PORT) ' $(GATESIM_DIR)/reset_test/sim.log || true
	@if tail -1 $(GATESIM_DIR)/reset_test/sim.log | grep -q '^exit 0$$'; then \
	  echo "reset-sim-test: the register without reset passed"; exit 1; fi
	@grep -q '^FAIL unknown: $(GATESIM_DROP_PORT) ' $(GATESIM_DIR)/reset_test/sim.log \
	  || { echo "reset-sim-test: failed for another reason, see $(GATESIM_DIR)/reset_test/sim.log"; exit 1; }
	@echo "reset-sim-test: the register without reset was refused"
