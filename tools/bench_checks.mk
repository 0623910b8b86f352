# BENCH CHECKS
# The locked testbench with the checks of tb/checks bound into the design: bench-checks runs every run of
# design.json on rtl/, bench-checks-test runs each fault patch tests/faults/checks_*.patch on a copy of rtl/.
# poppy runs four of them at a time, each compiled on its own. BENCH_CHECKS_RTL_DIR takes bench-checks to
# another copy of the RTL, such as an earlier release's.

SIM ?= poppy sim
PDK_ROOT ?= /opt/pdk

BENCH_CHECKS_DIR := build/benchchecks
BENCH_CHECKS_RTL_DIR ?= rtl
BENCH_CHECKS_JOBS := 4
BENCH_CHECKS_WALL_SECONDS := 300
BENCH_CHECKS_SOURCES = $(sort $(wildcard tb/checks/*.sv))

# DESIGN DESCRIPTION
bench_checks_json = $(shell python3 -c "import json; d = json.load(open('design.json')); print($(1))")

BENCH_CHECKS_RTL = $(notdir $(call bench_checks_json,' '.join(d['files'])))
BENCH_CHECKS_BENCH = $(call bench_checks_json,' '.join(d['bench']['files']))
BENCH_CHECKS_INC = $(call bench_checks_json,' '.join(d['bench']['inc']))
BENCH_CHECKS_TOP = $(call bench_checks_json,d['bench']['top'])
BENCH_CHECKS_TIMESCALE = $(call bench_checks_json,d['bench']['timescale'])
BENCH_CHECKS_PERIOD = $(call bench_checks_json,d['clocks'][0]['period_ns'])

# MODELS
# The kit's functional models of the clock-gate cell and of the three SRAMs, without timing checks.
BENCH_CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_CHECKS_MODELS = $(BENCH_CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(BENCH_CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(addprefix $(BENCH_CHECKS_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)

BENCH_CHECKS_OPTIONS = -nospecify +define+FUNCTIONAL --timescale $(BENCH_CHECKS_TIMESCALE) --seed 1 --threads 1 \
    $(addprefix +incdir+,$(BENCH_CHECKS_INC)) $(BENCH_CHECKS_MODELS)

# ONE RUN
# Called by xargs with the run's folder, its RTL folder and its plusargs. The command is kept beside the log,
# which ends in the exit status.
BENCH_CHECKS_RUN = folder=$$0; rtl=$$1; shift; rm -rf $$folder; mkdir -p $$folder; start=$$(date +%s); \
    command="$(SIM) $(BENCH_CHECKS_OPTIONS) $(addprefix $$rtl/,$(BENCH_CHECKS_RTL)) $(BENCH_CHECKS_BENCH) \
    $(BENCH_CHECKS_SOURCES) --top $(BENCH_CHECKS_TOP) $$* +period_ns=$(BENCH_CHECKS_PERIOD)"; echo "$$command" > $$folder/sim.cmd; \
    timeout $(BENCH_CHECKS_WALL_SECONDS) $$command > $$folder/sim.log 2>&1; \
    echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $$folder/sim.log

# A run passes with exit 0, the bench's PASS line, no error and a PASS verdict from every bound check.
BENCH_CHECKS_PASSED = tail -1 $$log | grep -q '^exit 0 ' && grep -q '^BENCH PASS' $$log \
    && ! grep -q 'BENCH FAIL\|ERROR\|^CHECK \(FAIL\|DEAD\)' $$log \
    && test "$$(sed -n 's/^CHECKS \([0-9]*\) bound$$/\1/p' $$log)" = "$$(grep -c '^CHECK PASS' $$log)"

# Shadow registers with the range of their compares, coefficient writes and PERF checks of one log.
BENCH_CHECKS_SUMMARY = awk '/^CHECK PASS shadow/ { name = $$4; sub(/^wfr_tb\.dut\./, "", name); sub(/:$$/, "", name); \
      count = $$5 + 0; shadows++; if (shadows == 1 || count < fewest) { fewest = count; least = name } \
      if (count > most) most = count } \
    /^CHECK PASS coef_write/ { writes = $$4 } \
    /^CHECK PASS perf_lite_reset/ { perf = $$4; perf_flush = $$6 } \
    END { printf "%d shadow registers compared in %d to %d clocks (fewest %s); %d coefficient writes; PERF checked after %d AXI4-Lite resets (%d in a flush)\n", \
      shadows, fewest, most, least, writes, perf, perf_flush }' $$log

# Compare counts of every check over the runs of one folder, a row a check.
BENCH_CHECKS_TABLE = awk 'FNR == 1 { run = FILENAME; sub(/\/sim\.log$$/, "", run); sub(/.*\//, "", run); runs[++columns] = run } \
    /^CHECK PASS shadow/ { name = $$4; sub(/^wfr_tb\.dut\./, "", name); sub(/:$$/, "", name); \
      if (!(name in seen)) { seen[name] = 1; order[++rows] = name } count[name, run] = $$5 } \
    END { printf "%-44s", "register"; for (c = 1; c <= columns; c++) printf " %s", runs[c]; printf "\n"; \
      for (r = 1; r <= rows; r++) { printf "%-44s", order[r]; \
        for (c = 1; c <= columns; c++) printf " %" length(runs[c]) "s", ((order[r], runs[c]) in count) ? count[order[r], runs[c]] : "-"; \
        printf "\n" } }'

$(BENCH_CHECKS_DIR)/runs.txt: design.json
	@mkdir -p $(@D)
	python3 -c "import json; [print(p.replace('+', '').replace(' ', ','), p) for p in json.load(open('design.json'))['bench']['plusargs']]" > $@

.PHONY: bench-checks bench-checks-test

bench-checks: $(BENCH_CHECKS_DIR)/runs.txt
	@rm -rf $(BENCH_CHECKS_DIR)/bench && mkdir -p $(BENCH_CHECKS_DIR)/bench
	@start=$$(date +%s); \
	awk '{ name = $$1; $$1 = ""; print "$(BENCH_CHECKS_DIR)/bench/" name, "$(BENCH_CHECKS_RTL_DIR)" $$0 }' $< \
	  | xargs -P $(BENCH_CHECKS_JOBS) -L 1 sh -c '$(BENCH_CHECKS_RUN)'; \
	failed=0; \
	for name in $$(cut -d' ' -f1 $<); do \
	  log=$(BENCH_CHECKS_DIR)/bench/$$name/sim.log; \
	  seconds=$$(tail -1 $$log | sed -n 's/^exit .* after \([0-9]*\) s$$/\1/p'); \
	  if $(BENCH_CHECKS_PASSED); then \
	    echo "PASS $$name in $$seconds s: $$($(BENCH_CHECKS_SUMMARY))"; \
	  else \
	    failed=$$((failed + 1)); \
	    reason=$$(grep -m 1 'ERROR\|BENCH FAIL\|^CHECK \(FAIL\|DEAD\)' $$log); \
	    bound=$$(sed -n 's/^CHECKS \([0-9]*\) bound$$/\1/p' $$log); \
	    test -n "$$reason" || reason="$$(grep -c '^CHECK PASS' $$log) passed of $${bound:-no} bound checks, $$(tail -1 $$log)"; \
	    echo "FAIL $$name in $$seconds s: $$reason"; \
	  fi; \
	done; \
	$(BENCH_CHECKS_TABLE) $$(cut -d' ' -f1 $< | sed 's|.*|$(BENCH_CHECKS_DIR)/bench/&/sim.log|') > $(BENCH_CHECKS_DIR)/bench/compares.txt; \
	echo "bench-checks: $$failed of $$(wc -l < $<) runs failed in $$(( $$(date +%s) - start )) s, compare counts in $(BENCH_CHECKS_DIR)/bench/compares.txt"; \
	test $$failed -eq 0

# FAULTS
# Each patch names in its own variables the runs that must catch it and the check whose error must show.
# The first error of each run must come from a bound check, and the named check must fail in it.
BENCH_CHECKS_FAULTS = $(basename $(notdir $(wildcard tests/faults/checks_*.patch)))
BENCH_CHECKS_UNNAMED = $(strip $(foreach fault,$(BENCH_CHECKS_FAULTS),$(if $(and $($(fault).runs),$($(fault).check)),,$(fault))))

checks_coef_word_late.runs := test=coef,seed=8
checks_coef_word_late.check := coef_write
checks_coef_write_dropped.runs := test=coef,seed=8
checks_coef_write_dropped.check := coef_write
checks_perf_draw_lite_reset.runs := test=lite_reset,seed=6
checks_perf_draw_lite_reset.check := perf_lite_reset
checks_history1_enable.runs := test=workload,seed=1
checks_history1_enable.check := shadow .*u_bank\.history1_data
checks_flush_read_data.runs := test=flush,seed=4
checks_flush_read_data.check := shadow .*u_bank\.read_data
checks_join_first_only.runs := test=workload,seed=1 test=sweep,seed=2
checks_join_first_only.check := shadow .*u_window\.grp_join
checks_perf_event_increment.runs := test=flush,seed=4
checks_perf_event_increment.check := shadow .*u_regs\.perf_count

bench-checks-test: $(BENCH_CHECKS_DIR)/runs.txt
	@test -n "$(BENCH_CHECKS_FAULTS)" || { echo "bench-checks-test: no fault patch in tests/faults"; exit 1; }
	@rm -rf $(BENCH_CHECKS_DIR)/faults && mkdir -p $(BENCH_CHECKS_DIR)/faults
	@test -z "$(BENCH_CHECKS_UNNAMED)" || { echo "bench-checks-test: no runs or no check for $(BENCH_CHECKS_UNNAMED)"; exit 1; }
	@for fault in $(BENCH_CHECKS_FAULTS); do \
	  mkdir -p $(BENCH_CHECKS_DIR)/faults/$$fault && cp -r rtl $(BENCH_CHECKS_DIR)/faults/$$fault/rtl; \
	  patch -p1 -s -d $(BENCH_CHECKS_DIR)/faults/$$fault < tests/faults/$$fault.patch \
	    || { echo "bench-checks-test: tests/faults/$$fault.patch does not apply to rtl/"; exit 1; }; \
	done
	@start=$$(date +%s); \
	{ $(foreach fault,$(BENCH_CHECKS_FAULTS),$(foreach run,$($(fault).runs),\
	  grep '^$(run) ' $< | sed 's|^\([^ ]*\)|$(BENCH_CHECKS_DIR)/faults/$(fault)/\1 $(BENCH_CHECKS_DIR)/faults/$(fault)/rtl|';)) } \
	  | xargs -P $(BENCH_CHECKS_JOBS) -L 1 sh -c '$(BENCH_CHECKS_RUN)'; \
	failed=0; \
	$(foreach fault,$(BENCH_CHECKS_FAULTS),$(foreach run,$($(fault).runs),\
	  log=$(BENCH_CHECKS_DIR)/faults/$(fault)/$(run)/sim.log; \
	  first=$$(grep -m 1 'ERROR\|BENCH FAIL\|^CHECK \(FAIL\|DEAD\)' $$log); \
	  if test ! -f $$log; then \
	    failed=$$((failed + 1)); echo "FAIL $(fault): design.json has no run $(run)"; \
	  elif $(BENCH_CHECKS_PASSED); then \
	    failed=$$((failed + 1)); echo "FAIL $(fault) passed $(run)"; \
	  elif ! echo "$$first" | grep -q 'CHECK ERROR'; then \
	    failed=$$((failed + 1)); echo "FAIL $(fault) in $(run) failed first for another reason: $${first:-$$(tail -1 $$log)}"; \
	  elif ! grep -q 'CHECK ERROR $($(fault).check)' $$log || ! grep -q '^CHECK FAIL $($(fault).check)' $$log; then \
	    failed=$$((failed + 1)); echo "FAIL $(fault) in $(run) did not fail $($(fault).check): $$first"; \
	  else \
	    echo "PASS $(fault) refused by $(run): $$(grep -m 1 'CHECK ERROR $($(fault).check)' $$log | sed 's/.*CHECK ERROR //')"; \
	  fi;)) \
	echo "bench-checks-test: $$failed of the fault runs not refused as intended, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
