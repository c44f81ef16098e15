# Shared procedures of the layout scripts

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
}

# One session holds one or both corners. Reports take one corner each, as sign-off does.
proc read_timing_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty [dict get $::liberty_files $corner] {
      read_liberty -corner $corner $liberty
    }
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::layer_rc_file
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

proc load_stage {stage corners} {
  read_physical_libraries
  read_timing_libraries $corners
  read_db $::layout_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}

proc find_instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
