include = ["signoff/maracas_wfr.limits.toml", "signoff/feed_$feed.toml"]
design = "eco/design.json"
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
synth = "build/eco/synth/maracas_wfr.v"
def = "build/eco/flow/8_saturated.def"
gds = "build/eco/flow/8_saturated.gds"

# FROZEN LAYOUT
# Release 1.0's routed design as make rebuilds it. Only the new registers, as sinks of the clock tree, may show
# as changed; the new gates and buffers are bounded by the goals below.
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_hist.gen_bank[0].u_bank.saturated$_DFF_P_",
  "u_hist.gen_bank[1].u_bank.saturated$_DFF_P_",
  "u_hist.gen_bank[2].u_bank.saturated$_DFF_P_",
  "u_hist.gen_bank[3].u_bank.saturated$_DFF_P_",
  "u_hist.gen_bank[4].u_bank.saturated$_DFF_P_",
  "u_hist.gen_bank[5].u_bank.saturated$_DFF_P_",
  "u_hist.gen_bank[6].u_bank.saturated$_DFF_P_",
  "u_hist.gen_bank[7].u_bank.saturated$_DFF_P_",
  "u_hist.saturated_half[0]$_DFF_P_",
  "u_hist.saturated_half[1]$_DFF_P_",
  "u_hist.saturated$_DFF_P_",
  "u_regs.pending[6]$_DFF_P_",
  "u_regs.sticky[6]$_DFF_P_",
]
reason = "the thirteen registers of the saturation event are new sinks of the clock tree"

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

# THROUGHPUT
# The drawing rate against the predicted clocks catches a slow span or beat generator that the two locked
# figures exclude from their own denominators.
[[goal]]
figure = "bench_draw_rate"
min = 0.98

# ECO GOALS
# No start cell moves, is resized or is removed. Cells added and nets routed again stay within twice the plan
# of the run record Release 1.1 ECO (46 cells, 137 nets).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 92

[[goal]]
figure = "nets_rerouted"
max = 274

# FAULTS
# A saturation event judged on the word read from the macro, not on the word after the bypass mux, misses hits
# forwarded from a write in flight; the hazard run's back-to-back hits on a word that reaches 65,535 must catch
# it. The patch plants it in the patched copy in the build folder.
[[fault]]
patch = "tests/faults/saturated_stale_compare.patch"
fails = "bench"
