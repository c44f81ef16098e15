# Utilization of one saved layout stage (MEASURE_STAGE)
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
source flow/measure/common.tcl
set_thread_count $thread_count
set stage $::env(MEASURE_STAGE)
load_stage $stage ss

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# Areas by kind of cell
set physical_cells [concat $filler_cells $decap_cells]
set areas [dict create logic 0.0 tap 0.0 macro 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$name in [list $tap_cell $endcap_cell]} {
    set kind tap
  } elseif {$name in $physical_cells} {
    set kind fill
  } else {
    set kind logic
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
if {[dict get $areas logic] == 0.0 || [dict get $areas macro] == 0.0} {
  error "$stage: no standard cells or no SRAMs in the database"
}

# Netlist share leaves out taps, so at the floorplan it is the starting utilization.
dict with areas {
  set netlist_share [expr {100.0 * ($logic + $macro) / $core_area}]
  set placed_share [expr {100.0 * ($logic + $tap + $macro) / $core_area}]
}
set report [open_report utilization.$stage.csv]
puts $report "stage,core_um2,logic_um2,tap_um2,macro_um2,fill_decap_um2,netlist_pct,placed_pct"
puts $report [format "%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.2f,%.2f" $stage $core_area \
  [dict get $areas logic] [dict get $areas tap] [dict get $areas macro] [dict get $areas fill] \
  $netlist_share $placed_share]
close $report
puts [format "%s: %.2f%% without taps, %.2f%% with taps, of %.1f um2 of core" $stage $netlist_share $placed_share $core_area]

# Starting utilization against the floorplan target (per cent)
if {$stage eq "floorplan"} {
  set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 100.0 * $core_utilization}]
  set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]
  set verdict [expr {abs($netlist_share - $target) <= $tolerance ? "pass" : "FAIL"}]
  set report [open_report utilization.start.txt]
  puts $report [format "%s: starting utilization %.2f%% (cells %.1f um2 and SRAMs %.1f um2 over %.1f um2 of core)" \
    $verdict $netlist_share [dict get $areas logic] [dict get $areas macro] $core_area]
  puts $report [format "target %.1f%% within %.1f points" $target $tolerance]
  close $report
  if {$verdict ne "pass"} {
    error [format "starting utilization %.2f%% is more than %.1f points from %.1f%%" $netlist_share $tolerance $target]
  }
}
