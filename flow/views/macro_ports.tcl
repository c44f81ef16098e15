# Port timing and pins of the hand-off views at one corner in one mode, read as the chip reads
# them: the abstract and the timing model make a macro in a one-instance top.
source flow/propus_bme/setup.tcl
source flow/views/common.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)

read_lef $tech_lef
read_lef $views_dir/$design.lef

# Pins and obstructions of the abstract, taken before the timing model is read, since linking
# gives each pin the direction that the model gives it
set master [[ord::get_db] findMaster $design]
set obstructions [lmap box [$master getObstructions] {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] $boxes]
}
write_pin_table $check_dir/macro.$mode.$corner.pins [$master getWidth] [$master getHeight] $obstructions $pins

read_liberty $views_dir/${design}_${mode}_$corner.lib
read_verilog flow/views/macro_top.v
link_design macro_top
if {[get_property [get_cells block] ref_name] ne $design || [get_property [get_cells block] liberty_cell] eq ""} {
  error "the top's instance is not linked to the $design macro"
}

# The mode's SDC view, as the chip reads it around the macro. Derates on the block's own cells
# name library cells that the top does not have.
set constraints $check_dir/macro.$mode.$corner.sdc
copy_constraints $views_dir/$design.$mode.sdc $constraints \
  {^\s*(set_(input|output)_delay|current_design)\M|get_lib_cells}
read_sdc $constraints
write_port_timing $check_dir/macro.$mode.$corner.timing

# Ports of the timing model
set output [open $check_dir/macro.$mode.$corner.ports w]
foreach pin [get_lib_pins [get_full_name [get_lib_cells */$design]]/*] {
  puts $output [list port [get_full_name $pin] [get_property $pin direction]]
}
close $output
