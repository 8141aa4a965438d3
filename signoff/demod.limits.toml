# demod limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# twice the 32,000 cells first planned; the trial synthesis found 88,000,
# under the size ratio's ceiling of 96,000
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# port budgets, both directions of each bus
[[timing.port]]
name = "s_sym_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_own_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "m_llr_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# 16APSK throughput from the workload run
[[goal]]
figure = "bench_cycles_per_symbol"
max = 8.0

# outline fixed at RTL freeze: die 1475.52 x 2354.94 um, 1.6:1 at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 3474800
