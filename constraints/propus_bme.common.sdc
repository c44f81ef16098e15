# Constraints of propus_bme shared by every mode (ps, fF). The mode file sets core_period and sdc_mode.

set reg_period 10000
set test_period 10000
set at_speed [expr {$sdc_mode in {func implementation}}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
switch -- $sdc_mode {
    func {
        # Functional mode: scan enable is low in operation
        set_case_analysis 0 [get_ports scan_en]
        # Functional mode: test_mode is low, so the reset synchronizers drive the resets
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift mode: scan enable is held high, since this mode times the chains alone
        set_case_analysis 1 [get_ports scan_en]
        # Shift mode: the reset synchronizers are bypassed, as the tester drives the resets
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture mode: the reset synchronizers stay bypassed while scan enable switches at the tester rate
        set_case_analysis 1 [get_ports test_mode]
    }
    implementation {
        # test_mode is held by case analysis in every sign-off mode, so no timed path starts at it
        set_false_path -from [get_ports test_mode]
    }
    default {
        error "unknown constraint mode $sdc_mode"
    }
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
set core_half [expr {$core_period / 2.0}]
set reg_half [expr {$reg_period / 2.0}]

# Tile fill on core_clk
set fill_inputs [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$core_outside -max [expr {$at_speed ? 410 : $core_half}] $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max [expr {$at_speed ? 360 : $core_half}] $fill_outputs
set_output_delay {*}$core_outside -min 0 $fill_outputs

# Initial vectors on core_clk
set initial_inputs [get_ports -filter "direction == input" initial_*]
set initial_outputs [get_ports -filter "direction == output" initial_*]
set_input_delay {*}$core_outside -max [expr {$at_speed ? 450 : $core_half}] $initial_inputs
set_input_delay {*}$core_outside -min 0 $initial_inputs
set_output_delay {*}$core_outside -max [expr {$at_speed ? 360 : $core_half}] $initial_outputs
set_output_delay {*}$core_outside -min 0 $initial_outputs

# Refined vectors on core_clk
set refined_inputs [get_ports -filter "direction == input" refined_*]
set refined_outputs [get_ports -filter "direction == output" refined_*]
set_input_delay {*}$core_outside -max [expr {$at_speed ? 450 : $core_half}] $refined_inputs
set_input_delay {*}$core_outside -min 0 $refined_inputs
set_output_delay {*}$core_outside -max [expr {$at_speed ? 360 : $core_half}] $refined_outputs
set_output_delay {*}$core_outside -min 0 $refined_outputs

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
set_input_delay {*}$core_outside -max $core_half $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_half $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max $reg_half [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max $reg_half [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]

# Scan enable
# It switches at the tester rate and reaches the SE pins of both domains, so it is timed against each clock.
if {$sdc_mode in {capture implementation}} {
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$core_outside -max [expr {$test_period / 2.0}] $scan_enable
    set_input_delay {*}$core_outside -min 0 $scan_enable
    set_input_delay {*}$reg_outside -max [expr {$test_period / 2.0}] $scan_enable -add_delay
    set_input_delay {*}$reg_outside -min 0 $scan_enable -add_delay
}
if {$sdc_mode eq "implementation"} {
    # Launch-on-capture switches scan_en only between test cycles, so its paths get the test period that capture
    # times them at, in place of the 909 ps core period. Hold stays as in capture.
    set_max_delay $test_period -from [get_ports scan_en]
}

# Resets
if {!$at_speed} {
    # In the test modes the bypass makes each reset pin a data input of its domain, with its hold check
    set_input_delay {*}$core_outside -max $core_half [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
    set_input_delay {*}$reg_outside -max $reg_half [get_ports reg_rst_n]
    set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
    # The synchronizer stages drive only the bypass's unselected input in these modes, so their
    # recovery and removal checks time nothing that is used
    set_false_path -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.*]
    # The register side's synchronizer, as above
    set_false_path -from [get_ports reg_rst_n] -to [get_cells u_reg_reset_sync.*]
    # Through the bypass each reset pin also gates its domain's readies, valids, acknowledge and read data on
    # the way to their ports, and the two half-period budgets leave such a path no time. The tester changes a
    # reset pin only in a cycle in which it strobes no functional output, so these paths get a second test cycle.
    set core_gated [get_ports {fill_ready initial_ready refined_valid}]
    set reg_gated [get_ports {config_ack config_rdata[*]}]
    set_multicycle_path 2 -setup -from [get_ports core_rst_n] -to $core_gated
    # The hold check stays at the launch edge
    set_multicycle_path 1 -hold -from [get_ports core_rst_n] -to $core_gated
    # Register-side reset through the acknowledge and read data, as above
    set_multicycle_path 2 -setup -from [get_ports reg_rst_n] -to $reg_gated
    # The hold check stays at the launch edge
    set_multicycle_path 1 -hold -from [get_ports reg_rst_n] -to $reg_gated
} else {
    # The resets are asynchronous, so their bounds count from the pin and not from a clock arrival
    set_input_delay -clock core_clk 0 [get_ports core_rst_n]
    set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
    # core_rst_n is asynchronous: it clears the core reset synchronizer, and one core_clk period bounds it
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
    # reg_rst_n is asynchronous in the same way on the register side, bounded by one reg_clk period
    set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
    # core_rst_n is asynchronous in operation, so it has no hold check
    set_false_path -hold -from [get_ports core_rst_n]
    # reg_rst_n is asynchronous in operation, so it has no hold check
    set_false_path -hold -from [get_ports reg_rst_n]
}

# Crossings between core_clk and reg_clk
# The clocks are asynchronous, and only two-flop synchronizers and the held configuration words cross. The core
# copies those words two synchronizer stages after the request, so one core_clk period bounds the words.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge and status into the register side. Their endpoints sample on reg_clk, so one reg_clk period bounds them.
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
