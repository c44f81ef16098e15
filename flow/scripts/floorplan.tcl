# Floorplan stage
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
set_thread_count $thread_count

read_physical_libraries
read_timing_libraries {ss ff}
read_verilog $netlist
link_design $design
read_constraints

# Outline from the synthesized area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "cells %.1f um2, SRAMs %.1f um2, core %d rows of %d sites, %.3f x %.3f um" \
  $cell_area $macro_area $rows $sites $core_width $core_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_space}] [expr {$core_height + 2 * $core_space}]] \
  -core_area [list $core_space $core_space [expr {$core_width + $core_space}] [expr {$core_height + $core_space}]]
source $tracks_file
set_routing_layers -signal $signal_layers

# SRAM row and pins
source flow/propus_bme/floorplan.tcl

# Taps, with a tap at both ends of every row piece
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $endcap_cell \
  -halo_width_x [lindex $sram_halo 0] -halo_width_y [lindex $sram_halo 1]

# Power grid
source flow/propus_bme/grid.tcl
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
save_stage floorplan
