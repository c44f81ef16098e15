# Routing stage
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
source flow/propus_bme/route.tcl
set_thread_count $thread_count

# A floor given to make overrides the setting, for a route that only the layout checks need
if {[info exists ::env(ROUTE_SETUP_FLOOR)] && $::env(ROUTE_SETUP_FLOOR) ne ""} {
  set route_setup_floor $::env(ROUTE_SETUP_FLOOR)
}

# The constraints are read with the tree built, so clocks are propagated and port delays follow the tree.
set ::clock_tree_built 1
load_stage cts {ss ff}
# RVT is kept for hold repair, as in the clock tree stage
set_dont_use [get_lib_cells *_ASAP7_75t$vt_suffix($hold_vt_class)]
set_routing_layers -signal $signal_layers -clock $clock_layer_bottom-$clock_layer_top
file mkdir $layout_dir/reports
set summary $layout_dir/reports/route.summary.txt
file delete $summary

proc note {line} {
  puts $line
  set file [open $::summary a]
  puts $file $line
  close $file
}

proc note_slack {step} {
  foreach corner {ss ff} {
    note [format "%s %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $step $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Usage against capacity in every gcell of the signal layers. The capacity that the router
# reports is what the layer adjustment leaves, so a gcell over it may still have free tracks.
# Only a gcell over its real tracks counts as overflow; the others are noted, and the
# detailed router's check decides on them.
proc route_globally {step args} {
  global_route -verbose -congestion_report_file $::layout_dir/reports/route.$step.congestion.rpt {*}$args
  set tech [[ord::get_db] getTech]
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set full 0
  set overflow 0
  foreach {layer adjustment} $::route_layer_adjustment {
    set tech_layer [$tech findLayer $layer]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set capacity [$grid getCapacity $tech_layer $i $j]
        set usage [$grid getUsage $tech_layer $i $j]
        if {$usage > $capacity} {
          incr full
        }
        if {$usage > $capacity / (1.0 - $adjustment)} {
          incr overflow
        }
      }
    }
  }
  note "$step: $overflow gcells over their tracks, $full over the adjusted capacity"
  return $overflow
}

# Global route
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_globally global
estimate_parasitics -global_routing
note_slack global

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin

# Input ports at FF
# Both corners time the port delays from one register, which FF clocked 6.9 ps later than the FF
# mean that sign-off counts from in run 016. Input paths are held to a wider margin for that.
set port_hold_target [expr {$route_hold_margin + $route_port_hold_extra}]
set port_inputs [get_ports -filter "direction == input" $port_register_ports]
set port_ends {}
foreach path [find_timing_paths -path_delay min -from $port_inputs -scene ff -sort_by_slack \
    -slack_max $port_hold_target -group_path_count 1000 -endpoint_path_count 1] {
  set pins [get_pins -quiet [get_full_name [get_property $path endpoint]]]
  if {[llength $pins]} {
    dict set port_ends [get_full_name $pins] [get_property $path slack]
  }
}
dict for {pin slack} $port_ends {
  set count [expr {int(ceil(($port_hold_target - $slack) / $hold_delay_step))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] -buffer_name port_hold -net_name port_hold
  }
}
note "input ports: [dict size $port_ends] ends under $port_hold_target ps at FF"
set_dont_use [get_lib_cells $hold_cells]

# Hold cells go in beside their drivers, so one that lands far from its load can break the
# slew and capacitance limits (two HB1 cells on SRAM address pins in run 031). The design
# repair that mends them takes a few ps of hold back, which a second hold pass restores.
repair_design
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement
set overflow [route_globally repaired -end_incremental]
estimate_parasitics -global_routing
note_slack repaired

# Detailed routing starts only from a global route without overflow and close to timing.
set setup_slack [worst_slack -max -corner ss]
set hold_slack [worst_slack -min -corner ff]
if {$overflow > 0 || $setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  error [format "global route: %d gcells over their tracks, setup %.1f ps at SS, hold %.1f ps at FF" \
    $overflow $setup_slack $hold_slack]
}

# The kit's LEF has no antenna rules, so there is no repair step. A LEF that brings some needs one.
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
    error "[$layer getName] has antenna rules, and this stage repairs none"
  }
}

# Detailed route
set detailed_route_options [list -droute_time_limit $route_time_limit \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top]
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/reports/route.drc.rpt {*}$detailed_route_options
set_thread_count $thread_count

# Decap and filler
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

# Router check with the fill in place. A few markers can outlast the first route, mostly cut
# spacing to the SRAM grid's vias, so the router gets one more pass at them.
drt::check_drc -output_file $layout_dir/reports/route.check.rpt
set violations [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
note "router check: $violations violations"
if {$violations > 0} {
  set_thread_count $route_thread_count
  detailed_route -output_drc $layout_dir/reports/route.drc.rpt {*}$detailed_route_options
  set_thread_count $thread_count
  drt::check_drc -output_file $layout_dir/reports/route.check.rpt
  set violations [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
  note "router check after a second pass: $violations violations"
}
if {$violations > 0} {
  write_db $layout_dir/route.unclean.odb
  error "$violations routing violations, listed in $layout_dir/reports/route.check.rpt"
}
if {[check_antennas] > 0} {
  error "antenna violations after detailed routing"
}
save_stage route

# Extracted timing before any repair. Extraction drops the router's patches, so it follows the save.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/route.spef
}
note_slack routed
report_design_area
