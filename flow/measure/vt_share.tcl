# Threshold classes of the instances of a saved stage (MEASURE_STAGE)
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
source flow/measure/common.tcl
set_thread_count $thread_count
set stage $::env(MEASURE_STAGE)
load_stage $stage ss

# Taps, fill and decap have no function and are not counted, nor are the SRAMs.
set physical_cells [concat [list $tap_cell $endcap_cell] $filler_cells $decap_cells]
set counts [dict create {*}[concat {*}[lmap vt $vt_classes {list $vt 0}]]]
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name in $physical_cells} {
    incr left_out
    continue
  }
  set class ""
  foreach vt $vt_classes {
    if {[string match *_ASAP7_75t$vt_suffix($vt) $name]} {
      set class $vt
    }
  }
  if {$class eq ""} {
    error "$name ([$inst getName]) is in no threshold class"
  }
  dict incr counts $class
}
set instances [tcl::mathop::+ {*}[dict values $counts]]
if {!$instances} {
  error "$stage has no standard cell"
}

# SLVT share against the specification's limit (per cent)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]
set share [expr {100.0 * [dict get $counts SLVT] / $instances}]
set report [open_report vt_share.$stage.txt]
puts $report "Threshold classes of the $instances logic instances of $stage.odb ($left_out taps, fill, decap and SRAMs left out)"
puts $report ""
puts $report [format "%-6s %9s %7s" class instances share]
dict for {vt count} $counts {
  puts $report [format "%-6s %9d %6.1f%%" $vt $count [expr {100.0 * $count / $instances}]]
}
puts $report ""
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
puts $report [format "%s: SLVT %.1f%% of instances, limit %.1f%%" $verdict $share $limit]
close $report
if {$verdict ne "pass"} {
  error [format "SLVT holds %.1f%% of the instances, over %.1f%%" $share $limit]
}
puts [format "SLVT %.1f%% of %d instances, limit %.1f%%" $share $instances $limit]
