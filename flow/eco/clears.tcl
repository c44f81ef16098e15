# Release 1.1 ECO, synchronizer clears: removal in the test modes, on the routed ECO
# In shift and capture a reset pin may rise as early as the mean clock arrival, and 1.1 times the
# removal of the synchronizer stages there. The pin reaches the stages sooner than their clock,
# so delay cells go in ahead of each clear that misses the margin at SS or FF, and their nets
# are routed.
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/propus_bme/route.tcl
source flow/eco/settings.tcl
source flow/eco/lib.tcl
set_thread_count $thread_count

# Capture times the reset pins as shift does, and its SDC sits beside the flow's
set sdc_file [file join [file dirname $sdc_file] propus_bme.capture.sdc]
set ::clock_tree_built 1
load_stage routed {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set eco_summary $layout_dir/reports/clears.summary.txt
file delete $eco_summary
set eco_touched [dict create]
set eco_added [dict create]
set eco_removed [dict create]

proc clear_slacks {} {
  set worst [dict create]
  set pins [get_pins $::eco_clear_pins]
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -to $pins -scene $corner -group_path_count 100 \
        -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  return $worst
}

# The routing stage's own extraction
read_spef $layout_dir/routed.spef
set start [clear_slacks]
if {[dict size $start] != $eco_clear_count} {
  error "[dict size $start] synchronizer clears timed, expected $eco_clear_count"
}

set counts [dict create]
dict for {pin slack} $start {
  if {$slack < $eco_clear_margin} {
    dict set counts $pin [expr {int(ceil(($eco_clear_margin - $slack) / $hold_delay_step))}]
  }
}
if {[dict size $counts]} {
  remove_fillers
  global_route -start_incremental
  dict for {pin count} $counts {
    touch [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] -buffer_name eco_clear -net_name eco_clear
    }
  }
  foreach inst [$block getInsts] {
    if {[string match eco_clear* [$inst getName]]} {
      dict set eco_added [$inst getName] 1
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }

  # Only the new cells move
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $eco_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $route_thread_count
  detailed_route -output_drc $layout_dir/reports/clears.drc.rpt -droute_time_limit $route_time_limit \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
  set_thread_count $thread_count
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  check_placement
  drt::check_drc -output_file $layout_dir/reports/clears.check.rpt
  set violations [[$block findMarkerCategory DRC] getMarkerCount]
  eco_note "router check: $violations violations"
  if {$violations > 0} {
    write_db $layout_dir/eco.unclean.odb
    error "$violations routing violations after the clears, listed in $layout_dir/reports/clears.check.rpt"
  }
  rename_nets_named_like_instances
}
set file [open $layout_dir/reports/clears.cells.txt w]
foreach name [lsort [dict keys $eco_added]] {
  set inst [$block findInst $name]
  puts $file "added $name [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
save_stage eco

# Extracted again, with the new cells routed
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
read_spef $layout_dir/eco.spef
set after [clear_slacks]
dict for {pin slack} $start {
  set count [expr {[dict exists $counts $pin] ? [dict get $counts $pin] : 0}]
  eco_note [format "%-55s removal %6.1f ps, %d delay cells, %6.1f ps after" $pin $slack $count [dict get $after $pin]]
}
dict for {pin slack} $after {
  if {$slack < 0} {
    error [format "removal at %s is %.1f ps after the delay cells" $pin $slack]
  }
}
report_design_area
