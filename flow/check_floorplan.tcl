# Holds the placed design and the layout settings to the floorplan and scan targets
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl

read_physical_libraries
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc judge {name passed detail} {
  puts [format "%-5s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::micron}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_cx [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Starting utilization, from the synthesized netlist's cells
set channel [open $netlist]
set netlist_text [read $channel]
close $channel
set start_area 0.0
foreach {line cell} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $netlist_text] {
  set master [[ord::get_db] findMaster $cell]
  if {$master ne "NULL"} {
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$start_area / ($core_width * $core_height)}]
judge utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
  [format "%.1f%% of the core at the start, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
set aspect [expr {$core_width / $core_height}]
judge outline [expr {abs($aspect - $core_aspect) <= 0.02 * $core_aspect}] \
  [format "core %.2f x %.2f um, %.2f:1" $core_width $core_height $aspect]

# SRAM row
set srams [find_instances_of $sram_master]
judge sram_count [expr {[llength $srams] == $sram_count}] "[llength $srams] of $sram_count"
set grid [$tech getManufacturingGrid]
set slots {}
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  judge "placed $name" [expr {[$inst isFixed] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] \
    [format "%s at %.3f %.3f" [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  lappend slots [list [$box xMin] $inst]
}
set slots [lsort -integer -index 0 $slots]
set group_size [expr {$sram_count / 2}]
set row_top [[lindex $slots 0 1] getBBox]
for {set slot 0} {$slot < [llength $slots]} {incr slot} {
  set inst [lindex $slots $slot 1]
  set name [$inst getName]
  set box [$inst getBBox]
  if {$slot < $group_size} {
    set expected "previous $slot"
    set ok [regexp -nocase $previous_sram_pattern $name -> index]
  } else {
    set expected "next [expr {$sram_count - 1 - $slot}]"
    set ok [regexp -nocase $next_sram_pattern $name -> index]
  }
  set ok [expr {$ok && $index == [lindex $expected 1]}]
  set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
  judge "slot $slot" [expr {$ok && [$inst getOrient] eq $orientation && [$box yMax] == [$row_top yMax]
    && [um [expr {[$core yMax] - [$box yMax]}]] < $row_height}] "$name, $expected bank, $orientation at the north edge"
  if {$slot > 0} {
    set previous_box [[lindex $slots [expr {$slot - 1}] 1] getBBox]
    set gap [um [expr {[$box xMin] - [$previous_box xMax]}]]
    set wanted [expr {$slot % 2 ? $sram_channel : 0.0}]
    judge "gap $slot" [expr {abs($gap - $wanted) < 0.01}] [format "%.3f um, %.3f um planned" $gap $wanted]
  }
}
set west_box [[lindex $slots [expr {$group_size - 1}] 1] getBBox]
set east_box [[lindex $slots $group_size 1] getBBox]
set center_channel [um [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
judge center_channel [expr {abs($center_channel - $core_cx) < 0.5}] [format "center at %.2f um, core center %.2f um" $center_channel $core_cx]

# Keep-outs: a halo on every SRAM, and no row and no cell within it
lassign $sram_halo halo_x halo_y
set short_halos {}
foreach inst $srams {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $halo_x || [um [$halo xMax]] < $halo_x || [um [$halo yMin]] < $halo_y} {
    lappend short_halos [$inst getName]
  }
}
judge halos [expr {[llength $short_halos] == 0}] "[llength $short_halos] SRAMs without a halo of $halo_x um beside and $halo_y um below"
set intrusions 0
foreach inst $srams {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - round($halo_x * $micron)}]
  set right [expr {[$box xMax] + round($halo_x * $micron)}]
  set bottom [expr {[$box yMin] - round($halo_y * $micron)}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $left && [$rbox xMin] < $right && [$rbox yMax] > $bottom && [$rbox yMin] < [$box yMax]} {
      incr intrusions
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cbox [$inst getBBox]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$cbox xMax] > [$box xMin] - round($halo_x * $micron) && [$cbox xMin] < [$box xMax] + round($halo_x * $micron)
        && [$cbox yMax] > [$box yMin] - round($halo_y * $micron) && [$cbox yMin] < [$box yMax]} {
      incr intrusions
    }
  }
}
judge keep_out [expr {$intrusions == 0}] "$intrusions rows or cells within $halo_x um beside and $halo_y um below an SRAM"

# Pin sides: the west pins beside the logic band, under the SRAM row
set band_top [um [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]]
set north_lo [expr {$core_cx - $north_pin_span / 2}]
set north_hi [expr {$core_cx + $north_pin_span / 2}]
set south_lo [expr {$core_cx - $south_pin_span / 2}]
set south_hi [expr {$core_cx + $south_pin_span / 2}]
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {[string match fill_* $name] || [string match initial_* $name]} {
    set ok [expr {$side eq "north" && $x >= $north_lo && $x <= $north_hi}]
  } elseif {[string match refined_* $name]} {
    set ok [expr {$side eq "south" && $x >= $south_lo && $x <= $south_hi}]
  } else {
    set ok 0
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach pattern [concat $west_pins {scan_in* scan_out*}] {
      if {[string match $pattern $name]} {
        set ok [expr {$side eq "west" && $y < $band_top}]
      }
    }
  }
  if {!$ok} {
    lappend misplaced "$name on the $side edge at x [format %.1f $x]"
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "[llength [$block getBTerms]] ports on their sides"}]

# Scan chains, traced from each scan_in through SI and QN to its scan_out, past
# the buffers and inverters that repair puts on the way
proc scan_loads {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth > 0 && [llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1} {
      set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    dict set scan_flops $inst 0
  } elseif {[is_flop $inst] && ![string match *ASR* $cell]} {
    incr plain_flops
  }
}
judge scan_swap [expr {$plain_flops == 0}] "$plain_flops flops without scan beside [dict size $scan_flops] scan flops"

set chain_count [expr {[llength $core_chains] + [llength $register_chains]}]
set core_lengths {}
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set scan_ports [llength [lsearch -all $ports {scan_in\[*}]]
judge chain_count [expr {$scan_ports == $chain_count}] "$chain_count chains in the settings, $scan_ports scan_in ports"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain in $core_chains ? $core_clock : $register_clock}]
  if {"scan_in\[$chain\]" ni $ports || "scan_out\[$chain\]" ni $ports} {
    judge "chain $chain" 0 "no scan_in\[$chain\] or scan_out\[$chain\] port"
    continue
  }
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set problem ""
  while {$problem eq ""} {
    set loads [scan_loads $net 6]
    set next [lsearch -all -inline -index 0 $loads flop]
    if {[llength $next] == 1} {
      set flop [lindex $next 0 1]
      if {[dict get $scan_flops $flop]} {
        set problem "[$flop getName] is on a chain twice"
        break
      }
      dict set scan_flops $flop 1
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "[$flop getName] ends the chain without an output"
      }
    } elseif {[llength $next] == 0 && [list port scan_out\[$chain\]] in $loads} {
      break
    } else {
      set problem "[llength $next] successors after [llength $flops] flops"
    }
  }
  if {$problem ne ""} {
    judge "chain $chain" 0 $problem
    continue
  }
  set foreign 0
  foreach flop $flops {
    if {[lindex [clock_source [[$flop findITerm CLK] getNet]] 0] ne $clock} {
      incr foreign
    }
  }
  set west [tcl::mathfunc::min {*}[lmap flop $flops {lindex [center $flop] 0}]]
  set reach [expr {round(0.1 * $core_width * $micron)}]
  set ends_west [expr {[lindex [center [lindex $flops 0]] 0] - $west <= $reach && [lindex [center [lindex $flops end]] 0] - $west <= $reach}]
  set last [lindex $flops end]
  set captures 0
  foreach source [source_flops [$last findITerm D] 3] {
    if {[lindex [clock_source [[$source findITerm CLK] getNet]] 0] ne $clock} {
      set captures 1
    }
  }
  judge "chain $chain" [expr {[llength $flops] > 0 && $foreign == 0 && $ends_west && !$captures}] \
    [format "%d flops on %s, %d on another clock, ends %s the west end, last flop %s another domain" \
      [llength $flops] $clock $foreign [expr {$ends_west ? "at" : "away from"}] [expr {$captures ? "captures" : "does not capture"}]]
  if {$chain in $core_chains} {
    lappend core_lengths [llength $flops]
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
judge chain_cover [expr {$unchained == 0}] "$unchained scan flops on no chain"
if {[llength $core_lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  judge chain_balance [expr {$spread <= 2}] "$core_clock chains of $core_lengths flops"
}

# Signal layers, against the specification's routing limits
set channel [open signoff/propus_bme.limits.toml]
set limits_text [read $channel]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> limit_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply_layer]} {
  error "the limits give no top_layer or top_supply_layer"
}
set top [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top] getRoutingLevel]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
judge supply_pins [expr {[dict keys $supply_layers] eq $limit_supply_layer}] "supply pins on [dict keys $supply_layers]"
judge signal_layers [expr {$top_level <= $limit_level && [llength $high] == 0}] \
  "signals routed on $signal_layers, [llength $high] signal pins above $limit_layer"

if {$failures} {
  error "floorplan check: $failures failures"
}
puts "floorplan check: all passed"
