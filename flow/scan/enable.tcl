# Scan enable tree: a local tree for each stretch of the band, on a trunk from the pin

source flow/scan/enable_parts.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Loads of scan_en, behind the buffers and inverter pairs that placement put in. Liberty tells
# buffers and inverters apart from the loads, clock inverters among them.
proc repeater_kind {master} {
  global repeater_kinds
  set name [$master getName]
  if {![info exists repeater_kinds($name)]} {
    set cell [lindex [get_lib_cells */$name] 0]
    set repeater_kinds($name) [expr {[get_property $cell is_buffer] ? "buffer" :
      [get_property $cell is_inverter] ? "inverter" : ""}]
  }
  return $repeater_kinds($name)
}

set port_net [[$block findBTerm scan_en] getNet]
set loads {}
set old_cells {}
set nets [list [list $port_net 0]]
while {[llength $nets]} {
  lassign [lindex $nets end] net inversions
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind [$inst getMaster]]
    if {$kind ne ""} {
      lappend old_cells $inst
      lappend nets [list [[lindex [signal_pins $inst OUTPUT] 0] getNet] [expr {$inversions + ($kind eq "inverter")}]]
    } elseif {$inversions % 2} {
      error "[$inst getName] takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}

# The old buffers go, and every load waits on the port net until its tree is built
foreach inst $old_cells {
  set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $port_net} {
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $output
  }
}
foreach iterm $loads {
  $iterm connect $port_net
}

set leaf_master [$db findMaster $enable_leaf_buffer]
set branch_master [$db findMaster $enable_branch_buffer]
set root_master [$db findMaster $enable_root_buffer]
set trunk_master [$db findMaster $enable_trunk_buffer]
set unlimited [expr {[$core dx] + [$core dy]}]
set leaf_span [expr {round($enable_leaf_span * $micron)}]

# Loads by stretch of the band, clock gates with the registers
set tap_pitch [expr {round($enable_tap_pitch * $micron)}]
set stretches {}
foreach iterm $loads {
  lassign [center [$iterm getInst]] x y
  dict lappend stretches [expr {($x - [$core xMin]) / $tap_pitch}] [list $x $y $iterm]
}

# Local trees: leaves over small groups of SE pins, branches over groups of leaves, and one
# root for each stretch
set roots {}
set stretch_lines {}
foreach stretch [lsort -integer [dict keys $stretches]] {
  set items [buffer_level scan_enable_leaf_$stretch $leaf_master [dict get $stretches $stretch] \
    $enable_leaf_loads $leaf_span]
  set leaves [llength $items]
  set level 0
  while {[llength $items] > $enable_root_loads} {
    set items [buffer_level scan_enable_branch_${stretch}_$level $branch_master $items $enable_branch_loads $unlimited]
    incr level
  }
  lappend stretch_lines [format "stretch %d: %d loads, %d leaves, %d branch levels" \
    $stretch [llength [dict get $stretches $stretch]] $leaves $level]
  lassign [centroid $items] x y
  set root [drive_pins scan_enable_root_$stretch $root_master $x $y [lmap item $items {lindex $item 2}]]
  lappend roots [list $x [$root findITerm A]]
}

# Trunk
# A buffer at the pin stands in for the port buffer. Each trunk buffer drives the next one and
# the roots of the stretches that its net passes.
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_pitch [expr {round($enable_trunk_pitch * $micron)}]
set east [tcl::mathfunc::max {*}[lmap root $roots {lindex $root 0}]]
set input_net $port_net
set trunk_nets {}
for {set x [$core xMin]} {$x <= $east} {incr x $trunk_pitch} {
  set trunk [drive_pins scan_enable_trunk_[llength $trunk_nets] $trunk_master \
    [expr {$x + [$trunk_master getWidth]}] $trunk_y {}]
  [$trunk findITerm A] connect $input_net
  set input_net [[$trunk findITerm Y] getNet]
  lappend trunk_nets [$input_net getName]
  foreach root $roots {
    if {[lindex $root 0] >= $x && [lindex $root 0] < $x + $trunk_pitch} {
      [lindex $root 1] connect $input_net
    }
  }
}
global_connect

file mkdir $layout_dir/reports
set report [open $layout_dir/reports/scan_enable.rpt w]
puts $report "loads [llength $loads], buffers and inverters of placement removed [llength $old_cells]"
puts $report [join $stretch_lines \n]
puts $report "roots [llength $roots], trunk buffers [llength $trunk_nets]"
close $report
puts "scan enable: [llength $loads] loads, [llength $roots] roots, [llength $trunk_nets] trunk buffers"
