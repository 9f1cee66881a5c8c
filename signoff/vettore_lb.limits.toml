kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "replay_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 1.2

# GOALS
[[goal]]
figure = "bench_replay_uops_per_ns"
min = 7.2

[[goal]]
figure = "bench_max_hit_to_replay_cycles"
max = 4

[[goal]]
figure = "macro_area_um2"
min = 2340.0

# outline at RTL freeze, 1.6:1 at 48% starting utilization (die 194.13 x 123.12 um)
[[goal]]
figure = "die_area_um2"
max = 23902.0
