# Release 1.1 ECO, routing: electrical repair of the new nets, routing of the touched nets and fill
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/propus_bme/route.tcl
source flow/eco/settings.tcl
source flow/eco/lib.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
load_stage edit {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set eco_summary $layout_dir/reports/route.summary.txt
file delete $eco_summary

# What the edit added and touched. Everything else is don't-touch here, so repair can only
# buffer and size the ECO's own nets and cells.
set added [dict create]
foreach stage {edit} {
  set file [open $layout_dir/reports/$stage.cells.txt]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "added"} {
      dict set added [lindex $line 1] 1
    }
  }
  close $file
}
set touched [dict create]
foreach stage {edit} {
  set file [open $layout_dir/$stage.nets]
  while {[gets $file name] >= 0} {
    dict set touched $name 1
  }
  close $file
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
  if {![dict exists $added [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# Repair on placement estimates: slew, capacitance and fanout, then setup and hold of the paths
# through the new cells
estimate_parasitics -placement
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use [get_lib_cells $hold_cells]
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    dict set added [$inst getName] 1
    incr new_cells
  }
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    dict set touched [$net getName] 1
  }
}
eco_note "repair: $new_cells cells"

# Only the ECO's cells move
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# The touched nets lose their wires and are routed again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_note "nets routed again: $rerouted"
global_route -end_incremental
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/reports/route.drc.rpt -droute_time_limit $route_time_limit \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
set_thread_count $thread_count

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Decap and filler
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

# Router check with the fill in place
drt::check_drc -output_file $layout_dir/reports/route.check.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
eco_note "router check: $violations violations"
if {$violations > 0} {
  write_db $layout_dir/eco.unclean.odb
  error "$violations routing violations after the ECO, listed in $layout_dir/reports/route.check.rpt"
}
rename_nets_named_like_instances
write_chain_report $layout_dir/reports/scan_chains.rpt
save_stage routed

# Extracted timing, one corner at a time as sign-off reads it
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
read_spef $layout_dir/routed.spef
foreach corner {ss ff} {
  eco_note [format "extracted %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 5 > $layout_dir/reports/route.ss.paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $layout_dir/reports/route.ff.paths.rpt
