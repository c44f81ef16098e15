# Release 1.2 ECO: a clock gate on each SRAM clock of the routed 1.1 database, with the delay cells
# that the trial counted, routed with the clock tree's rule
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/propus_bme/route.tcl
source flow/power/settings.tcl
source flow/eco/lib.tcl
source flow/power/lib.tcl
set_thread_count $thread_count

read_physical_libraries
read_timing_libraries {ss ff}
read_db $::env(POWER_START)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $layout_dir/reports
set eco_summary $layout_dir/reports/eco.summary.txt
file delete $eco_summary
set eco_touched [dict create]
set eco_added [dict create]
set eco_removed [dict create]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# Gates and delay cells
remove_fillers
set gates {}
foreach sram [find_instances_of $sram_master] {
  regexp {g_group\\\[(\d+)\\\]\.g_bank\\\[(\d+)\\\]} [$sram getName] -> group bank
  set cell [expr {[dict exists $power_gate_cells $group.$bank] ? [dict get $power_gate_cells $group.$bank] : $power_gate_cell}]
  lappend gates [[add_gate $sram parent $cell] getName]
}
set delays {}
foreach pin $power_delay_pins {
  lappend delays [add_delay $pin $power_delay_cell [expr {[llength $delays] + 1}]]
}
if {[llength $gates] != 10} {
  error "[llength $gates] SRAM clock gates, not 10"
}

# Every cell of release 1.1 stays where it is and as it is
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
place_only [concat $gates $delays]
set rerouted [route_touched $layout_dir/reports/eco.drc.rpt]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
drt::check_drc -output_file $layout_dir/reports/eco.check.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    lappend added [$inst getName]
  }
}
eco_note "cells added: [llength $added] ([llength $gates] gates, [llength $delays] delay cells)"
eco_note "cells removed: [dict size $eco_removed] ([join [lsort [dict keys $eco_removed]]])"
eco_note "nets routed again: [llength $rerouted]"
eco_note "router check: $violations violations"
if {$violations > 0} {
  write_db $layout_dir/eco.unclean.odb
  error "$violations routing violations after the ECO, listed in $layout_dir/reports/eco.check.rpt"
}
set file [open $layout_dir/reports/eco.cells.txt w]
foreach name [lsort $added] {
  puts $file "added $name"
}
foreach name [lsort [dict keys $eco_removed]] {
  puts $file "removed $name"
}
close $file
set file [open $layout_dir/reports/eco.nets.txt w]
puts $file [join $rerouted \n]
close $file
write_chain_report $layout_dir/reports/scan_chains.rpt
save_stage eco

# Extracted timing, one corner at a time
set ::clock_tree_built 1
read_sdc [file dirname $::env(LAYOUT_SDC)]/propus_bme.func.sdc
extract $layout_dir/eco.spef
foreach corner {ss ff} {
  eco_note [format "extracted %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
