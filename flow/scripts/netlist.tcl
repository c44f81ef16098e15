# Netlist of a saved layout stage (LAYOUT_STAGE), for the equivalence check and netlist simulations
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
set stage $::env(LAYOUT_STAGE)
read_physical_libraries
read_db $layout_dir/$stage.odb

# Taps and fill have no logic
set physical_only [concat $tap_cell $filler_cells $decap_cells]
write_verilog -remove_cells $physical_only $layout_dir/$stage.v
