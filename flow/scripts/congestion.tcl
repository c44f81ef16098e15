# Routing probe of the placed design, by region

# Global routing of this session's copy shows how full the channels are. Nothing is saved.
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/reports/place.overflow.rpt

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set srams [lmap inst [find_instances_of $sram_master] {$inst getBBox}]
set sram_layers {}
foreach box [[[ord::get_db] findMaster $sram_master] getObstructions] {
  lappend sram_layers [[$box getTechLayer] getName]
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
set gcell_x [$grid getGridX]
set gcell_y [$grid getGridY]

# Gcells of the SRAM row that no SRAM covers are channels, the row's two ends included
set regions {}
for {set i 0} {$i < [llength $gcell_x]} {incr i} {
  for {set j 0} {$j < [llength $gcell_y]} {incr j} {
    set x [lindex $gcell_x $i]
    set region logic
    if {[lindex $gcell_y $j] >= $row_bottom} {
      set region channel
      foreach box $srams {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set region sram
        }
      }
    }
    dict lappend regions $region [list $i $j]
  }
}

set report [open $layout_dir/reports/place.congestion.rpt w]
puts $report "Global route usage by region: per cent of capacity, and gcells over capacity"
puts $report [format "%-6s %18s %18s %18s" layer logic channels "over SRAMs"]
set overflow 0.0
foreach layer [lrange $kit_routing_layers [lsearch $kit_routing_layers $signal_layer_bottom] [lsearch $kit_routing_layers $signal_layer_top]] {
  set tech_layer [$tech findLayer $layer]
  set line [format "%-6s" $layer]
  foreach region {logic channel sram} {
    set capacity 0.0
    set usage 0.0
    set full 0
    foreach cell [dict get $regions $region] {
      lassign $cell i j
      set cell_capacity [$grid getCapacity $tech_layer $i $j]
      set cell_usage [$grid getUsage $tech_layer $i $j]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      if {$cell_usage > $cell_capacity} {
        incr full
        set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
      }
    }
    if {$region eq "sram" && $layer in $sram_layers} {
      append line [format " %18s" blocked]
    } else {
      append line [format " %8.1f%% %8d" [expr {$capacity > 0 ? 100 * $usage / $capacity : 0}] $full]
    }
  }
  puts $report $line
}
puts $report [format "overflow %.0f tracks" $overflow]
close $report
