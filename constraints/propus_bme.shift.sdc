# Scan shift mode of propus_bme (ps, fF)

set core_period 10000
set scan_shift 1
source [file join [file dirname [info script]] propus_bme.common.sdc]

# Functional ports on core_clk, at half the period
set functional_inputs [get_ports -filter "direction == input" {fill_* initial_* refined_*}]
set functional_outputs [get_ports -filter "direction == output" {fill_* initial_* refined_*}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] $functional_inputs
set_input_delay {*}$core_outside -min 0 $functional_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2.0}] $functional_outputs
set_output_delay {*}$core_outside -min 0 $functional_outputs
