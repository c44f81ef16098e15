# Port timing and pins of the final layout at one corner in one mode, for the view check
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
source flow/views/common.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
source flow/views/corner_libraries.tcl

read_physical_libraries
read_timing_libraries [list $corner]
read_db $layout_dir/final.odb

# The mode's constraints as handed off, with the parasitics of the views. The check sets its
# own port delays.
set constraints $check_dir/layout.$mode.$corner.sdc
copy_constraints $views_dir/$design.$mode.sdc $constraints {^\s*set_(input|output)_delay\M}
read_sdc $constraints
read_spef $views_dir/${design}_$corner.spef
write_port_timing $check_dir/layout.$mode.$corner.timing

# Pins against the die, and the obstructions that the abstract must carry: every routing layer
# below the supply pin layer, over the whole outline
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set obstructions [lmap layer [lrange $kit_routing_layers 0 [lsearch $kit_routing_layers $supply_pin_layer]-1] {
  list $layer 0 0 $width $height
}]
set pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $boxes]
}
write_pin_table $check_dir/layout.$mode.$corner.pins $width $height $obstructions $pins
