# Estimated against extracted parasitics of the routed design, and the data for fitting the layer RC table
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
source flow/measure/common.tcl
set_thread_count $thread_count
set stage [expr {[info exists ::env(MEASURE_STAGE)] ? $::env(MEASURE_STAGE) : "route"}]
if {[info exists ::env(MEASURE_RC_TABLE)]} {
  set layer_rc_file $::env(MEASURE_RC_TABLE)
}
set ::clock_tree_built 1
load_stage $stage ss
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set data_dir [file join $measure_dir [expr {[info exists ::env(MEASURE_RC_NAME)] ? $::env(MEASURE_RC_NAME) : "rc"}]]
file mkdir $data_dir
puts "layer RC from $layer_rc_file"

# Limits of the specification: capacitance within 10% on 90% of nets over 20 um, and the 500 worst
# setup ends within 20 ps of their extracted slack. The share and the slack window can be set from
# outside, so that the check can be seen to fail.
set shortest_net 20.0
set capacitance_window 0.10
set capacitance_share [expr {[info exists ::env(RC_CAPACITANCE_SHARE)] ? $::env(RC_CAPACITANCE_SHARE) : 90.0}]
set worst_count 500
set slack_window [expr {[info exists ::env(RC_SLACK_WINDOW)] ? $::env(RC_SLACK_WINDOW) : 20.0}]

# Signal layers and the cut layers between them
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_layer_top] getRoutingLevel]
set metal_layers {}
set cut_layers {}
set cut_above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend metal_layers [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"
            && [[$layer getLowerLayer] getType] eq "ROUTING" && [[$layer getUpperLayer] getRoutingLevel] <= $top_level} {
    lappend cut_layers [$layer getName]
    dict set cut_above [[$layer getLowerLayer] getName] [$layer getName]
  }
}

# Routed nets, named without escapes as spef_totals names them, with their length on each layer
# and their vias on each cut layer
set routed {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set type [$net getSigType]
  set wire [$net getWire]
  if {$type in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set counts {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shapes isPatch]} {
      continue
    }
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {![dict exists $cut_above $bottom]} {
        error "[$net getName] has a via above $signal_layer_top"
      }
      dict incr counts [dict get $cut_above $bottom]
    } else {
      set layer [[$shape getTechLayer] getName]
      dict set counts $layer [expr {([dict exists $counts $layer] ? [dict get $counts $layer] : 0.0)
        + double([$shape getLength]) / $micron}]
    }
  }
  dict set routed [string map {\\ {}} [$net getName]] [list $type [expr {double([$wire getLength]) / $micron}] $counts]
}
if {![dict size $routed]} {
  error "$stage has no routed net"
}

# Estimates with the table, as the flow makes them
estimate_parasitics -global_routing -spef_file $data_dir/global_route.spef
set global_slacks [endpoint_slacks]
set global_totals [spef_totals $data_dir/global_route.spef]
estimate_parasitics -placement -spef_file $data_dir/placement.spef
set placement_slacks [endpoint_slacks]
set placement_totals [spef_totals $data_dir/placement.spef]

# Global route length on each layer and via count on each cut layer, read back from estimates
# in which one layer alone has one unit per um (or per via) and all others nothing
set femtofarads_per_unit [expr {[sta::unit_scale capacitance] / 1e-15}]
set ohms_per_unit [sta::unit_scale resistance]
set session [open $data_dir/session.txt w]
puts $session [list stage $stage table [file normalize $layer_rc_file] \
  capacitance_ff $femtofarads_per_unit resistance_ohm $ohms_per_unit]
close $session
set layer_counts {}
foreach layer [concat $metal_layers $cut_layers] {
  foreach other $metal_layers {
    set_layer_rc -layer $other -resistance 0 -capacitance 0
  }
  foreach other $cut_layers {
    set_layer_rc -via $other -resistance 0
  }
  if {$layer in $metal_layers} {
    set_layer_rc -layer $layer -resistance 0 -capacitance 1
  } else {
    set_layer_rc -via $layer -resistance 1
  }
  estimate_parasitics -global_routing -spef_file $data_dir/unit.spef
  dict for {name totals} [spef_totals $data_dir/unit.spef] {
    lassign $totals cap res
    dict set layer_counts $layer $name \
      [expr {$layer in $metal_layers ? $cap / $femtofarads_per_unit : $res / $ohms_per_unit}]
  }
}
set_wire_rc -signal -resistance 0 -capacitance 1
estimate_parasitics -placement -spef_file $data_dir/unit.spef
set steiner_lengths {}
dict for {name totals} [spef_totals $data_dir/unit.spef] {
  dict set steiner_lengths $name [expr {[lindex $totals 0] / $femtofarads_per_unit}]
}
file delete $data_dir/unit.spef

# Extraction. Nets that the SPEF lacks keep their last estimate, so the table goes back in first.
source $layer_rc_file
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
read_extracted_parasitics $data_dir/extracted.spef
set extracted_slacks [endpoint_slacks]
set extracted_totals [spef_totals $data_dir/extracted.spef]

# Nets
set nets_file [open $data_dir/nets.csv w]
puts $nets_file "net,type,length_um,est_cap_ff,ext_cap_ff,ratio,placement_cap_ff,placement_ratio,est_res_ohm,ext_res_ohm"
set fit_file [open $data_dir/fit_data.csv w]
puts $fit_file [join [concat {net type length_um ext_cap_ff ext_res_ohm steiner_um} \
  [lmap layer $metal_layers {string cat $layer _um}] [lmap layer $cut_layers {string cat $layer _vias}] \
  [lmap layer $metal_layers {string cat routed_ $layer _um}] [lmap layer $cut_layers {string cat routed_ $layer _vias}]] ,]
set long_nets 0
set unestimated [dict create global 0 placement 0]
set within [dict create global 0 placement 0]
set ratios [dict create global {} placement {}]
dict for {name item} $routed {
  lassign $item type length routed_counts
  if {![dict exists $extracted_totals $name]} {
    error "$name is routed but was not extracted"
  }
  lassign [dict get $extracted_totals $name] extracted_cap extracted_res
  if {$extracted_cap <= 0.0} {
    error "$name has no extracted capacitance"
  }

  # A net that an estimate leaves out (a constant one, say) counts as a miss of that estimate.
  set estimates {}
  foreach estimate {global placement} {
    set totals [set ${estimate}_totals]
    if {[dict exists $totals $name]} {
      lassign [dict get $totals $name] cap res
      dict set estimates $estimate [list [format %.4f $cap] [format %.4f [expr {$cap / $extracted_cap}]] [format %.2f $res]]
    } else {
      dict set estimates $estimate {{} {} {}}
    }
  }
  lassign [dict get $estimates global] global_cap global_ratio global_res
  lassign [dict get $estimates placement] placement_cap placement_ratio
  puts $nets_file [join [list $name $type [format %.3f $length] $global_cap [format %.4f $extracted_cap] $global_ratio \
    $placement_cap $placement_ratio $global_res [format %.2f $extracted_res]] ,]
  if {$length <= $shortest_net} {
    continue
  }

  incr long_nets
  foreach estimate {global placement} {
    set ratio [lindex [dict get $estimates $estimate] 1]
    if {$ratio eq ""} {
      dict incr unestimated $estimate
      continue
    }
    dict lappend ratios $estimate $ratio
    if {abs($ratio - 1.0) <= $capacitance_window} {
      dict incr within $estimate
    }
  }
  if {$global_ratio eq ""} {
    continue
  }
  set steiner [expr {[dict exists $steiner_lengths $name] ? [format %.3f [dict get $steiner_lengths $name]] : ""}]
  set row [list $name $type [format %.3f $length] [format %.4f $extracted_cap] [format %.2f $extracted_res] $steiner]
  foreach layer $metal_layers {
    lappend row [format %.3f [dict get $layer_counts $layer $name]]
  }
  foreach layer $cut_layers {
    lappend row [expr {round([dict get $layer_counts $layer $name])}]
  }
  foreach layer [concat $metal_layers $cut_layers] {
    set count [expr {[dict exists $routed_counts $layer] ? [dict get $routed_counts $layer] : 0}]
    lappend row [expr {$layer in $metal_layers ? [format %.3f $count] : $count}]
  }
  puts $fit_file [join $row ,]
}
close $nets_file
close $fit_file
if {!$long_nets} {
  error "no routed net is longer than $shortest_net um"
}

# Worst setup ends by extracted slack
proc setup_slack {slacks name} {
  return [expr {[dict exists $slacks $name] ? [lindex [dict get $slacks $name] 0] : ""}]
}
set ends {}
dict for {name slacks} $extracted_slacks {
  if {[lindex $slacks 0] ne "" && [setup_slack $global_slacks $name] ne "" && [setup_slack $placement_slacks $name] ne ""} {
    lappend ends [list $name [lindex $slacks 0]]
  }
}
set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$worst_count - 1}]]
if {[llength $ends] < $worst_count} {
  error "only [llength $ends] setup ends are timed with every kind of parasitics"
}
set slack_file [open $data_dir/slack.csv w]
puts $slack_file "endpoint,ext_slack_ps,est_slack_ps,difference_ps,placement_slack_ps,placement_difference_ps"
set global_differences {}
set placement_differences {}
foreach item $ends {
  lassign $item name extracted
  set global [setup_slack $global_slacks $name]
  set placement [setup_slack $placement_slacks $name]
  lappend global_differences [expr {$global - $extracted}]
  lappend placement_differences [expr {$placement - $extracted}]
  puts $slack_file [format "%s,%.1f,%.1f,%+.1f,%.1f,%+.1f" $name $extracted $global \
    [expr {$global - $extracted}] $placement [expr {$placement - $extracted}]]
}
close $slack_file

# Summary
proc slack_line {label differences} {
  set sizes [lmap difference $differences {expr {abs($difference)}}]
  set outside [llength [lmap size $sizes {expr {$size > $::slack_window ? $size : [continue]}}]]
  return [format "%-26s %8.1f %8.1f %8.1f %8d" $label \
    [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] [percentile $differences 0.5] \
    [tcl::mathfunc::max {*}$sizes] $outside]
}
set shares {}
set ratio_lines {}
foreach estimate {global placement} label {"global routes (layer RC)" "placement (wire RC)"} {
  set values [dict get $ratios $estimate]
  if {![llength $values]} {
    error "no net over $shortest_net um has a $estimate estimate"
  }
  dict set shares $estimate [expr {100.0 * [dict get $within $estimate] / $long_nets}]
  lappend ratio_lines [format "%-26s %7.1f%% %8.3f %8.3f %8.3f %8d" $label [dict get $shares $estimate] \
    [percentile $values 0.1] [percentile $values 0.5] [percentile $values 0.9] [dict get $unestimated $estimate]]
}
set worst_size [tcl::mathfunc::max {*}[lmap difference $global_differences {expr {abs($difference)}}]]
set summary [open_report [file tail $data_dir].summary.txt]
puts $summary "Parasitics of $stage.odb, estimated with $layer_rc_file against extraction with rcx_patterns.rules"
puts $summary ""
puts $summary "Wire capacitance of the $long_nets routed nets longer than $shortest_net um (estimate over extraction)"
puts $summary [format "%-26s %8s %8s %8s %8s %8s" estimate "within" p10 median p90 missing]
puts $summary [join $ratio_lines \n]
puts $summary ""
puts $summary "Setup slack of the $worst_count worst ends at SS, estimated less extracted (ps)"
puts $summary [format "%-26s %8s %8s %8s %8s" estimate mean median "worst" "over"]
puts $summary [slack_line "global routes (layer RC)" $global_differences]
puts $summary [slack_line "placement (wire RC)" $placement_differences]
proc worst_setup {slacks} {
  return [tcl::mathfunc::min {*}[lmap pair [dict values $slacks] {expr {[lindex $pair 0] eq "" ? [continue] : [lindex $pair 0]}}]]
}
puts $summary [format "Setup WNS at SS: %.1f ps extracted, %.1f ps on global routes, %.1f ps on placement" \
  [worst_setup $extracted_slacks] [worst_setup $global_slacks] [worst_setup $placement_slacks]]
puts $summary ""
set failures {}
if {[dict get $shares global] < $capacitance_share} {
  lappend failures [format "capacitance within %.0f%% on %.1f%% of nets, below %.1f%%" \
    [expr {100 * $capacitance_window}] [dict get $shares global] $capacitance_share]
}
if {$worst_size > $slack_window} {
  lappend failures [format "worst-end slack up to %.1f ps from extraction, over %.1f ps" $worst_size $slack_window]
}
puts $summary [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "pass"}]
close $summary

# The same figures as a table, one row per figure and estimate
proc verdict {passed} {
  return [expr {$passed ? "pass" : "FAIL"}]
}
set figures [open $data_dir/summary.csv w]
puts $figures "figure,estimate,value,unit,limit,verdict"
puts $figures "routed nets over [format %g $shortest_net] um,,$long_nets,nets,,"
foreach estimate {global placement} label {"global route" "placement"} {
  set values [dict get $ratios $estimate]
  set limit [expr {$estimate eq "global" ? [format %.1f $capacitance_share] : ""}]
  set passed [expr {[dict get $shares $estimate] >= $capacitance_share}]
  puts $figures [format "capacitance within %.0f%%,%s,%.1f,%%,%s,%s" [expr {100 * $capacitance_window}] $label \
    [dict get $shares $estimate] $limit [expr {$limit eq "" ? "" : [verdict $passed]}]]
  foreach share {0.1 0.5 0.9} name {p10 median p90} {
    puts $figures [format "capacitance ratio %s,%s,%.3f,estimate over extraction,," $name $label [percentile $values $share]]
  }
  puts $figures [format "nets without an estimate,%s,%d,nets,," $label [dict get $unestimated $estimate]]
}
foreach label {"global route" "placement"} differences [list $global_differences $placement_differences] {
  set sizes [lmap difference $differences {expr {abs($difference)}}]
  set outside [llength [lmap size $sizes {expr {$size > $slack_window ? $size : [continue]}}]]
  set largest [tcl::mathfunc::max {*}$sizes]
  set limited [expr {$label eq "global route"}]
  puts $figures [format "mean slack difference of the %d worst setup ends,%s,%.1f,ps,," $worst_count $label \
    [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]]
  puts $figures [format "largest slack difference of the %d worst setup ends,%s,%.1f,ps,%s,%s" $worst_count $label \
    $largest [expr {$limited ? [format %.1f $slack_window] : ""}] [expr {$limited ? [verdict [expr {$largest <= $slack_window}]] : ""}]]
  puts $figures [format "worst setup ends more than %.0f ps apart,%s,%d,ends,%s,%s" $slack_window $label $outside \
    [expr {$limited ? 0 : ""}] [expr {$limited ? [verdict [expr {$outside == 0}]] : ""}]]
}
foreach label {extraction "global route" placement} slacks [list $extracted_slacks $global_slacks $placement_slacks] {
  puts $figures [format "setup WNS at SS,%s,%.1f,ps,," $label [worst_setup $slacks]]
}
close $figures
file delete $data_dir/global_route.spef $data_dir/placement.spef
if {[llength $failures]} {
  error [join $failures "\n"]
}
