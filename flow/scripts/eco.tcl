# ECO stage: hold at FF on the routed design
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/propus_bme/route.tcl
source flow/propus_bme/eco.tcl
set_thread_count $thread_count

# A floor given to make overrides the setting, so that the check can be seen to fail
if {[info exists ::env(ECO_HOLD_FLOOR)] && $::env(ECO_HOLD_FLOOR) ne ""} {
  set eco_hold_floor $::env(ECO_HOLD_FLOOR)
}

# FF alone, as sign-off reads it. With both corners loaded, the port delays count from a register
# that FF clocks later than its own mean, and input paths read that much better.
set ::clock_tree_built 1
load_stage route {ff}
set_routing_layers -signal $signal_layers -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $layout_dir/reports
set summary $layout_dir/reports/eco.summary.txt
file delete $summary

proc note {line} {
  puts $line
  set file [open $::summary a]
  puts $file $line
  close $file
}

proc note_slack {step} {
  note [format "%s ff: hold %.1f ps (total %.1f), setup %.1f ps" $step \
    [worst_slack -min] [total_negative_slack -min] [worst_slack -max]]
}

# The routing stage's own extraction. Extracting here would drop the router's patches.
read_spef $layout_dir/route.spef
note_slack route

# Ends under the margin. An output port gets no cell here, and the floor below catches it.
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -sort_by_slack \
    -group_path_count [expr {$eco_end_limit + 1}] -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[llength [get_pins -quiet $name]]} {
    dict set ends $name [get_property $path slack]
  } else {
    note [format "  %-60s %6.1f ps, an output port" $name [get_property $path slack]]
  }
}
note "[dict size $ends] ends under $eco_hold_margin ps"
if {[dict size $ends] > $eco_end_limit} {
  error "[dict size $ends] hold ends under $eco_hold_margin ps, more than the $eco_end_limit that an ECO takes on"
}

if {[dict size $ends]} {
  set block [ord::get_db_block]

  # Delay cells ahead of each end, in a chain where one is not enough
  remove_fillers
  global_route -start_incremental
  set touched {}
  dict for {pin slack} $ends {
    set count [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $hold_delay_step)))}]
    lappend touched [get_full_name [get_nets -of_objects [get_pins $pin]]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
    }
    note [format "  %-60s %6.1f ps, %d cells" $pin $slack $count]
  }

  # Only the new cells move. Every other cell keeps its place, so that its wires stay.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Nets that lost a pin are routed anew
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $route_thread_count
  detailed_route -output_drc $layout_dir/reports/eco.drc.rpt -droute_time_limit $route_time_limit \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
  set_thread_count $thread_count

  # Decap and filler
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  check_placement

  # Router check with the fill in place
  drt::check_drc -output_file $layout_dir/reports/eco.check.rpt
  set violations [[$block findMarkerCategory DRC] getMarkerCount]
  note "router check: $violations violations"
  if {$violations > 0} {
    write_db $layout_dir/eco.unclean.odb
    error "$violations routing violations after the ECO, listed in $layout_dir/reports/eco.check.rpt"
  }
  rename_nets_named_like_instances
}
save_stage eco

# Extracted timing after the ECO. Extraction drops the router's patches, so it follows the save.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
read_spef $layout_dir/eco.spef
note_slack eco
if {[worst_slack -min] < $eco_hold_floor} {
  error [format "hold at FF is %.1f ps after the ECO, under the floor of %.1f ps" [worst_slack -min] $eco_hold_floor]
}
report_design_area
