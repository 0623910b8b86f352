kind = "block"
kit = "ihp-sg13g2"
cells = 210000                      # ceiling, twice the planned 105,000 instances

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# CLOCKS BY MODE

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.84                    # 127.5 MHz
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 15.68                   # AXI4-Lite, core clock divided by two
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.24]

# PORTS

[[timing.port]]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["s_axis_rec_*", "m_axis_flush_*", "lite_phase"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# GOALS

# The outline frozen with the RTL: 62% of 1,566,462 um2 of cells and 1,576,256 um2 of macros at 3:2,
# a die of 2777.76 x 1859.76 um (5,165,967 um2). It stays within the 7 mm2 ceiling.
[[goal]]
figure = "die_area_um2"
min = 5160000
max = 5170000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55

[[goal]]
figure = "bench_points_per_lane_cycle"
min = 0.98

[[goal]]
figure = "bench_beats_per_cycle"
min = 0.98
