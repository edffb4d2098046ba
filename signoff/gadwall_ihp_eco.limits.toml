# GADWALL-HTF on IHP SG13G2, the metal-only ECO on the frozen gadwall_ihp: the specification's limits, unchanged
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock 175 MHz, configuration clock 87.5 MHz, scan shift 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.17]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.17]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.17]

# hits from the link decoder: 45% of the core period
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 2.57]

# candidates to the sector sorter: 40% of the core period
[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 2.29]

# AXI4-Lite: 50% of the configuration period
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

# scan data: 50% of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# one region every 40 cycles, sustained
[[goal]]
figure = "bench_region_cycles"
max = 40

# last hit in to last candidate out, over every bench run
[[goal]]
figure = "bench_max_latency_cycles"
max = 36

# outline fixed at RTL freeze: the 4:3 bounding box of the L (1,337.280 x 1,001.700 um) at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1339560
