# YIELD-APPROVED CELL LIST

CELL_LIST_DIR = build/celllist
CELL_LIST = $(CELL_LIST_DIR)/dont_use.txt
CELL_USAGE_NETLIST ?= build/synth/maracas_wfr.v
CELL_USAGE_REPORT ?= $(CELL_LIST_DIR)/cell_usage.rpt

.PHONY: celllist cell-usage test-cell-usage test-clock-gate-scan

celllist: $(CELL_LIST)

$(CELL_LIST): scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl -out $(CELL_LIST_DIR)

cell-usage: $(CELL_LIST) $(CELL_USAGE_NETLIST)
	@mkdir -p $(dir $(CELL_USAGE_REPORT))
	tclsh scripts/cell_usage.tcl -dont_use $(CELL_LIST) -report $(CELL_USAGE_REPORT) $(CELL_USAGE_NETLIST) > /dev/null \
	    || { tail -3 $(CELL_USAGE_REPORT); exit 1; }
	tail -1 $(CELL_USAGE_REPORT)

# Both cases must fail with exit 1: one holds a removed cell, the other a statement that no netlist holds.
test-cell-usage: $(CELL_LIST)
	tclsh scripts/cell_usage.tcl -dont_use $(CELL_LIST) tests/cases/removed_cell.v > $(CELL_LIST_DIR)/removed_cell.out 2>&1; \
	    test $$? -eq 1 && grep -q '^FAIL: .*sg13g2_nand4_1' $(CELL_LIST_DIR)/removed_cell.out
	tclsh scripts/cell_usage.tcl -dont_use $(CELL_LIST) tests/cases/unparsed_netlist.v > $(CELL_LIST_DIR)/unparsed_netlist.out 2>&1; \
	    test $$? -eq 1 && grep -q 'cannot parse' $(CELL_LIST_DIR)/unparsed_netlist.out
	@echo "test-cell-usage: both bad netlists refused"

# A clock gate whose test enable is on a net other than scan_en or a tie must be refused.
test-clock-gate-scan:
	@mkdir -p $(CELL_LIST_DIR)
	@if tclsh scripts/clock_gate_scan.tcl tests/cases/clock_gate_other_net.v $(CELL_LIST_DIR)/clock_gate_other_net.v \
	    > $(CELL_LIST_DIR)/clock_gate_other_net.out 2>&1; then \
	  echo "test-clock-gate-scan: a gate on another net passed"; exit 1; fi
	@grep -q 'neither scan_en nor a tie' $(CELL_LIST_DIR)/clock_gate_other_net.out
	@echo "test-clock-gate-scan: a gate on another net was refused"
