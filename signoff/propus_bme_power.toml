# Sign-off of release 1.2.1 of propus_bme: the SRAM clock gating ECO of release 1.2 on the routed
# database of release 1.1, with power and drop judged at the block rate
include = "signoff/propus_bme.limits.toml"
design = "eco/design-1.2.json"

[files]
synth = "build/power/synth/propus_bme.v"
def = "build/power/layout/final.def"
gds = "build/power/layout/final.gds"

# The ECO starts from the final layout of release 1.1 and keeps all of it but the SRAM clocks. Each
# SRAM's leaf buffer of 1.1 makes way for the gate, which takes its clock from the same parent net
# and drives the SRAM's clock pin by a new net, so the leaf buffers and their nets go and the SRAM
# clock sinks change driver. The delay cells go ahead of SRAM inputs.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the ten leaf buffers of release 1.1 that the gates replace
  'clkbuf_leaf_123_core_clk',
  'clkbuf_leaf_124_core_clk',
  'clkbuf_leaf_137_core_clk',
  'clkbuf_leaf_139_core_clk',
  'clkbuf_leaf_150_core_clk',
  'clkbuf_leaf_154_core_clk',
  'clkbuf_leaf_156_core_clk',
  'clkbuf_leaf_157_core_clk',
  'clkbuf_leaf_35_core_clk',
  'clkbuf_leaf_36_core_clk',
  # the gates, and the SRAMs, whose clock sinks change driver; the check names a sink by its
  # instance, and the goal on moved cells still counts a moved SRAM
  "*u_sram_gate*",
  "*u_sram.u_macro",
]
reason = "release 1.2 replaces each SRAM's leaf buffer of the core_clk tree by the SRAM's clock gate, which drives the SRAM's clock pin from the same parent net; the delay cells ahead of SRAM inputs are new cells outside the tree"

# Goals of the ECO, set from the trial (run 046) and the power breakdown (run 045) before the
# ECO's first whole sign-off run. No cell of release 1.1 moves or changes size, because the ECO
# locks and don't-touches them all.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial added ten gates and 23 delay cells ahead of SRAM inputs left short of 5 ps of hold at
# FF. The bound leaves room for a few more delay cells, and catches an ECO that repairs widely.
# The seven that sign-off's reading of the first ECO layout added (run 047) fill that room.
[[goal]]
figure = "cells_added"
max = 40

# The ten leaf buffers that the gates replace
[[goal]]
figure = "cells_removed"
max = 10

# The trial routed 80 nets again by its own count. Sign-off counts 402 on the same edit, since the
# router moves neighbouring wires, and the bound leaves a quarter on top.
[[goal]]
figure = "nets_rerouted"
max = 500

# Power and drop are judged at the block rate, over the steady part of the workload run. Run 048
# read 106.3 mW on this layout over a window half a cycle later than the bench's, and the bound
# leaves 1.7 mW, as release 1.2 left above its estimate. The whole run's average (92.9 mW) is
# below it, so a run that lost the window would pass this goal but not those on the window.
[[goal]]
figure = "power_mw"
max = 108.0

# The window below is the bench's steady part, from the edge that takes the fifth vector of the
# workload run to the edge that takes its last (19 blocks at 96 cycles). These fail when the bench
# moves its steady part more than one core_clk period away from the window.
[[goal]]
figure = "bench_steady_start_ns"
min = 963.994
max = 965.812

[[goal]]
figure = "bench_steady_end_ns"
min = 2622.010
max = 2623.828

# SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["build/power/src/model/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["build/power/src/constraints/propus_bme.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/power/src/constraints/propus_bme.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/power/src/constraints/propus_bme.capture.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["config_wdata[28]", "config_wdata[29]", "config_wdata[30]", "config_wdata[31]"]
reason = "no register has bits 31 to 28: THRESHOLD holds its two 12-bit fields at 11:0 and 27:16, and a weight is 16 bits"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.update_request", "u_config_core.update_acknowledge"]
gated_by = ["config_reset_hold_n"]
reason = "the four-phase request and acknowledge of the configuration copy, each through a two-flop synchronizer; the request synchronizer takes the register reset from the flop after its core-side synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_weight", "u_config.held_threshold_low", "u_config.held_threshold_high"]
to = ["u_config_core.weight", "u_config_core.threshold_low", "u_config_core.threshold_high"]
reason = "held words are stable while the request is high; the core copies them only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage_n", "u_core_reset_sync.second_stage_n"]
modes = ["func"]
reason = "core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first_stage_n", "u_reg_reset_sync.second_stage_n", "u_config_reset_sync.first_stage_n", "u_config_reset_sync.second_stage_n"]
modes = ["func"]
reason = "register reset pin into its reset synchronizers, one on reg_clk for the register side and one on core_clk for the core side of the configuration"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the bypass makes each reset pin a synchronous reset input of the flops behind it, timed against its test clock (reg_rst_n against both) with its hold check, and the synchronizer stages' recovery and removal are timed too"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset assertion reaches the synchronous resets at once through each synchronizer's clear; a flop that samples the change may be unsettled for one cycle and takes its reset value at the next edge while the reset is held, and the ports are held low by the synchronizer stages meanwhile; the core side of the configuration takes the register reset from a flop after its synchronizer; release is synchronous"

# Workload for power, over the steady part that the bench prints
[power]
workload = "test=workload"
from_ns = 964.903
to_ns = 2622.919

# Faults of the SRAM clock gates, which the testbench's SRAM clock check must catch
[[fault]]
patch = "tests/power/sram_gate_always_enabled.patch"
fails = "bench"

[[fault]]
patch = "tests/power/sram_gate_enable_early.patch"
fails = "bench"

[[fault]]
patch = "tests/power/sram_gate_scan_enable_low.patch"
fails = "bench"

[[fault]]
patch = "tests/power/sram_gate_enable_late.patch"
fails = "bench"
