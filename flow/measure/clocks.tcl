# Clock arrival at every register and SRAM of a clocked stage (MEASURE_STAGE) at one corner (MEASURE_CORNER)
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/measure/common.tcl
set_thread_count $thread_count
set stage $::env(MEASURE_STAGE)
set corner $::env(MEASURE_CORNER)
set ::clock_tree_built 1
load_stage $stage [list $corner]

# Parasitics: estimates on the clock tree stage, extraction on a routed one
if {$stage eq "cts"} {
  set parasitics estimated
  estimate_parasitics -placement
} else {
  set parasitics extracted
  read_extracted_parasitics $measure_dir/clocks.$stage.$corner.spef
  file delete $measure_dir/clocks.$stage.$corner.spef
}

# Registers at the ports: the ends of paths from the inputs and the starts of paths to the outputs
set port_registers {}
set inputs [get_ports $port_register_ports -filter "direction == input"]
set outputs [get_ports $port_register_ports -filter "direction == output"]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_property [get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
  dict set port_registers [get_full_name [get_property [get_property $path startpoint] instance]] 1
}

# Arrivals of the rising edge, early and late, with the derates
set rows {}
set summary [open_report clocks.$stage.$corner.txt]
puts $summary "Clock arrival on $stage.odb at [string toupper $corner], propagated, $parasitics parasitics (ps)"
puts $summary ""
puts $summary "Skew is the spread of the late arrivals, and offset the mean midway arrival less that of the registers."
puts $summary ""
puts $summary [format "%-8s %-10s %6s %9s %9s %9s %9s %6s %7s" clock sinks count early_min late_min late_mean late_max skew offset]
set offsets {}
foreach clock {core_clk reg_clk} {
  set groups [dict create registers {} srams {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {$master eq $sram_master} {
      set group srams
    } elseif {[is_flop [[ord::get_db_block] findInst [get_full_name $inst]]]} {
      set group registers
    } else {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "[get_full_name $pin] has no arrival of $clock"
    }
    dict lappend groups $group [list [get_full_name $inst] [get_full_name $pin] $early $late]
  }
  if {![llength [dict get $groups registers]]} {
    error "no register is clocked by $clock"
  }
  if {$clock eq $core_clock && [llength [dict get $groups srams]] != $sram_count} {
    error "[llength [dict get $groups srams]] SRAM clock pins on $clock, where $sram_count are placed"
  }

  # The mean is taken midway between early and late, as the port budgets take it.
  set middles [lmap sink [dict get $groups registers] {expr {([lindex $sink 2] + [lindex $sink 3]) / 2}}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  dict for {group sinks} $groups {
    if {![llength $sinks]} {
      continue
    }
    set early [lmap sink $sinks {lindex $sink 2}]
    set late [lmap sink $sinks {lindex $sink 3}]
    set group_mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2 / [llength $sinks]}]
    set group_offset [expr {$group eq "registers" ? 0.0 : $group_mean - $mean}]
    puts $summary [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f %6.1f %+7.1f" $clock $group [llength $sinks] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] $group_offset]
    foreach sink $sinks {
      lassign $sink inst pin early late
      set offset [expr {($early + $late) / 2 - $mean}]
      set port [dict exists $port_registers $inst]
      lappend rows [format "%s,%s,%s,%.1f,%.1f,%+.1f,%d" $clock $group $pin $early $late $offset $port]
      if {$port} {
        dict lappend offsets $clock [list $offset $inst]
      }
    }
  }
  dict set means $clock $mean
}

# Port registers against the mean of their clock's registers
puts $summary ""
puts $summary "Port registers against the mean midway arrival of their clock's registers"
puts $summary [format "%-8s %8s %9s %8s %8s %8s" clock mean registers earliest latest "over $port_register_window"]
foreach clock {core_clk reg_clk} {
  if {![dict exists $offsets $clock]} {
    error "no port register on $clock"
  }
  set sorted [lsort -real -index 0 [dict get $offsets $clock]]
  set beyond [llength [lmap item $sorted {expr {abs([lindex $item 0]) > $port_register_window ? 1 : [continue]}}]]
  puts $summary [format "%-8s %8.1f %9d %+8.1f %+8.1f %8d" $clock [dict get $means $clock] [llength $sorted] \
    [lindex $sorted 0 0] [lindex $sorted end 0] $beyond]
}
foreach clock {core_clk reg_clk} {
  set sorted [lsort -real -index 0 [dict get $offsets $clock]]
  foreach item [list [lindex $sorted 0] [lindex $sorted end]] {
    puts $summary [format "  %-8s %+7.1f  %s" $clock {*}$item]
  }
}
close $summary

set channel [open_report clocks.$stage.$corner.csv]
puts $channel "clock,sinks,pin,early_ps,late_ps,offset_ps,port_register"
puts $channel [join $rows \n]
close $channel
