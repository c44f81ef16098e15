# Hand-off views of one corner in one mode. Each corner and mode has a session of its own, since
# a timing model written with several corners loaded takes the slow clock-to-output at all of them.
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)

source flow/views/corner_libraries.tcl

read_physical_libraries
read_timing_libraries [list $corner]
read_db $layout_dir/final.odb

# The timing model would count the driving cell of the clock port into every arc, so the
# views are timed from a copy of the constraints without set_driving_cell.
set session_dir $layout_dir/views.$mode.$corner
file mkdir $session_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set input [open $file]
  set output [open $session_dir/[file tail $file] w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# Parasitics, extracted once a corner by the functional session as sign-off extracts them. They
# are read before the constraints, so each port budget takes its reference register from the
# extracted tree, and again after them, since a load set later is timed wrongly until then.
set spef $views_dir/${design}_$corner.spef
if {$mode eq "func"} {
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $session_dir/$design.$mode.sdc
read_spef $spef

# Timing model. Shift has none, because capture times the same ports at the same period with
# scan_en free, which takes in the shift paths.
if {$mode ne "shift"} {
  write_timing_model -library_name ${design}_${mode}_$corner $views_dir/${design}_${mode}_$corner.lib
}

# Constraints of the mode as the top reads them
if {$corner eq "ss"} {
  write_sdc $views_dir/$design.$mode.sdc
}

# Abstract and netlist, which no corner or mode changes
if {$corner eq "ss" && $mode eq "func"} {
  write_verilog -remove_cells [concat $filler_cells $decap_cells [list $tap_cell]] $views_dir/$design.v

  # The abstract covers every layer in use over the whole outline. The supply pin layer carries
  # nothing but the pins, so its cover is dropped to leave them open, and so are the covers of
  # layers that route nothing.
  set abstract $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $session_dir/abstract.lef
  set obstructed [lrange $kit_routing_layers 0 [lsearch $kit_routing_layers $supply_pin_layer]-1]
  set input [open $session_dir/abstract.lef]
  set lines {}
  set in_obstruction 0
  set keep 1
  foreach line [split [read -nonewline $input] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $obstructed}]
    }
    if {$keep} {
      lappend lines $line
    }
  }
  close $input
  set output [open $abstract w]
  puts $output [join $lines \n]
  close $output
}
