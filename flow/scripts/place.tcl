# Placement stage
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
set_thread_count $thread_count
load_stage floorplan {ss ff}

# RVT is kept for hold repair and leakage recovery. Without this bar, timing-driven placement moved 36,579
# cells of run 009's LVT netlist to RVT, the adder tree's slowest sums among them.
set_dont_use [get_lib_cells *_ASAP7_75t$vt_suffix($hold_vt_class)]

# Scan flops
source flow/scan/swap.tcl

# Global placement
global_placement -timing_driven -density $place_density
save_stage global

# Scan chains
source flow/scan/stitch.tcl
if {![check_setup -unconstrained_endpoints -verbose]} {
  error "unconstrained endpoints after scan stitching"
}

# Port buffers
# They go in once the chains reach their ports, so that scan_in and scan_out get theirs too.
# The scan enable tree below takes the one on scan_en out again and drives from the pin.
buffer_ports -buffer_cell $port_buffer

# Legalization
estimate_parasitics -placement
repair_design
detailed_placement

# The scan enable tree is built on legal places, so that its leaves sit by their loads
source flow/scan/enable.tcl
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Slack at both corners
foreach corner {ss ff} {
  puts [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_design_area
rename_nets_named_like_instances
save_stage place
