# Sign-off of release 1.1 of propus_bme: the functional ECO on the routed database of release 1.0
include = "signoff/propus_bme.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/propus_bme.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The ECO starts from the final layout of release 1.0. The cells it removes are the four
# registers that 1.1 drops and the gates and buffers that only they, or the old port gates and
# cones, fed, as build/eco/layout/reports/edit.cells.txt lists them. The register reset's new
# synchronizer and its hold flop are new sinks of the core_clk tree.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_052545_", "_052546_", "_052547_", "_052548_", "_052549_", "_052550_", "_052551_", "_052552_",
  "_052553_", "_052554_", "_052555_", "_052556_", "_052557_", "_052558_", "_052559_", "_052560_",
  "_052561_", "_052562_", "_052563_", "_052564_", "_052565_", "_052566_", "_052567_", "_052568_",
  "_052569_", "_052570_", "_052571_", "_052572_", "_052573_", "_052574_", "_052575_", "_052576_",
  "_052646_", "_052648_", "_052650_", "_052651_", "_053532_", "_056202_", "_060706_", "_086742_",
  "_086743_", "_086749_", "_086779_", "_086780_", "_086785_", "_086808_", "_086810_", "_086895_",
  "_086896_", "hold10908", "rebuffer3197", "rebuffer3198", "rebuffer4266", "rebuffer5818",
  "u_config.copy_done$_DFFE_PP_", "u_config_core.core_configured$_DFFE_PP_",
  "u_configured_sync.first_stage$_DFF_P_", "u_configured_sync.second_stage$_DFF_P_",
  "u_config_reset_sync.*", "config_reset_hold_n*",
]
reason = "the ECO removes the registers that release 1.1 drops and the logic that only they or the replaced cones fed, and adds the register reset's synchronizer and hold flop on core_clk"

# Goals of the ECO, set once run 039 had counted the change
# No cell of release 1.0 moves or changes size, because the ECO locks and don't-touches them all.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 160 cells were added: 124 by the edit (104 copied cone cells, the three new flops, eleven copied
# reset cells, the initial_valid gate, an inverter and four ties), the repair buffers of the new
# nets and 14 delay cells ahead of the synchronizer clears. The bound leaves a quarter for a
# rerun that places them differently, and catches an ECO that grows into a resynthesis.
[[goal]]
figure = "cells_added"
max = 200

# The four registers that 1.1 drops and the 54 gates that only they or the replaced cones fed
[[goal]]
figure = "cells_removed"
max = 58

# 328 nets were routed again, with the same quarter on top
[[goal]]
figure = "nets_rerouted"
max = 410

# SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/model/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/propus_bme.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/propus_bme.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco/src/constraints/propus_bme.capture.sdc"]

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

# Workload for power
[power]
workload = "test=workload"
