# RELEASE COMPARISON

RELEASE_BASE := 4f8cb46
RELEASE_THREADS := 4
RELEASE_DIR = $(shell readlink -f build)/equiv_release
RELEASE_RUN = $(RELEASE_DIR)/run
RELEASE_DIFFERENT = $(RELEASE_DIR)/different.txt
RELEASE_LIST := tests/release_1.2_changed_registers.txt
RELEASE_SHORT_LIST := tests/cases/release_1.2_registers_missing_flush_word.txt
RELEASE_SHORT_MISSING := u_flush.word

.PHONY: equiv-release equiv-release-test

# REPORT READER
# A sweep of points ends with exit 2 and the one reason points-left when points differ. Only that is taken,
# with every point decided and listed. The golden names its registers by cell, so each point is named by
# the net on the cell's Q, and its bits are counted by register.
define RELEASE_POINTS_PY
import json, re, sys

status, report, golden = int(sys.argv[1]), sys.argv[2], sys.argv[3]
try:
    result = json.load(open(report))
except (OSError, ValueError) as error:
    sys.exit(f"equiv-release: the report cannot be read ({error})")

reasons = result.get("reasons") or []
codes = [reason.get("code") for reason in reasons]
points = (reasons[0].get("objects") or []) if codes == ["points-left"] else []
counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", result.get("why") or "")

problems = []
if status != 2 or result.get("exit_code") != 2:
    problems.append(f"exit {status}, where a sweep with differing points ends with 2")
if codes != ["points-left"]:
    problems.append(f"reasons {codes}, not points-left alone")
if not counts or int(counts.group(2)) != 0:
    problems.append("points are left undecided, or the report does not count them")
elif int(counts.group(1)) != len(points) or reasons[0].get("objects_count") != len(points):
    problems.append(f"{len(points)} points listed of {counts.group(1)}")
if not points or not all(point.startswith("differs ") for point in points):
    problems.append("no differing points are listed, or some listed points do not differ")
if problems:
    sys.exit("equiv-release: " + "; ".join(problems))

# golden cells
registers = {}
for cell, pins in re.findall(r"\\\$$\w*dff\w*\s+#\(.*?\)\s+(\S+)\s+\((.*?)\);", open(golden).read(), re.S):
    output = re.search(r"\.Q\(\s*\\?(\S+?)\s*\)", pins)
    if output:
        registers[cell] = output.group(1)

# points by register
bits = {}
for point in points:
    name = re.sub(r"\$$_\w+_$$", "", point.split(" ", 1)[1].rsplit(":", 1)[0])
    base, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
    bits.setdefault(registers.get(base, base), set()).add(index)
for base in sorted(bits):
    print(base, len(bits[base]))

wall = (result.get("resources") or {}).get("wall_s") or 0
print(f"equiv-release: {len(points)} points differ in {len(bits)} registers, none undecided, {wall:.0f} s",
      file=sys.stderr)
endef
export RELEASE_POINTS_PY

# LIST COMPARISON
# Arguments: the list of registers, the registers found, a folder for the sorted copies.
release_compare = awk 'NF {print $$1}' $(1) | sort > $(3)/listed.txt && \
    awk 'NF {print $$1}' $(2) | sort > $(3)/found.txt && \
    if cmp -s $(3)/listed.txt $(3)/found.txt; then \
      echo "equiv-release: the $$(wc -l < $(3)/found.txt) registers that differ are those of $(1)"; \
    else \
      comm -23 $(3)/listed.txt $(3)/found.txt | sed 's/^/listed, but equal: /'; \
      comm -13 $(3)/listed.txt $(3)/found.txt | sed 's/^/different, not listed: /'; \
      echo "equiv-release: the registers that differ are not those of $(1)"; exit 1; \
    fi

# Arguments: the checker's exit status, a report.
release_refused = if python3 -c "$$RELEASE_POINTS_PY" $(1) $(2) $(RELEASE_RUN)/in/rel11.v > /dev/null; then \
    echo "equiv-release-test: the reader took $(2) with exit $(1)"; exit 1; fi

# CHECK

# The key changes with the content of the inputs and the tools, not with dates, so that another RTL_FILES
# or a checkout laid anew runs the check again only where it has to.
RELEASE_INPUTS = $(RTL_FILES) tools/eqcheck/release_compare.yaml tools/release_compare.mk

$(RELEASE_DIR)/key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RELEASE_INPUTS); echo "base $(RELEASE_BASE) top $(TOP) lanes $(LANES)"; \
	   $(SYNTH) --version; $(EQUIV) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(RELEASE_DIFFERENT): $(RELEASE_DIR)/key | $(RELEASE_INPUTS)
	rm -rf $(RELEASE_DIR)/rel11 $(RELEASE_RUN) $@
	mkdir -p $(RELEASE_DIR)/rel11 $(RELEASE_RUN)/in
	git -C $(CURDIR) archive $(RELEASE_BASE) rtl | tar -x -C $(RELEASE_DIR)/rel11
	test -f $(RELEASE_DIR)/rel11/rtl/$(TOP).sv

# A paired job refuses a register without a partner, and u_ingest.read_arrive is new in 1.2. Release 1.1's
# copy gets the same register with nothing reading it, so that 1.1 behaves as before.
	sed -i 's/^  assign rd_data = mem_dout_q\[read_select\[1\]\];/  (* keep *) logic [1:0] read_arrive;\n  always_ff @(posedge clk) read_arrive <= mem_read_q;\n\n&/' \
	    $(RELEASE_DIR)/rel11/rtl/wfr_ingest.sv
	grep -q 'read_arrive <= mem_read_q' $(RELEASE_DIR)/rel11/rtl/wfr_ingest.sv

	files="$$(ls $(RELEASE_DIR)/rel11/rtl/*_pkg.sv) $$(ls $(RELEASE_DIR)/rel11/rtl/*.sv | grep -v '_pkg\.sv$$')"; \
	$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --findings $(RELEASE_RUN)/in/rel11.findings \
	    -o $(RELEASE_RUN)/in/rel11.v $$files > $(RELEASE_DIR)/rel11.log 2>&1 || { tail -20 $(RELEASE_DIR)/rel11.log; exit 1; }

# The checker takes word cells in the golden alone, so 1.2 goes in as generic gates from before the first
# optimisation of bits, with every register that something reads kept under its RTL name.
	$(SYNTH) -e "read_liberty {$(SLOW_LIBS)}" "read_rtl -top $(TOP) -parameter LANES=$(LANES) {$(RTL_FILES)}" \
	    "set_register_policy keep" "set_keep_registers" "set_thread_count $(RELEASE_THREADS)" \
	    "synthesize -dump blast=$(RELEASE_RUN)/in/rel12.gates.v -stop_after blast" > $(RELEASE_DIR)/rel12.log 2>&1 \
	    || { tail -20 $(RELEASE_DIR)/rel12.log; exit 1; }
	test -s $(RELEASE_RUN)/in/rel12.gates.v

	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(RELEASE_THREADS)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/eqcheck/release_compare.yaml > $(RELEASE_RUN)/job.yaml
	cd $(RELEASE_RUN) && $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; tail -1 $(RELEASE_RUN)/equiv.out; \
	    python3 -c "$$RELEASE_POINTS_PY" $$status $(RELEASE_RUN)/report.json $(RELEASE_RUN)/in/rel11.v > $@.partial
	mv $@.partial $@

equiv-release: $(RELEASE_DIFFERENT)
	$(call release_compare,$(RELEASE_LIST),$<,$(RELEASE_DIR))

# CHECK TESTS

equiv-release-test: $(RELEASE_DIFFERENT)
	rm -rf $(RELEASE_DIR)/test
	mkdir -p $(RELEASE_DIR)/test

	if ( $(call release_compare,$(RELEASE_SHORT_LIST),$<,$(RELEASE_DIR)/test) ) > $(RELEASE_DIR)/test/short.out 2>&1; then \
	  cat $(RELEASE_DIR)/test/short.out; echo "equiv-release-test: $(RELEASE_SHORT_LIST) passed"; exit 1; fi
	cat $(RELEASE_DIR)/test/short.out
	grep -qxF 'different, not listed: $(RELEASE_SHORT_MISSING)' $(RELEASE_DIR)/test/short.out

# Reports that the reader must refuse
	$(call release_refused,1,$(RELEASE_RUN)/report.json)
	$(call release_refused,0,$(RELEASE_RUN)/report.json)
	sed 's/and 0 are not decided/and 3 are not decided/' $(RELEASE_RUN)/report.json > $(RELEASE_DIR)/test/undecided.json
	$(call release_refused,2,$(RELEASE_DIR)/test/undecided.json)
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['reasons'][0]['objects'].pop(); \
	    json.dump(report, open(sys.argv[2], 'w'))" $(RELEASE_RUN)/report.json $(RELEASE_DIR)/test/short_list.json
	$(call release_refused,2,$(RELEASE_DIR)/test/short_list.json)
	head -c 1000 $(RELEASE_RUN)/report.json > $(RELEASE_DIR)/test/cut.json
	$(call release_refused,2,$(RELEASE_DIR)/test/cut.json)
	@echo "equiv-release-test: the short list and five bad reports were refused"
