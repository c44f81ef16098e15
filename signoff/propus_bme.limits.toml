# Propus-BME: the specification's targets for the one level, propus_bme.
# Outline (goal on die_area_um2) joins at RTL freeze.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw = { fakeram7_64x256 = 5.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks, by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["initial_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["refined_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.360]

# Register port, both modes

[[timing.port]]
name = ["config_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports, both modes

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Functional ports during scan shift

[[timing.port]]
name = ["fill_*", "initial_*", "refined_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the sustained workload
# (bench lines 'FIGURE cycles_per_block N' and 'FIGURE latency_cycles N')

[[goal]]
figure = "bench_cycles_per_block"
max = 106

[[goal]]
figure = "bench_latency_cycles"
max = 109
