# Functional mode of propus_bme (ps, fF)

set core_period 909
set scan_shift 0
source [file join [file dirname [info script]] propus_bme.common.sdc]

# Tile fill on core_clk
set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$core_outside -max 410 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 360 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# Initial vectors on core_clk
set initial_inputs [get_ports -filter "direction == input" initial_*]
set_input_delay {*}$core_outside -max 450 $initial_inputs
set_input_delay {*}$core_outside -min 0 $initial_inputs
set_output_delay {*}$core_outside -max 360 [get_ports initial_ready]
set_output_delay {*}$core_outside -min 0 [get_ports initial_ready]

# Refined vectors on core_clk
set refined_outputs [get_ports -filter "direction == output" refined_*]
set_input_delay {*}$core_outside -max 450 [get_ports refined_ready]
set_input_delay {*}$core_outside -min 0 [get_ports refined_ready]
set_output_delay {*}$core_outside -max 360 $refined_outputs
set_output_delay {*}$core_outside -min 0 $refined_outputs
