include = ["signoff/maracas_wfr.limits.toml", "signoff/feed_$feed.toml"]
design = "design.json"
patience = 3                        # about 100,000 cells flat

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan data pins are timed in func like the control pins beside them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.9]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SUPPLY FEED
# The chip feeds each supply net at the crossings of its TopMetal2 straps with the block's TopMetal1 straps
# (feed = "crossings"); feed = "ends" feeds each strap at its two ends only, as a bound.
[vars]
feed = "crossings"

# ACTIVITY FOR POWER
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# BUILT FILES
[files]
synth = "build/synth/maracas_wfr.v"
def = "build/flow/8_patch.def"
gds = "build/flow/8_patch.gds"

# START OF THE PATCH
# Release 1.5 is release 1.4's routed layout with two gates added in the register block (flow/patch.tcl). Every
# cell of release 1.4 keeps its place, the clock tree its cells, places and sinks, and the top metals their
# wires; the ports, pins and outline are release 1.4's.
[frozen]
start = "build/releases/1.4/build/flow/7_eco.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "release 1.5 repairs the register block's handshake on release 1.4's layout"

# DECKS
# Over 10,000 cells the kit's extra rules are left out, as at a release.
[decks]
extra_rules = false

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "each reset passes a two-flop synchronizer in its own domain, on assertion and release"

[[crossing]]
scheme = "static"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "both resets are held inactive by case analysis while scan shifts"

# RELEASE 1.3: SPEED GRADE
# Release 1.3 is the 135 MHz grade: the core clock's period is at most 7.40 ns. The locked limits' 7.84 ns is
# the longest period allowed.
[[goal]]
figure = "period_ns"
max = 7.40

# CYCLES, POWER AND ENERGY
# The bench's workload takes 27,670 cycles and draws at 0.9974 points a lane cycle, 1.0 beats a cycle and 0.9932
# of the predicted drawing rate. The cycle count is exact: a change that moves it must state the new figure.
# The workload's energy stays within release 1.2's goal, 90% of release 1.1's 22,546 nJ at typical. Its power,
# at the 7.40 ns clock that sign-off runs the workload at, is held to release 1.2's 93.5 mW times 135 / 127.5;
# with the cycles fixed, the two goals agree.
[[goal]]
figure = "bench_cycles"
min = 27670
max = 27670

[[goal]]
figure = "bench_points_per_lane_cycle"
min = 0.9974

[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

# The drawing rate against the predicted clocks also catches a slow span or beat generator that the two locked
# figures exclude from their own denominators.
[[goal]]
figure = "bench_draw_rate"
min = 0.9932

[[goal]]
figure = "power_mw"
max = 99.0

[[goal]]
figure = "workload_energy_nj"
max = 20290

# FAULTS
# One more register in front of each histogram bank moves every write commit from edge 5 to edge 6; the bench's
# commit race must catch it.
[[fault]]
patch = "tests/faults/hist_extra_stage.patch"
fails = "bench"

# A saturation event judged on the word read from the macro, not on the word after the bypass mux, misses hits
# forwarded from a write in flight; the hazard run's back-to-back hits on a word that reaches 65,535 must catch it.
[[fault]]
patch = "tests/faults/saturated_stale_compare.patch"
fails = "bench"
