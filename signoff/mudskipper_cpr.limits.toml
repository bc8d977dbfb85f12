# Mudskipper-CPR sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 104,000 cells, as a ceiling
cells = 208000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West edge, frame-sync neighbour, against the balanced leaf clock
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_pct = [9.6, 65.0]

[[timing.port]]
name = ["freq_*"]
modes = ["func"]
output_pct = [0.0, 65.0]

# East edge, soft demapper
[[timing.port]]
name = ["dem_*"]
modes = ["func"]
output_ns = [0.0, 2.8]

# South edge, AHB-Lite on clk_fabric
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

# Scan ports in every mode, and every port in shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput of one lane in the sustained workload
[[goal]]
figure = "bench_lane_msym_per_s"
min = 160.0

# Outline fixed at RTL freeze: 61% starting utilization of the revision 1.1
# synthesis (run K4) at 1.4:1 gives a die of 2554.56 x 1837.08 um (4,692,931 um2)
[[goal]]
figure = "die_area_um2"
min = 4692500.0
max = 4693500.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.372
max = 1.428
