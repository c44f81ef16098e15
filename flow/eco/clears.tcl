# Release 1.1 ECO, synchronizer clears: removal in the test modes
# In shift and capture a reset pin may rise as early as the mean clock arrival, and 1.1 times the
# removal of the synchronizer stages there. The pin reaches the stages sooner than their clock,
# so delay cells go in ahead of each stage's clear until removal meets the margin at SS and FF.
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/eco/settings.tcl
source flow/eco/lib.tcl
set_thread_count $thread_count

# Capture times the reset pins as shift does, and its SDC sits beside the flow's
set sdc_file [file join [file dirname $sdc_file] propus_bme.capture.sdc]
set ::clock_tree_built 1
load_stage edit {ss ff}
set block [ord::get_db_block]
set eco_summary $layout_dir/reports/clears.summary.txt
file delete $eco_summary
set eco_touched [dict create]
set eco_added [dict create]
set eco_removed [dict create]

proc clear_slacks {} {
  set worst [dict create]
  set pins [get_pins $::eco_clear_pins]
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -to $pins -scene $corner -group_path_count 100 \
        -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  return $worst
}

estimate_parasitics -placement
set start [clear_slacks]
if {[dict size $start] != $eco_clear_count} {
  error "[dict size $start] synchronizer clears timed, expected $eco_clear_count"
}
set inserted 0
for {set round 0} {$round < $eco_clear_rounds} {incr round} {
  set short {}
  dict for {pin slack} [clear_slacks] {
    if {$slack < $eco_clear_margin} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    set net [get_nets -of_objects [get_pins $pin]]
    touch [$block findNet [get_full_name $net]]
    insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] -buffer_name eco_clear -net_name eco_clear
    incr inserted
  }
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {[string match eco_clear* [$inst getName]]} {
    dict set eco_added [$inst getName] 1
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
dict for {pin slack} $start {
  eco_note [format "%-55s removal %6.1f ps before, %6.1f ps after" $pin $slack [dict get [clear_slacks] $pin]]
}
eco_note "clears: $inserted delay cells"
dict for {pin slack} [clear_slacks] {
  if {$slack < $eco_clear_margin} {
    error [format "removal at %s is %.1f ps after %d rounds" $pin $slack $eco_clear_rounds]
  }
}

# Only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

set file [open $layout_dir/reports/clears.cells.txt w]
foreach name [lsort [dict keys $eco_added]] {
  set inst [$block findInst $name]
  puts $file "added $name [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
set file [open $layout_dir/clears.nets w]
foreach name [lsort [dict keys $eco_touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
save_stage clears
