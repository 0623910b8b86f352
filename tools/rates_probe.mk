# RATES PROBE
# The Rates list of the interface specification, timed: the locked testbench with tests/probes/rates_probe.patch
# (one more test, probe) on a copy of tb/, run once with the 8-lane RTL and once with a copy set to 4 lanes.
# Each batch is drawn alone and its PERF_DRAW_CYCLES is set against the model's bound. The table goes to
# build/probe/rates.txt. Not in CI: it judges nothing, it measures.

PROBE_DIR := build/probe
PROBE_WALL_SECONDS := 900

.PHONY: rates-probe

rates-probe:
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)/tb $(PROBE_DIR)/rtl4
	cp tb/*.sv tb/*.svh $(PROBE_DIR)/tb/
	cd $(PROBE_DIR) && patch -s -p1 < $(CURDIR)/tests/probes/rates_probe.patch
	cp rtl/*.sv $(PROBE_DIR)/rtl4/
	sed -i 's/parameter int LANES = 8/parameter int LANES = 4/' $(PROBE_DIR)/rtl4/maracas_wfr.sv
	@grep -q 'parameter int LANES = 4' $(PROBE_DIR)/rtl4/maracas_wfr.sv || { echo "rates-probe: no LANES parameter to set"; exit 1; }
	printf '%s\n' "rtl 8" "$(PROBE_DIR)/rtl4 4" | xargs -P 2 -L 1 sh -c 'rtl=$$0; lanes=$$1; \
	  timeout $(PROBE_WALL_SECONDS) $(SIM) -nospecify +define+FUNCTIONAL --timescale $(BENCH_CHECKS_TIMESCALE) --seed 1 \
	    --threads 1 +incdir+$(PROBE_DIR)/tb $(BENCH_CHECKS_MODELS) $(addprefix $$rtl/,$(BENCH_CHECKS_RTL)) \
	    $(addprefix $(PROBE_DIR)/,$(BENCH_CHECKS_BENCH)) --top $(BENCH_CHECKS_TOP) +test=probe +seed=1 \
	    +period_ns=$(BENCH_CHECKS_PERIOD) > $(PROBE_DIR)/lanes$$lanes.log 2>&1; \
	  echo "exit $$?" >> $(PROBE_DIR)/lanes$$lanes.log'
	python3 scripts/rates_probe.py $(PROBE_DIR)/lanes8.log $(PROBE_DIR)/lanes4.log > $(PROBE_DIR)/rates.txt
	cat $(PROBE_DIR)/rates.txt
