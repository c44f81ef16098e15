# Netlist and layout steps of the release 1.2 ECO and its trial, on the open database

# The SRAM's clock gate for one bank: its clock from the SRAM's leaf net (leaf), from the leaf's
# parent in place of the leaf buffer (parent), or from the parent ahead of the kept leaf buffer
# (buffered). The gate's enable is the SRAM's ce_in net and its test enable the scan enable of
# the bank's other gate.
proc add_gate {sram arrangement cell} {
  global block power_gate_name power_gated_net power_stack_gate
  regexp {g_group\\\[(\d+)\\\]\.g_bank\\\[(\d+)\\\]} [$sram getName] -> group bank
  set clock_pin [$sram findITerm clk]
  set leaf [$clock_pin getNet]
  if {[llength [load_iterms $leaf]] != 1} {
    error "[$leaf getName] drives more than the SRAM"
  }
  set leaf_buffer [[net_driver $leaf] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set enable [[$sram findITerm ce_in] getNet]
  set stack_gate [$block findInst [format $power_stack_gate $group $bank]]
  if {$stack_gate eq "NULL"} {
    error "no clock gate [format $power_stack_gate $group $bank]"
  }
  set scan_enable [[$stack_gate findITerm SE] getNet]

  set gate [new_inst $cell [format $power_gate_name $group $bank]]
  set gated [new_net [format $power_gated_net $group $bank]]
  $gated setSigType CLOCK
  $gated setNonDefaultRule [$leaf getNonDefaultRule]
  connect_pin [$gate findITerm ENA] $enable
  connect_pin [$gate findITerm SE] $scan_enable
  [$gate findITerm GCLK] connect $gated
  set location [$leaf_buffer getLocation]
  switch $arrangement {
    leaf {
      connect_pin $clock_pin $gated
      connect_pin [$gate findITerm CLK] $leaf
    }
    parent {
      connect_pin $clock_pin $gated
      connect_pin [$gate findITerm CLK] $parent
      remove_inst $leaf_buffer
      odb::dbNet_destroy $leaf
    }
    buffered {
      connect_pin [$gate findITerm CLK] $parent
      connect_pin [$leaf_buffer findITerm A] $gated
    }
    default {
      error "no arrangement $arrangement"
    }
  }
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  eco_note [format "bank %d.%d: %s %s, clock from %s" $group $bank $cell [$gate getName] \
    [expr {$arrangement eq "leaf" ? [$leaf getName] : [$parent getName]}]]
  return $gate
}

# A delay cell ahead of one SRAM input pin
proc add_delay {pin_name cell index} {
  global block
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name"
  }
  touch [$iterm getNet]
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [get_lib_cells $cell] \
    -buffer_name power_hold_$index -net_name power_hold_net_$index

  # The new cell and net take a number after the given names
  set net [$iterm getNet]
  set name [[[net_driver $net] getInst] getName]
  touch $net
  dict set ::eco_added $name 1
  eco_note "delay cell $name ahead of $pin_name"
  return $name
}

# Legal places for the named cells, with every other cell locked where it is
proc place_only {names} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $names && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    eco_note [format "placed %s at %.2f %.2f" $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
}

# The touched nets lose their wires and are routed again, and the fill comes back. Returns the
# nets routed.
proc route_touched {report} {
  global block route_thread_count route_time_limit signal_layer_bottom signal_layer_top thread_count \
    decap_cells filler_cells
  global_route -start_incremental
  set rerouted {}
  foreach name [lsort [dict keys $::eco_touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $route_thread_count
  detailed_route -output_drc $report -droute_time_limit $route_time_limit \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
  set_thread_count $thread_count
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  check_placement
  set ::eco_touched [dict create]
  return $rerouted
}

proc extract {spef} {
  source $::platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
