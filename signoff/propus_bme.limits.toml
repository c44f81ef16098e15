# Propus-BME: the specification's targets for the one level, propus_bme.
# Modes: func (scan_en and test_mode low), shift (both high), capture (test_mode
# high, scan_en free, both clocks at the tester rate).

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells. Sign-off allows 1.5 times this setting,
# so 66,700 puts the ceiling at twice the plan, about 100,000.
cells = 66700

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
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "capture"]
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

# Register port, every mode

[[timing.port]]
name = ["config_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in every mode. scan_en is held by case analysis in func and shift,
# so its budget binds in capture, where it switches at the tester rate.

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Resets in the test modes, where the bypass makes them data inputs

[[timing.port]]
name = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]

# Functional ports in the test modes

[[timing.port]]
name = ["fill_*", "initial_*", "refined_*"]
modes = ["shift", "capture"]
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

# Outline at RTL freeze: 4:1 at 48% starting utilization (7,390 um2 of synthesized
# cells and 15,561 um2 of SRAM give a 437.2 x 109.4 um core and a 441.6 x 113.7 um die)

[[goal]]
figure = "die_area_um2"
max = 50200
