# Setup and hold slack of every endpoint at one stage (MEASURE_STAGE), both corners loaded
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
source flow/measure/common.tcl
set_thread_count $thread_count
set stage $::env(MEASURE_STAGE)
set routed_stage [expr {[info exists ::env(MEASURE_ROUTED_STAGE)] ? $::env(MEASURE_ROUTED_STAGE) : "route"}]
file mkdir $measure_dir/margins

# Synthesis: the netlist with ideal clocks and no wires. Placement: estimates with ideal clocks.
# Clock tree: estimates with the tree. Routing: extraction of the saved route.
switch -- $stage {
  synthesis {
    read_physical_libraries
    read_timing_libraries {ss ff}
    read_verilog $netlist
    link_design $design
    read_constraints
    set parasitics "no wires"
  }
  place {
    load_stage place {ss ff}
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }
  cts {
    set ::clock_tree_built 1
    load_stage cts {ss ff}
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }
  default {
    if {$stage ne $routed_stage} {
      error "unknown stage $stage"
    }
    set ::clock_tree_built 1
    load_stage $stage {ss ff}
    read_extracted_parasitics $measure_dir/margins/$stage.spef
    file delete $measure_dir/margins/$stage.spef
    set parasitics extracted
  }
}

# Setup is the worse of the two corners, as is hold
set slacks [endpoint_slacks]
set channel [open $measure_dir/margins/$stage.csv w]
puts $channel "endpoint,setup_ps,hold_ps"
dict for {name pair} $slacks {
  puts $channel [join [concat [list $name] [lmap slack $pair {expr {$slack eq "" ? "" : [format %.1f $slack]}}]] ,]
}
close $channel
puts [format "%s (%s): %d endpoints, setup %.1f ps, hold %.1f ps" $stage $parasitics [dict size $slacks] \
  [worst_slack -max] [worst_slack -min]]
