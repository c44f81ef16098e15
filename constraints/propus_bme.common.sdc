# Constraints of propus_bme shared by both modes (ps, fF). The mode file sets core_period and scan_shift.

set reg_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
if {$scan_shift} {
    # Shift mode: scan enable is held high, since this mode times the chains alone
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the reset synchronizers are bypassed, as the tester drives the resets
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode: test_mode is low in operation. scan_en stays free, so that the flow
    # times and repairs the shift paths in this mode too.
    set_case_analysis 0 [get_ports test_mode]
}

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays and its setup and hold checks get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Register port on reg_clk
set config_inputs [get_ports -filter "direction == input" config_*]
set config_outputs [get_ports -filter "direction == output" config_*]
set_input_delay {*}$reg_outside -max 5000 $config_inputs
set_input_delay {*}$reg_outside -min 0 $config_inputs
set_output_delay {*}$reg_outside -max 5000 $config_outputs
set_output_delay {*}$reg_outside -min 0 $config_outputs

# Scan chains 0 to 6 on core_clk, chain 7 on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max [expr {$reg_period / 2.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max [expr {$reg_period / 2.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]

# Scan enable is timed on core_clk. Its paths into the register side are bounded as crossings below.
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Resets
# The resets are asynchronous, so their bounds count from the pin and not from a clock arrival
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# core_rst_n is asynchronous: it clears the core reset synchronizer, and in shift mode it also drives the core's
# synchronous resets through the bypass. One core_clk period bounds it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# core_rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n is asynchronous in the same way on the register side, bounded by one reg_clk period
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
# reg_rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between core_clk and reg_clk
# The clocks are asynchronous, and only two-flop synchronizers and the held configuration words cross. The core
# copies those words two synchronizer stages after the request, so one core_clk period bounds the words.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge, status and scan enable into the register side. Their endpoints sample on reg_clk,
# so one reg_clk period bounds them.
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
