# GADWALL-HTF on ASAP7, the metal-only ECO on the frozen gadwall_asap7: the specification's limits, unchanged
kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock 1.06 GHz, configuration clock 530 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# hits from the link decoder: 45% of the core period
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.424]

# candidates to the sector sorter: 40% of the core period
[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 0.377]

# AXI4-Lite: 50% of the configuration period
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.943]
output_ns = [0.0, 0.943]

# scan data: 50% of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# one region every 40 cycles, sustained
[[goal]]
figure = "bench_region_cycles"
max = 40

# last hit in to last candidate out, over every bench run
[[goal]]
figure = "bench_max_latency_cycles"
max = 36

# outline fixed at RTL freeze: the 4:3 bounding box of the L (110.484 x 82.890 um) at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9158.5
