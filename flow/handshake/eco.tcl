# Release 1.3 ECO: the request gate ahead of the request synchronizer on the routed 1.2 database
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/propus_bme/route.tcl
source flow/handshake/settings.tcl
source flow/eco/lib.tcl
source flow/power/lib.tcl
set_thread_count $thread_count

read_physical_libraries
read_timing_libraries {ss ff}
read_db $::env(HANDSHAKE_START)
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

# Gate
remove_fillers
set root [$block findITerm $handshake_root_pin]
if {$root eq "NULL"} {
  error "no pin $handshake_root_pin"
}
set request [$root getNet]
set inverter [new_inst $handshake_inverter_cell $handshake_inverter_name]
set stage [new_net $handshake_inverter_net]
connect_pin [$inverter findITerm A] [named_net $handshake_stage_pin]
[$inverter findITerm Y] connect $stage
set gate [new_inst $handshake_gate_cell $handshake_gate_name]
set gated [new_net $handshake_gate_net]
connect_pin [$gate findITerm A1] $stage
connect_pin [$gate findITerm A2] [named_net test_mode]
connect_pin [$gate findITerm B] $request
connect_pin $root $gated
[$gate findITerm Y] connect $gated
eco_note "gate $handshake_gate_name: [$request getName] & (!$handshake_stage_pin | test_mode) into $handshake_root_pin"

# New cells go beside the synchronizer, and every cell of release 1.2 stays where it is and as it is
set flop [$root getInst]
set new_cells [lsort [dict keys $eco_added]]
foreach name $new_cells {
  set inst [$block findInst $name]
  $inst setLocation {*}[$flop getLocation]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
place_only $new_cells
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
eco_note "cells added: [llength $added] ([join [lsort $added]])"
eco_note "cells removed: [dict size $eco_removed]"
eco_note "nets routed again: [llength $rerouted] ([join $rerouted])"
eco_note "router check: $violations violations"
if {$violations > 0} {
  write_db $layout_dir/eco.unclean.odb
  error "$violations routing violations after the ECO, listed in $layout_dir/reports/eco.check.rpt"
}
set file [open $layout_dir/reports/eco.cells.txt w]
foreach name [lsort $added] {
  puts $file "added $name"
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
report_checks -through [get_pins $handshake_gate_name/Y] -path_delay max -corner ss > $layout_dir/reports/eco.gate.ss.rpt
report_checks -through [get_pins $handshake_gate_name/Y] -path_delay min -corner ff > $layout_dir/reports/eco.gate.ff.rpt
