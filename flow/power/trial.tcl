# Release 1.2 trial: one clock gate per SRAM on a scratch copy of the routed 1.1 database, routed
# and extracted, with delay cells ahead of the SRAM inputs left short of hold at FF
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/propus_bme/route.tcl
source flow/power/settings.tcl
source flow/eco/lib.tcl
source flow/power/lib.tcl
set_thread_count $thread_count

# The plan gives each bank an arrangement and a cell, as group.bank=arrangement/cell, with * for
# the banks not named. The reference arrangement (none) goes through the same steps with no gate.
set plan [dict create]
foreach item $::env(TRIAL_PLAN) {
  if {![regexp {^([0-9.*]+)=(none|leaf|parent|buffered)/(\S+)$} $item -> bank arrangement cell]} {
    error "bad plan item $item"
  }
  dict set plan $bank [list $arrangement $cell]
}
if {![dict exists $plan *]} {
  error "the plan names no arrangement for *"
}
set hold_margin $::env(TRIAL_HOLD_MARGIN)

read_physical_libraries
read_timing_libraries {ss ff}
read_db $::env(POWER_START)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $layout_dir/reports
set eco_summary $layout_dir/reports/trial.summary.txt
file delete $eco_summary
set eco_touched [dict create]
set eco_added [dict create]
set eco_removed [dict create]
eco_note "trial: $::env(TRIAL_PLAN), hold margin $hold_margin ps"
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# Gates
remove_fillers
set gates {}
foreach sram [find_instances_of $sram_master] {
  regexp {g_group\\\[(\d+)\\\]\.g_bank\\\[(\d+)\\\]} [$sram getName] -> group bank
  lassign [dict get $plan [expr {[dict exists $plan $group.$bank] ? "$group.$bank" : "*"}]] arrangement cell
  if {$arrangement ne "none"} {
    lappend gates [[add_gate $sram $arrangement $cell] getName]
  }
}
place_only $gates
set rerouted [route_touched $layout_dir/reports/trial.gates.drc.rpt]
extract $layout_dir/trial.spef

# Delay cells where hold at FF is short of the margin
set ::clock_tree_built 1
read_sdc [file dirname $::env(LAYOUT_SDC)]/propus_bme.func.sdc
set short {}
foreach sram [find_instances_of $sram_master] {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [get_pins [get_full_name_of_iterm $iterm]]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $hold_margin} {
      lappend short [get_full_name $pin]
      eco_note [format "short of hold at FF: %s %.2f ps" [get_full_name $pin] $slack]
    }
  }
}
set delays {}
if {[llength $short]} {
  remove_fillers
  foreach name $short {
    lappend delays [add_delay $name $power_delay_cell [expr {[llength $delays] + 1}]]
  }
  place_only $delays
  lappend rerouted {*}[route_touched $layout_dir/reports/trial.delays.drc.rpt]
  extract $layout_dir/trial.spef
}
drt::check_drc -output_file $layout_dir/reports/trial.check.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    incr added
  }
}
set rerouted [lsort -unique $rerouted]
eco_note "gates: [llength $gates]"
eco_note "delay cells: [llength $delays]"
eco_note "cells added: $added"
eco_note "cells removed: [dict size $eco_removed] ([join [dict keys $eco_removed]])"
eco_note "nets routed again: [llength $rerouted] ([join $rerouted])"
eco_note "router check: $violations violations"
write_db $layout_dir/trial.odb
write_def $layout_dir/trial.def
