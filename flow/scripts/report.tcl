# Timing of a stage at one corner, and a routing probe of the placed design
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
set_thread_count $thread_count
set stage $::env(LAYOUT_STAGE)
set corner $::env(LAYOUT_CORNER)
load_stage $stage [list $corner]
if {$stage ne "place"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
}

# Routed stages are extracted, with the platform's via resistance, as sign-off reads them
if {$stage in {route eco}} {
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/reports/$stage.$corner.spef
  read_spef $layout_dir/reports/$stage.$corner.spef
} else {
  estimate_parasitics -placement
}

# Worst ends, then the worst paths in full
set report $layout_dir/reports/$stage.$corner.timing.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack >> $report
report_wns >> $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
puts [format "%s %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $stage $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Threshold mix of the standard cells
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach vt $vt_classes {
    if {[string match *_ASAP7_75t$vt_suffix($vt) $master] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
    }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $layout_dir/reports/$stage.vt_mix.rpt w]
foreach vt $vt_classes {
  set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  puts $channel [format "%-5s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $channel

if {$stage ne "place"} {
  # Tree figures
  set clocks $layout_dir/reports/$stage.$corner.clock.rpt
  report_clock_latency -digits 1 > $clocks
  report_clock_skew -setup -digits 1 >> $clocks
  report_clock_skew -hold -digits 1 >> $clocks
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $clocks

  # Registers on port paths against the mean arrival of their clock
  set channel [open $clocks a]
  set registers {}
  foreach path [find_timing_paths -from [get_ports $port_register_ports -filter "direction == input"] \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [get_property [get_property $path endpoint] instance]
  }
  foreach path [find_timing_paths -to [get_ports $port_register_ports -filter "direction == output"] \
      -group_path_count 1000 -endpoint_path_count 20] {
    lappend registers [get_property [get_property $path startpoint] instance]
  }
  foreach clock {core_clk reg_clk} {
    set mean [mean_clock_arrival $clock]
    set worst 0.0
    set outside 0
    foreach register [lsort -unique [lmap register $registers {get_full_name $register}]] {
      set pins [get_pins -quiet $register/CLK]
      if {![llength $pins] || [llength [get_pins -quiet $register/GCLK]]} {
        continue
      }
      with_output_to_variable text {report_arrival -digits 3 $pins}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        continue
      }
      set offset [expr {($early + $late) / 2 - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) > $port_register_window} {
        incr outside
        puts $channel [format "  %-60s %+6.1f ps" $register $offset]
      }
    }
    puts $channel [format "%s: mean arrival %.1f ps, port registers up to %+.1f ps from it, %d beyond %.0f ps" \
      $clock $mean $worst $outside $port_register_window]
  }

  # Each SRAM's clock against the register that drives its enable
  foreach sram [find_instances_of $sram_master] {
    set register [lindex [source_flops [$sram findITerm $sram_enable_pin] 12] 0]
    if {$register eq ""} {
      puts $channel "[$sram getName]: no register found ahead of $sram_enable_pin"
      continue
    }
    set times {}
    foreach pin [list [$sram getName]/clk [$register getName]/CLK] {
      with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
      regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      lappend times [expr {($early + $late) / 2}]
    }
    puts $channel [format "%-48s clock %6.1f ps, its enable register %6.1f ps" [$sram getName] {*}$times]
  }
  close $channel
}

if {$stage eq "place" && $corner eq "ss"} {
  source flow/scripts/congestion.tcl
}
