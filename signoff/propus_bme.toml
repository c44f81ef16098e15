# Sign-off of propus_bme, the one flat level.
include = "signoff/propus_bme.limits.toml"
design = "design.json"

[files]
synth = "build/synth/propus_bme.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/propus_bme.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/propus_bme.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/propus_bme.capture.sdc"]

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
from = ["u_config.update_request", "u_config_core.core_configured", "u_config_core.update_acknowledge"]
reason = "the four-phase request and acknowledge of the configuration copy, and the core's configured status, each through a two-flop synchronizer"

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
to = ["u_reg_reset_sync.first_stage_n", "u_reg_reset_sync.second_stage_n"]
modes = ["func"]
reason = "register reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage_n", "u_core_reset_sync.second_stage_n"]
modes = ["shift", "capture"]
reason = "core reset pin into the clears of its synchronizer stages, whose recovery and removal the test modes leave untimed because the stages then feed only the bypass's unselected input; the bypass itself is timed as a data input"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first_stage_n", "u_reg_reset_sync.second_stage_n"]
modes = ["shift", "capture"]
reason = "register reset pin into the clears of its synchronizer stages, untimed in the test modes for the same reason"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset assertion reaches the synchronous resets at once through each synchronizer's clear; a flop that samples the change may be unsettled for one cycle and takes its reset value at the next edge while the reset is held, and every ready, valid and acknowledge port is held low by the synchronized reset meanwhile; release is synchronous"

# Workload for power
[power]
workload = "test=workload"
