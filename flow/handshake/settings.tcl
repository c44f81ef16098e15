# Release 1.3 ECO settings of propus_bme

# The request into the core side crosses only while the register side's port is open, as the
# other port gates do: D = old D & (stage_n | test_mode). The stage's flop has only QN, so an
# inverter gives stage_n.
set handshake_root_pin {u_request_sync.first_stage$_DFF_P_/D}
set handshake_stage_pin {u_reg_reset_sync.second_stage_n$_DFF_PN0_/QN}
set handshake_inverter_cell INVx2_ASAP7_75t_L
set handshake_inverter_name eco_request_stage
set handshake_inverter_net eco_request_stage_net
set handshake_gate_cell OA21x2_ASAP7_75t_L
set handshake_gate_name eco_request_open
set handshake_gate_net eco_request_open_net
