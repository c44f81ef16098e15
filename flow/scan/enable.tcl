# Scan enable tree: a spine along the logic band with a local tree for each stretch of it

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
set spine_master [$db findMaster $enable_spine_buffer]
set unlimited [expr {[$core dx] + [$core dy]}]
set leaf_span [expr {round($enable_leaf_span * $micron)}]

# Loads by stretch of the band, clock gates apart
set tap_pitch [expr {round($enable_tap_pitch * $micron)}]
set stretches {}
set gates {}
foreach iterm $loads {
  lassign [center [$iterm getInst]] x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [list $x $y $iterm]
  } else {
    dict lappend stretches [expr {($x - [$core xMin]) / $tap_pitch}] [list $x $y $iterm]
  }
}

# Local trees: leaves over small groups of registers, branches over groups of leaves, and one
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

# Clock gates
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set spine_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [gate_taps $gates] gate_leaves gate_roots

# A spine runs east from the pin at the pin's height, on the upper layers. Each spine buffer
# drives the next one and the taps that its net passes.
proc build_spine {name master taps} {
  global block core port_net enable_spine_pitch micron spine_y
  set y $spine_y
  set pitch [expr {round($enable_spine_pitch * $micron)}]
  set east [tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 0}]]
  set input_net $port_net
  set nets {}
  for {set x [$core xMin]} {$x <= $east} {incr x $pitch} {
    set spine [drive_pins ${name}_[llength $nets] $master [expr {$x + [$master getWidth]}] $y {}]
    [$spine findITerm A] connect $input_net
    set input_net [[$spine findITerm Y] getNet]
    lappend nets [$input_net getName]
    foreach tap $taps {
      if {[lindex $tap 0] >= $x && [lindex $tap 0] < $x + $pitch} {
        [lindex $tap 1] connect $input_net
      }
    }
  }
  return $nets
}

# Stubs to the scattered gates slowed a shared spine by 30 to 50 ps a stage, hence two spines
# from the pin.
set spine_nets [build_spine scan_enable_spine $spine_master $roots]
lappend spine_nets {*}[build_spine scan_enable_gate_spine $spine_master $gate_roots]
global_connect

# Repairs leave the tree as built. With ideal clocks they took the gate leaves down to delay
# cells, which the clock tree then left 240 ps short.
set tree_nets {}
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_nets]

# Spines and roots carry the long wires, so they run on the upper layers at double spacing.
# The router keeps wide wires at the least width and drops their spacing (run 021), so the
# rule asks for spacing alone, and estimates take the width that extraction sees.
create_ndr -name scan_enable_spaced -spacing *2
set long_nets [concat $spine_nets [lmap net [$block getNets] {
  expr {[string match scan_enable_*root_* [$net getName]] ? [$net getName] : [continue]}
}]]
foreach net $long_nets {
  assign_ndr -ndr scan_enable_spaced -net $net
}
keep_nets_on_layers $enable_spine_layers [get_nets $long_nets]

file mkdir $layout_dir/reports
set report [open $layout_dir/reports/scan_enable.rpt w]
puts $report "loads [llength $loads], buffers and inverters of placement removed [llength $old_cells]"
puts $report [join $stretch_lines \n]
puts $report "clock gates [llength $gates] on [llength $gate_leaves] leaves and [llength $gate_roots] roots, spine buffers [llength $spine_nets], tree nets [llength $tree_nets]"
close $report
puts "scan enable: [llength $loads] loads ([llength $gates] clock gates), [llength $spine_nets] spine buffers, [llength $tree_nets] nets"
