# Hand-off views at one corner. Each corner has a session of its own, since a timing
# model written with several corners loaded takes the slow clock-to-output at all of them.
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

read_physical_libraries
read_timing_libraries [list $corner]
read_db $layout_dir/final.odb

# The timing model would count the driving cell of the clock port into every arc, so the
# views are timed from a copy of the constraints without set_driving_cell.
set constraints_dir $layout_dir/constraints.$corner
file mkdir $constraints_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set input [open $file]
  set output [open $constraints_dir/[file tail $file] w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set ::clock_tree_built 1
read_sdc $constraints_dir/[file tail $sdc_file]

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# Timing model
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# Views that no corner changes come from the slow session.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells [concat $filler_cells $decap_cells [list $tap_cell]] $views_dir/$design.v
  write_sdc $views_dir/$design.sdc
}
