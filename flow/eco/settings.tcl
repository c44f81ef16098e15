# Release 1.1 ECO settings of propus_bme

# Cones taken from the patched netlist: the gated ports, and the registers whose own next-state
# logic changed. Those are the register side's request, dirty bit, acknowledge and read data,
# which follow the new acceptance of accesses, and the acknowledge's synchronizer, which now
# leaves reset high.
set eco_cone_ports {fill_ready initial_ready refined_valid config_ack}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend eco_cone_ports config_rdata\[$bit\]
}
set eco_cone_pins {
  u_config.dirty$*/D
  u_config.update_request$*/D
  u_config.config_ack$*/D
  u_config.config_rdata*/D
  u_acknowledge_sync.first_stage$*/D
  u_acknowledge_sync.second_stage$*/D
}

# Registers that release 1.1 adds: the register reset's synchronizer on core_clk and its hold flop
set eco_new_registers {
  u_config_reset_sync.first_stage_n$_DFF_PN0_
  u_config_reset_sync.second_stage_n$_DFF_PN0_
  config_reset_hold_n$_DFF_P_
}

# Registers that release 1.1 removes, with the value that the 1.0 logic reads from each from now
# on. The core's copy holds a complete set from every reset on, so it counts as configured. The
# equivalence proof against the patched netlist checks each value.
set eco_constants {
  u_config_core.core_configured$_DFFE_PP_ 1
  u_configured_sync.first_stage$_DFF_P_ 1
  u_configured_sync.second_stage$_DFF_P_ 1
}

# The core side of the configuration moves from the core reset to the hold flop after the register
# reset's new synchronizer. The core reset is (test_mode ? core_rst_n : the stage's value), and the
# new one is the hold flop's value in every mode, so the pin becomes the hold flop's value and the
# stage's QN its QN. A leading ! is the complement, by a new inverter.
set eco_reset_targets {u_config_core.* u_request_sync.*}
set eco_reset_sources {
  core_rst_n !config_reset_hold_n$_DFF_P_/QN
  u_core_reset_sync.second_stage_n$_DFF_PN0_/QN config_reset_hold_n$_DFF_P_/QN
}

# Inputs whose every load moves behind a gate: initial_valid reaches the sequencer only while the
# hold flop's value or test_mode is 1
set eco_gated_inputs {
  initial_valid {!config_reset_hold_n$_DFF_P_/QN test_mode}
}

# New registers hang on the clock leaf of a register of their clock beside their loads
set eco_clock_leaves {
  core_clk u_core_reset_sync.second_stage_n$_DFF_PN0_
  reg_clk u_reg_reset_sync.second_stage_n$_DFF_PN0_
}

# The gate sits on initial_valid's path into the sequencer, which has 450 ps of the period, so it
# is the fast flavour
set eco_gate_cell OA21x2_ASAP7_75t_SL

# Removal of the synchronizer stages in the test modes (ps), on the routed ECO's extraction. On
# placement estimates a margin of 25 ps still left 7 ps missing at FF in sign-off (run 038). Each
# delay cell counts as the route's hold step.
set eco_clear_pins {u_core_reset_sync.*/RESETN u_reg_reset_sync.*/RESETN u_config_reset_sync.*/RESETN}
set eco_clear_count 6
set eco_clear_margin 10.0
set eco_clear_rounds 8
