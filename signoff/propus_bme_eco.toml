# Sign-off of release 1.1 of propus_bme: the functional ECO on the routed database of release 1.0
include = "signoff/propus_bme.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/propus_bme.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The ECO starts from the final layout of release 1.0. The cells it removes are the three
# registers that 1.1 drops and the gates and buffers that only they, or the replaced cones, fed.
# flow/eco/frozen_except.py copies them from build/eco/layout/reports/edit.cells.txt. The register reset's new
# synchronizer and its hold flop are new sinks of the core_clk tree.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed cells, written by flow/eco/frozen_except.py from the edit stage's report
  '_052545_', '_052546_', '_052547_', '_052548_', '_052549_', '_052550_', '_052551_', '_052552_',
  '_052553_', '_052554_', '_052555_', '_052556_', '_052557_', '_052558_', '_052559_', '_052560_',
  '_052561_', '_052562_', '_052563_', '_052564_', '_052565_', '_052566_', '_052567_', '_052568_',
  '_052569_', '_052570_', '_052571_', '_052572_', '_052573_', '_052574_', '_052575_', '_052576_',
  '_052646_', '_052648_', '_052650_', '_052651_', '_053532_', '_054533_', '_056184_', '_056187_',
  '_056193_', '_056194_', '_056195_', '_056199_', '_056200_', '_056201_', '_060706_', '_086289_',
  '_086381_', '_086544_', '_086545_', '_086546_', '_086547_', '_086548_', '_086553_', '_086554_',
  '_086555_', '_086556_', '_086557_', '_086558_', '_086559_', '_086560_', '_086561_', '_086562_',
  '_086563_', '_086564_', '_086565_', '_086566_', '_086567_', '_086568_', '_086569_', '_086570_',
  '_086571_', '_086572_', '_086573_', '_086574_', '_086575_', '_086576_', '_086577_', '_086578_',
  '_086579_', '_086580_', '_086581_', '_086582_', '_086583_', '_086584_', '_086585_', '_086586_',
  '_086587_', '_086588_', '_086589_', '_086590_', '_086591_', '_086592_', '_086593_', '_086594_',
  '_086595_', '_086596_', '_086597_', '_086598_', '_086599_', '_086600_', '_086601_', '_086602_',
  '_086603_', '_086604_', '_086605_', '_086606_', '_086607_', '_086608_', '_086609_', '_086610_',
  '_086611_', '_086612_', '_086613_', '_086614_', '_086615_', '_086616_', '_086617_', '_086618_',
  '_086619_', '_086620_', '_086621_', '_086622_', '_086623_', '_086624_', '_086625_', '_086626_',
  '_086627_', '_086628_', '_086629_', '_086630_', '_086631_', '_086632_', '_086633_', '_086634_',
  '_086635_', '_086636_', '_086637_', '_086638_', '_086639_', '_086640_', '_086641_', '_086642_',
  '_086643_', '_086644_', '_086645_', '_086646_', '_086647_', '_086648_', '_086649_', '_086650_',
  '_086651_', '_086652_', '_086653_', '_086654_', '_086655_', '_086656_', '_086657_', '_086658_',
  '_086659_', '_086660_', '_086661_', '_086662_', '_086663_', '_086664_', '_086665_', '_086666_',
  '_086667_', '_086668_', '_086669_', '_086670_', '_086671_', '_086672_', '_086673_', '_086674_',
  '_086675_', '_086676_', '_086677_', '_086678_', '_086679_', '_086680_', '_086681_', '_086682_',
  '_086683_', '_086684_', '_086685_', '_086686_', '_086687_', '_086688_', '_086689_', '_086690_',
  '_086691_', '_086692_', '_086693_', '_086694_', '_086695_', '_086696_', '_086697_', '_086698_',
  '_086699_', '_086700_', '_086701_', '_086702_', '_086703_', '_086704_', '_086705_', '_086706_',
  '_086707_', '_086708_', '_086709_', '_086710_', '_086711_', '_086712_', '_086713_', '_086714_',
  '_086715_', '_086716_', '_086717_', '_086718_', '_086719_', '_086720_', '_086746_', '_086779_',
  '_086780_', '_086785_', '_086810_', '_086895_', '_086896_', '_087017_', 'hold10908',
  'rebuffer1072', 'rebuffer3197', 'rebuffer3198', 'rebuffer4266', 'rebuffer4851', 'rebuffer5818',
  'u_config.config_rdata\[28\]$_DFF_P__5323', 'u_config.config_rdata\[29\]$_DFF_P__5322',
  'u_config_core.core_configured$_DFFE_PP_', 'u_configured_sync.first_stage$_DFF_P_',
  'u_configured_sync.second_stage$_DFF_P_',
  # end of the removed cells
  "u_config_reset_sync.*", "config_reset_hold_n*",
]
reason = "the ECO removes the registers that release 1.1 drops and the logic that only they or the replaced cones fed, and adds the register reset's synchronizer and hold flop on core_clk"

# Goals of the ECO, set once run 040 had counted the change
# No cell of release 1.0 moves or changes size, because the ECO locks and don't-touches them all.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 350 cells were added, most of them the copied cones of the register side's read data, whose
# read multiplexer could not be kept, then the three new flops, the copied reset cells, the
# port gates, the initial_valid gate, ties, repair buffers of the new nets and the delay cells
# ahead of the synchronizer clears. The bound leaves a quarter for a rerun that repairs or places
# them differently, and catches an ECO that grows into a resynthesis.
[[goal]]
figure = "cells_added"
max = 440

# The three registers that 1.1 drops and the 239 cells that only they or the replaced cones fed,
# the old read multiplexer among them
[[goal]]
figure = "cells_removed"
max = 250

# 966 nets were routed again, with the same quarter on top
[[goal]]
figure = "nets_rerouted"
max = 1200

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
