# Sign-off of release 1.3 of propus_bme: the request gate of the configuration handshake, as an ECO
# on the routed database of release 1.2, with power and drop judged at the block rate as in 1.2.1
include = "signoff/propus_bme.limits.toml"
design = "eco/design-1.3.json"

[files]
synth = "build/handshake/synth/propus_bme.v"
def = "build/handshake/layout/final.def"
gds = "build/handshake/layout/final.gds"

# The ECO starts from the final layout of release 1.2 and adds an inverter and a gate ahead of the
# request synchronizer's first stage. No cell of 1.2 moves, changes size or goes, and the clock tree
# is untouched.
[frozen]
start = "build/power/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The gate and the inverter that gives the synchronizer stage's true value
[[goal]]
figure = "cells_added"
max = 2

# The ECO routes five nets again by its own count. Sign-off counted four times the ECO's own count on
# release 1.2, since the router moves neighbouring wires, and the bound allows ten times.
[[goal]]
figure = "nets_rerouted"
max = 50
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
model = ["build/handshake/src/model/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["build/handshake/src/constraints/propus_bme.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/handshake/src/constraints/propus_bme.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/handshake/src/constraints/propus_bme.capture.sdc"]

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
gated_by = ["config_reset_hold_n", "u_reg_reset_sync.second_stage_n"]
reason = "the four-phase request and acknowledge of the configuration copy, each through a two-flop synchronizer; the request synchronizer takes the register reset from the flop after its core-side synchronizer, and the request crosses only while the register side's reset synchronizer is released, whose stage falls as the pin does"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset_sync.second_stage_n"]
to = ["u_request_sync.first_stage"]
modes = ["func"]
reason = "the register side's reset synchronizer closes the configuration request into the core side: its stage falls with reg_rst_n and rises at the register side's release while the request is low, so the gated request changes with one input at a time and is taken by the request's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_weight", "u_config.held_threshold_low", "u_config.held_threshold_high"]
to = ["u_config_core.weight", "u_config_core.threshold_low", "u_config_core.threshold_high"]
reason = "held words change only when the register side is idle, after the core has seen the request fall, or at a register reset one reg_clk edge after the request has dropped; the core copies them only on the synchronized request, which the register side's reset synchronizer closes when reg_rst_n falls, and a copy taken while a reset changes them is replaced by the core side's own reset before any block can use it"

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
patch = "tests/handshake/sram_gate_always_enabled.patch"
fails = "bench"

[[fault]]
patch = "tests/handshake/sram_gate_enable_early.patch"
fails = "bench"

[[fault]]
patch = "tests/handshake/sram_gate_scan_enable_low.patch"
fails = "bench"

[[fault]]
patch = "tests/handshake/sram_gate_enable_late.patch"
fails = "bench"

# The request without its gate, which the short register reset runs must catch
[[fault]]
patch = "tests/handshake/request_gate_removed.patch"
fails = "bench"
