# Release 1.2 ECO settings of propus_bme

# The SRAM's clock gate. It drives the 25 fF clock pin about as fast as the BUFx12 leaf buffers of
# release 1.1 do, at every corner, so it can take a leaf buffer's place in the tree.
set power_gate_cell ICGx8DC_ASAP7_75t_L

# Names of the new cells and nets, by group and bank
set power_gate_name {g_group\[%d\].g_bank\[%d\].u_bank.u_sram_gate.u_cell}
set power_gated_net {g_group\[%d\].g_bank\[%d\].u_bank.sram_clock}

# The gate's enable is the bank's chip enable, which the SRAM's ce_in takes, and its test enable
# is the scan enable of the bank's other gate
set power_stack_gate {g_group\[%d\].g_bank\[%d\].u_bank.u_stack_gate.u_cell}

# Delay cell for the SRAM inputs that the gate's later clock leaves short of hold
set power_delay_cell HB1xp67_ASAP7_75t_R

# The centre channel between the two groups has no 2.6 um gap within 35 um of the two innermost
# SRAM clock pins, so their gates are the largest single-height cell that fits the gaps there.
set power_gate_cells {
  0.4 ICGx5_ASAP7_75t_L
  1.4 ICGx5_ASAP7_75t_L
}

# SRAM inputs that take a delay cell ahead of the pin: those that the trial left short of 5 ps
# of hold at FF with the gates in place (run 046), then those that sign-off's extraction read
# under 5 ps on the first ECO layout (run 047), since the two extractions differ by up to 10 ps
# at a pin
set power_delay_pins {
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[0]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[12]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[23]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[59]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[87]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[95]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[115]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[129]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[133]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[136]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[146]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[156]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[164]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[177]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[205]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[209]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[210]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[233]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[254]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/we_in
  g_group[1].g_bank[4].u_bank.u_sram.u_macro/wd_in[8]
  g_group[1].g_bank[4].u_bank.u_sram.u_macro/wd_in[60]
  g_group[1].g_bank[4].u_bank.u_sram.u_macro/wd_in[223]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[3]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[151]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[19]
  g_group[1].g_bank[4].u_bank.u_sram.u_macro/wd_in[194]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[94]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[229]
  g_group[0].g_bank[4].u_bank.u_sram.u_macro/wd_in[194]
}
