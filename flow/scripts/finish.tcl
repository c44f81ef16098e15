# Final database, DEF and netlist
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
set_thread_count $thread_count
read_physical_libraries
read_db $layout_dir/eco.odb

check_placement
save_stage final

# Fill, decap and tap cells have no function, so the netlist leaves them out.
write_verilog -remove_cells [concat $filler_cells $decap_cells [list $tap_cell]] $layout_dir/final.v
