# Clock tree stage
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
set_thread_count $thread_count
load_stage place {ss ff}
set_dont_use [get_lib_cells *_ASAP7_75t$vt_suffix($hold_vt_class)]

# Trees
source flow/propus_bme/clock.tcl

# Scan chains by clock leaf
source flow/scan/reorder.tcl
detailed_placement

# Port budgets count from the mean clock arrival at the registers once the tree stands
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
foreach corner {ss ff} {
  puts [format "tree %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# RVT delay cells are freed for hold alone. Setup repair runs hold passes of its own, so they
# are free from here on.
unset_dont_use [get_lib_cells $hold_cells]

# Each bit of a write bus reaches five SRAMs, so its hold delay goes in once, ahead of the
# net's driver, rather than at every SRAM pin.
set bus_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sram_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $sram_master} {
      lappend sram_pins [get_pins [get_full_name_of_iterm $iterm]]
    }
  }
  if {[llength $sram_pins] < 2} {
    continue
  }
  set slack [get_property [lindex [find_timing_paths -path_delay min -to $sram_pins -scene ff] 0] slack]
  set driver_input [get_full_name_of_iterm [lindex [signal_pins [[net_driver $net] getInst] INPUT] 0]]
  set count [expr {int(ceil(($cts_hold_margin - $slack) / $bus_hold_step))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $bus_hold_cell -load_pins [get_pins $driver_input] \
      -buffer_name bus_hold -net_name bus_hold
    incr bus_cells
  }
}
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

# Hold repair at both corners
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner {ss ff} {
  puts [format "cts %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
set hold_buffers [llength [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match hold* [$inst getName]] || [string match bus_hold* [$inst getName]] ? $inst : [continue]}
}]]
puts "hold repair: $hold_buffers cells, $bus_cells of them ahead of write bus drivers"
report_design_area
rename_nets_named_like_instances
save_stage cts
