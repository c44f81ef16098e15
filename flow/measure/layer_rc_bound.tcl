# Best capacitance share that any per-layer table could reach: tclsh flow/measure/layer_rc_bound.tcl DATA_DIR REPORT
#
# We take the nets that have at least 80% of their routed length on one layer and give each the
# routed length itself, so that no global route error is left. For every layer we then slide a
# window of one capacitance per um over the extracted values and count the most nets that a
# single value puts within 10%. A real estimate does worse on these nets, since it also carries
# the global route's length and layer errors. The other layers' fifth of the length is ignored.

if {[llength $argv] != 2} {
  error "usage: layer_rc_bound.tcl DATA_DIR REPORT"
}
lassign $argv data_dir report_file
set dominant_share 0.8
set window 0.10
set shortest_net 20.0

# Fit data
set channel [open $data_dir/fit_data.csv]
set header [split [gets $channel] ,]
set metal_layers [lmap column $header {expr {[regexp {^routed_(M[0-9]+)_um$} $column -> layer] ? $layer : [continue]}}]
if {![llength $metal_layers]} {
  error "fit_data.csv has no routed layer lengths"
}
set values [dict create]
set nets 0
while {[gets $channel line] >= 0} {
  set row [split $line ,]
  if {[llength $row] != [llength $header]} {
    error "fit_data.csv: unparsed line: $line"
  }
  foreach name $header value $row {
    set field($name) $value
  }
  if {$field(type) ne "SIGNAL" || $field(length_um) <= $shortest_net} {
    continue
  }
  incr nets
  set routed 0.0
  foreach layer $metal_layers {
    set routed [expr {$routed + $field(routed_${layer}_um)}]
  }
  foreach layer $metal_layers {
    if {$routed > 0.0 && $field(routed_${layer}_um) >= $dominant_share * $routed} {
      dict lappend values $layer [expr {$field(ext_cap_ff) / $routed}]
    }
  }
}
close $channel
if {$nets < 100} {
  error "fit_data.csv holds $nets signal nets over $shortest_net um, too few"
}

# Widest window per layer: a value c puts x within 10% when x lies in [c / 1.1, c / 0.9]
set lines {}
set total 0
set total_best 0
foreach layer $metal_layers {
  if {![dict exists $values $layer]} {
    continue
  }
  set sorted [lsort -real [dict get $values $layer]]
  set count [llength $sorted]
  set best 0
  set last 0
  for {set first 0} {$first < $count} {incr first} {
    set top [expr {[lindex $sorted $first] * (1.0 + $window) / (1.0 - $window)}]
    if {$last < $first} {
      set last $first
    }
    while {$last < $count && [lindex $sorted $last] <= $top} {
      incr last
    }
    if {$last - $first > $best} {
      set best [expr {$last - $first}]
    }
  }
  incr total $count
  incr total_best $best
  lappend lines [format "%-6s %6d %8.3f %8.3f %8.3f %7.1f%%" $layer $count \
    [lindex $sorted [expr {int(0.1 * $count)}]] [lindex $sorted [expr {int(0.5 * $count)}]] \
    [lindex $sorted [expr {int(0.9 * $count)}]] [expr {100.0 * $best / $count}]]
}
if {!$total} {
  error "no signal net has [expr {round(100 * $dominant_share)}]% of its routed length on one layer"
}

# Report
set channel [open $report_file w]
puts $channel "Extracted capacitance per routed um of the signal nets over $shortest_net um with at least\
  [expr {round(100 * $dominant_share)}]% of their routed length on one layer ($total of $nets nets)"
puts $channel [format "%-6s %6s %8s %8s %8s %8s" layer nets p10 median p90 best]
puts $channel [join $lines \n]
puts $channel [format "%-6s %6d %35.1f%%" all $total [expr {100.0 * $total_best / $total}]]
puts $channel "best: the most nets that one value per layer puts within [expr {round(100 * $window)}]% of extraction,\
  given the routed lengths and ignoring the other layers"
close $channel
