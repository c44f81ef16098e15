# Layer RC table fitted to extraction: tclsh flow/measure/fit_layer_rc.tcl DATA_DIR NEW_TABLE REPORT
package require math::linearalgebra

if {[llength $argv] != 3} {
  error "usage: fit_layer_rc.tcl DATA_DIR NEW_TABLE REPORT"
}
lassign $argv data_dir new_table report_file

# Fit data of the routed nets over 20 um, and the session's units
set channel [open $data_dir/fit_data.csv]
set header [split [gets $channel] ,]
set rows {}
while {[gets $channel line] >= 0} {
  set row [split $line ,]
  if {[llength $row] != [llength $header]} {
    error "fit_data.csv: unparsed line: $line"
  }
  lappend rows $row
}
close $channel
if {[llength $rows] < 100} {
  error "fit_data.csv holds [llength $rows] nets, too few to fit"
}
set channel [open $data_dir/session.txt]
set session [read $channel]
close $channel
set current_table [dict get $session table]
set unit(capacitance_ff) [dict get $session capacitance_ff]
set unit(resistance_ohm) [dict get $session resistance_ohm]
set metal_layers [lmap column $header {
  expr {[regexp {^([^_]+)_um$} $column -> layer] && $layer ni {length steiner} ? $layer : [continue]}
}]
set cut_layers [lmap column $header {expr {[regexp {^([^_]+)_vias$} $column -> layer] ? $layer : [continue]}}]
proc column {row name} {
  return [lindex $row [lsearch -exact $::header $name]]
}

# Current table, read through stand-ins for the two commands
set current {}
proc record_rc {name arguments} {
  foreach key {-resistance -capacitance} {
    set index [lsearch -exact $arguments $key]
    if {$index >= 0} {
      dict set ::current $name $key [lindex $arguments $index+1]
    }
  }
}
proc set_layer_rc {args} {
  set index [lsearch -regexp $args {^-(layer|via)$}]
  record_rc [lindex $args $index+1] $args
}
proc set_wire_rc {args} {
  record_rc [expr {"-clock" in $args ? "clock" : "signal"}] $args
}
source $current_table
foreach name [concat $metal_layers $cut_layers signal clock] {
  foreach key [expr {$name in $cut_layers ? "-resistance" : "-resistance -capacitance"}] {
    if {![dict exists $current $name $key]} {
      error "$current_table gives no [string trimleft $key -] for $name"
    }
  }
}

# Least squares of relative error: each net's row and target are divided by its extracted value.
# The aim is the share of nets within 10%, which a few far nets would sway in plain least squares,
# so the weights are then set again by Tukey's biweight on the relative error (width 0.2), ten times.
# A coefficient that comes out negative keeps its current value, and the rest are fitted again.
proc solve_weighted {rows targets weights names fixed} {
  set free [lmap name $names {expr {[dict exists $fixed $name] ? [continue] : $name}}]
  set count [llength $free]
  set normal [math::linearalgebra::mkMatrix $count $count 0.0]
  set right [math::linearalgebra::mkVector $count 0.0]
  foreach row $rows target $targets weight $weights {
    if {$weight == 0.0} {
      continue
    }
    set rest $target
    set scaled {}
    foreach name $names value $row {
      if {[dict exists $fixed $name]} {
        set rest [expr {$rest - [dict get $fixed $name] * $value}]
      } else {
        lappend scaled [expr {$value / $target}]
      }
    }
    set rest [expr {$rest / $target}]
    for {set i 0} {$i < $count} {incr i} {
      set weighted [expr {$weight * [lindex $scaled $i]}]
      lset right $i [expr {[lindex $right $i] + $weighted * $rest}]
      for {set j 0} {$j < $count} {incr j} {
        lset normal $i $j [expr {[lindex $normal $i $j] + $weighted * [lindex $scaled $j]}]
      }
    }
  }
  set fitted $fixed
  foreach name $free value [math::linearalgebra::solveGauss $normal $right] {
    dict set fitted $name $value
  }
  return $fitted
}

proc fit_relative {rows targets names fixed defaults} {
  set weights [lmap target $targets {expr 1.0}]
  for {set round 0} {$round <= 10} {incr round} {
    while 1 {
      set fitted [solve_weighted $rows $targets $weights $names $fixed]
      set negative [dict keys [dict filter $fitted script {name value} {expr {$value <= 0.0}}]]
      if {![llength $negative]} {
        break
      }
      foreach name $negative {
        dict set fixed $name [dict get $defaults $name]
      }
    }
    set weights {}
    foreach row $rows target $targets {
      set estimate 0.0
      foreach name $names value $row {
        set estimate [expr {$estimate + [dict get $fitted $name] * $value}]
      }
      set deviation [expr {abs($estimate / $target - 1.0) / 0.2}]
      lappend weights [expr {$deviation < 1.0 ? (1.0 - $deviation ** 2) ** 2 : 0.0}]
    }
  }
  return $fitted
}

proc shares {rows names} {
  set totals [lmap name $names {expr 0.0}]
  foreach row $rows {
    set totals [lmap total $totals value $row {expr {$total + $value}}]
  }
  set sum [tcl::mathop::+ {*}$totals]
  return [lmap total $totals {expr {$sum > 0 ? $total / $sum : 0.0}}]
}

proc thin_layers {names shares defaults} {
  set fixed {}
  foreach name $names share $shares {
    if {$share < 0.01} {
      dict set fixed $name [dict get $defaults $name]
    }
  }
  return $fixed
}

# Clock nets are estimated apart from the layer table (trunks by their own layers and rules),
# so signal nets alone are fitted.
set signal_rows [lmap row $rows {expr {[column $row type] eq "SIGNAL" ? $row : [continue]}}]

# Capacitance per um of each metal layer, against global route lengths
set lengths [lmap row $signal_rows {lmap layer $metal_layers {column $row ${layer}_um}}]
set capacitances [lmap row $signal_rows {expr {[column $row ext_cap_ff] / $unit(capacitance_ff)}}]
set defaults [dict create {*}[concat {*}[lmap layer $metal_layers {list $layer [dict get $current $layer -capacitance]}]]]
set length_shares [shares $lengths $metal_layers]
set layer_capacitance [fit_relative $lengths $capacitances $metal_layers \
  [thin_layers $metal_layers $length_shares $defaults] $defaults]

# Resistance per um of each metal layer, against the sum of the extracted resistors and the routed
# length on each layer. The resistance of a layer does not depend on how the global routes use it,
# and the sum of resistors of a net is no stand-in for its delay, so global route lengths would
# only move the error between layers. Vias keep the current table's values, because the extraction
# takes its via resistance from set_layer_rc and a fitted value would feed back into the figures
# that it is fitted to.
set resistance_names [concat $metal_layers $cut_layers]
set resistance_rows [lmap row $signal_rows {lmap name $resistance_names {
  column $row [expr {$name in $::metal_layers ? "routed_${name}_um" : "routed_${name}_vias"}]
}}]
set resistances [lmap row $signal_rows {expr {[column $row ext_res_ohm] / $unit(resistance_ohm)}}]
set defaults [dict create {*}[concat {*}[lmap name $resistance_names {list $name [dict get $current $name -resistance]}]]]
set routed_shares [shares [lmap row $signal_rows {lmap layer $metal_layers {column $row routed_${layer}_um}}] $metal_layers]
set fixed [thin_layers $metal_layers $routed_shares $defaults]
foreach layer $cut_layers {
  dict set fixed $layer [dict get $defaults $layer]
}
set resistance [fit_relative $resistance_rows $resistances $resistance_names $fixed $defaults]

# Signal wires on placement, against the Steiner length of each signal net
set placement_rows {}
foreach row $signal_rows {
  if {[column $row steiner_um] ne "" && [column $row steiner_um] > 0} {
    lappend placement_rows $row
  }
}
set steiner_rows [lmap row $placement_rows {list [column $row steiner_um]}]
set wire_capacitance [dict get [fit_relative $steiner_rows \
  [lmap row $placement_rows {expr {[column $row ext_cap_ff] / $unit(capacitance_ff)}}] signal {} \
  [dict create signal [dict get $current signal -capacitance]]] signal]
set wire_resistance [dict get [fit_relative $steiner_rows \
  [lmap row $placement_rows {expr {[column $row ext_res_ohm] / $unit(resistance_ohm)}}] signal {} \
  [dict create signal [dict get $current signal -resistance]]] signal]

# Share of nets whose estimate with a table falls within 10% of extraction. The global route
# estimate is linear in the table, so this is what a new estimate will give on these nets.
proc close_share {rows capacitance} {
  set within 0
  foreach row $rows {
    set estimate 0.0
    foreach layer $::metal_layers {
      set estimate [expr {$estimate + [dict get $capacitance $layer] * [column $row ${layer}_um]}]
    }
    if {abs($estimate * $::unit(capacitance_ff) / [column $row ext_cap_ff] - 1.0) <= 0.10} {
      incr within
    }
  }
  return [expr {100.0 * $within / [llength $rows]}]
}
set current_capacitance [dict create {*}[concat {*}[lmap layer $metal_layers {list $layer [dict get $current $layer -capacitance]}]]]

# Table
file mkdir [file dirname $new_table]
set channel [open $new_table w]
set origin "[dict get $session stage].odb ([llength $signal_rows] signal nets over 20 um)"
puts $channel "# Generated by flow/measure/fit_layer_rc.tcl from the extraction of $origin. Do not edit."
puts $channel ""
puts $channel "# Metal layers, per um: capacitance against global route lengths, resistance against routed lengths."
puts $channel "# Layers that carry under 1% of the wire keep the values of [file tail $current_table]."
foreach layer $metal_layers {
  puts $channel [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer \
    [dict get $resistance $layer] [dict get $layer_capacitance $layer]]
}
puts $channel ""
puts $channel "# Wires on placement. Clock wires are not fitted, since the flow takes them from one layer."
puts $channel [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" $wire_resistance $wire_capacitance]
puts $channel [format "set_wire_rc -clock -resistance %.5e -capacitance %.5e" \
  [dict get $current clock -resistance] [dict get $current clock -capacitance]]
puts $channel ""
puts $channel "# Vias, each, as in [file tail $current_table]"
foreach layer $cut_layers {
  puts $channel [format "set_layer_rc -via %s -resistance %.5e" $layer [dict get $resistance $layer]]
}
close $channel

# Report
set channel [open $report_file w]
puts $channel "Layer RC fitted to $origin, against [file tail $current_table]"
puts $channel ""
puts $channel [format "%-6s %9s %11s %11s %11s %11s" layer "length" "C before" "C after" "R before" "R after"]
foreach layer $metal_layers share $length_shares {
  puts $channel [format "%-6s %8.1f%% %11.4e %11.4e %11.4e %11.4e" $layer [expr {100 * $share}] \
    [dict get $current $layer -capacitance] [dict get $layer_capacitance $layer] \
    [dict get $current $layer -resistance] [dict get $resistance $layer]]
}
foreach layer $cut_layers {
  puts $channel [format "%-6s %9s %11s %11s %11.4e %11.4e" $layer via - - \
    [dict get $current $layer -resistance] [dict get $resistance $layer]]
}
puts $channel [format "%-6s %9s %11.4e %11.4e %11.4e %11.4e" signal wire \
  [dict get $current signal -capacitance] $wire_capacitance [dict get $current signal -resistance] $wire_resistance]
puts $channel ""
puts $channel "Global route estimates within 10% of extraction, worked out from each layer's global route length"
puts $channel [format "%-24s %8s %8s %8s" nets count before after]
foreach label {"signal nets over 20 um" "all nets over 20 um"} subset [list $signal_rows $rows] {
  puts $channel [format "%-24s %8d %7.1f%% %7.1f%%" $label [llength $subset] \
    [close_share $subset $current_capacitance] [close_share $subset $layer_capacitance]]
}
close $channel
puts "wrote $new_table"
