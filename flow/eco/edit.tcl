# Release 1.1 ECO, netlist edit: the functional change on the routed database of release 1.0
source flow/lib/layout.tcl
source flow/lib/netlist.tcl
source flow/propus_bme/setup.tcl
source flow/eco/settings.tcl
source flow/eco/lib.tcl

# Cones of the patched netlist for the ports and pins that change, and the new registers
set roots [lmap port $eco_cone_ports {string cat port: $port}]
lappend roots {*}[lmap pin $eco_cone_pins {string cat pin: $pin}]
file mkdir $layout_dir
exec python3 flow/eco/cones.py $netlist $layout_dir/cones.tcl $tech_lef {*}$cell_lefs $sram_lef -- {*}$roots \
  {*}[lmap name $eco_new_registers {string cat cell: $name}] >@ stdout
source $layout_dir/cones.tcl
set_thread_count $thread_count

read_physical_libraries
read_timing_libraries {ss}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

file mkdir $layout_dir/reports
set eco_summary $layout_dir/reports/edit.summary.txt
file delete $eco_summary
set eco_touched [dict create]
set eco_added [dict create]
set eco_removed [dict create]
set eco_dying [dict create]
set eco_reach [dict create]
set eco_tie_count 0

# Fill comes back once the new cells are placed
remove_fillers

# Start places, and cells that had no load before the ECO, which the sweep leaves alone
set start_places [dict create]
set eco_dead_before [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  set used 0
  foreach output [output_iterms $inst] {
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [load_iterms $net]] || [llength [$net getBTerms]])} {
      set used 1
    }
  }
  if {!$used} {
    dict set eco_dead_before [$inst getName] 1
  }
}

# Registers of both netlists
set database_registers {}
foreach inst [$block getInsts] {
  if {[is_sequential $inst]} {
    lappend database_registers [$inst getName]
  }
}
set patched_registers {}
foreach entry $cone_netlist_registers {
  lappend patched_registers $entry
}
set gone [lsort [lmap name $database_registers {expr {$name in $patched_registers ? [continue] : $name}}]]
set new [lsort [lmap name $patched_registers {expr {$name in $database_registers ? [continue] : $name}}]]
eco_note "registers removed: [llength $gone], added: [llength $new]"
if {[lsort [dict keys $eco_constants]] ne $gone} {
  error "the removed registers are $gone, and the settings give values for [lsort [dict keys $eco_constants]]"
}
if {[lsort [lmap entry $cone_registers {lindex $entry 0}]] ne $new} {
  error "the added registers are $new, and the cones hold [lmap entry $cone_registers {lindex $entry 0}]"
}

# New registers, on the clock leaf of a register beside their loads
set boundary_nets [dict create]
foreach entry $cone_registers {
  lassign $entry name master pins
  set inst [new_inst $master $name]
  dict for {pin net} $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      set db_net [new_net eco_$net]
      [$inst findITerm $pin] connect $db_net
      dict set boundary_nets $net $db_net
    }
  }
}
foreach entry $cone_registers {
  lassign $entry name master pins
  set inst [$block findInst $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $eco_clock_leaves $net]} {
      set reference [$block findInst [dict get $eco_clock_leaves $net]]
      connect_pin $iterm [[$reference findITerm CLK] getNet]
      $inst setLocation {*}[$reference getLocation]
    }
  }
}

# Removed registers: the chain closes over each, and the logic reads its value as a constant
set chain_changes {}

# The chain's input ahead of a removed register, past any removed register before it
proc chain_input {inst} {
  set net [[$inst findITerm SI] getNet]
  set driver [[net_driver $net] getInst]
  while {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set driver [[net_driver [[$driver findITerm A] getNet]] getInst]
  }
  if {[dict exists $::eco_constants [$driver getName]]} {
    return [chain_input $driver]
  }
  return $net
}

dict for {name value} $eco_constants {
  set inst [$block findInst $name]
  dict set eco_dying $name 1
  set scan_in [chain_input $inst]
  # The next SI may sit behind hold buffers, which then lose their load
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [load_iterms $net] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $eco_constants [$load getName]]} {
        connect_pin $iterm $scan_in
        lappend chain_changes "[$load getName] follows [[[net_driver $scan_in] getInst] getName] in place of $name"
      } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend queue [[lindex [output_iterms $load] 0] getNet]
      }
    }
  }
}
dict for {name value} $eco_constants {
  set inst [$block findInst $name]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [load_iterms $output] {
    if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $eco_constants [[$iterm getInst] getName]]} {
      disconnect_pin $iterm
    }
  }
  propagate_constant $output [expr {!$value}]
}
foreach name [dict keys $eco_dying] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    remove_inst $inst
  }
}
eco_note "constants: [dict size $eco_dying] cells removed, $eco_tie_count tie cells"

# Boundary of the copied cones in this database
dict for {net target} $cone_boundary {
  if {[dict exists $boundary_nets $net]} {
    continue
  }
  lassign $target kind name
  if {$kind eq "port"} {
    dict set boundary_nets $net [port_inside_net $name]
  } else {
    set pin [lindex [split $name /] end]
    set inst_name [string range $name 0 end-[expr {[string length $pin] + 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "the cone boundary $name is not in the database"
    }
    set db_net [[$inst findITerm $pin] getNet]
    if {$db_net eq "NULL"} {
      error "the cone boundary $name has no net"
    }
    dict set boundary_nets $net $db_net
  }
}

# Roots: a port's buffer or a register's pin takes the copied cone in place of the old one
set root_nets [dict create]
foreach root $cone_roots {
  lassign $root kind target net
  if {$kind eq "port"} {
    set outside [port_outside_net $target]
    set driver [net_driver $outside]
    if {$driver ne "NULL"} {
      disconnect_pin $driver
    }
    dict set root_nets $net $outside
  } else {
    set pin [lindex [split $target /] end]
    set inst_name [string range $target 0 end-[expr {[string length $pin] + 1}]]
    set db_net [new_net eco_$net]
    connect_pin [[$block findInst $inst_name] findITerm $pin] $db_net
    dict set root_nets $net $db_net
  }
}

proc cone_net {net} {
  foreach table {::boundary_nets ::root_nets} {
    upvar #0 $table known
    if {[dict exists $known $net]} {
      return [dict get $known $net]
    }
  }
  return [new_net eco_$net]
}

foreach entry $cone_cells {
  lassign $entry name master pins
  set inst [new_inst $master eco_$name]
  dict for {pin net} $pins {
    connect_pin [$inst findITerm $pin] [cone_net $net]
  }
}
foreach entry $cone_registers {
  lassign $entry name master pins
  set inst [$block findInst $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {![$iterm isOutputSignal] && ![dict exists $eco_clock_leaves $net]} {
      connect_pin $iterm [cone_net $net]
    }
  }
}
eco_note "cones: [llength $cone_cells] cells copied for [llength $cone_roots] roots"
eco_note "swept: [sweep_dead] cells without load"

# Gated inputs: every load of the port's net moves behind (enable | test) & port
foreach {port terms} $eco_gated_inputs {
  lassign $terms enable test
  set inside [port_inside_net $port]
  set loads [load_iterms $inside]
  set gate [new_inst $eco_gate_cell eco_gate_$port]
  set gated [new_net eco_gate_${port}_net]
  connect_pin [$gate findITerm A1] [named_net $enable]
  connect_pin [$gate findITerm A2] [named_net $test]
  connect_pin [$gate findITerm B] $inside
  connect_pin [$gate findITerm Y] $gated
  foreach iterm $loads {
    connect_pin $iterm $gated
  }
  eco_note "gated input $port: [llength $loads] loads behind [$gate getName]"
}

# Reset move. The reset logic is every gate fed only by the old sources, test_mode and itself.
# Its pins into the targets' cones move to a copy fed by the new sources. A part of it that
# serves the targets alone keeps its cells and is fed from the copy's side instead.
set test_nets [dict create]
set queue [list [port_inside_net test_mode] [[$block findBTerm test_mode] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  dict set test_nets [$net getName] 1
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend queue [[lindex [output_iterms $inst] 0] getNet]
    }
  }
}
set reset_map [dict create]
set seeds {}
foreach {old replacement} $eco_reset_sources {
  if {[string first / $old] < 0} {
    set old_net [[$block findBTerm $old] getNet]
  } else {
    set old_net [named_net $old]
  }
  dict set reset_map [$old_net getName] [named_net $replacement]
  lappend seeds $old_net
}
set cloud [dict create]
set queue $seeds
foreach seed $seeds {
  dict set cloud [$seed getName] 1
}
set sinks {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set inside 0
    if {![is_sequential $inst]} {
      set inside 1
      foreach input [input_iterms $inst] {
        set name [[$input getNet] getName]
        if {![dict exists $cloud $name] && ![dict exists $test_nets $name]} {
          set inside 0
        }
      }
    }
    if {$inside} {
      set output [[lindex [output_iterms $inst] 0] getNet]
      if {![dict exists $cloud [$output getName]]} {
        dict set cloud [$output getName] 1
        lappend queue $output
      }
    } else {
      lappend sinks $iterm
    }
  }
}
set target_pins [dict create]
set shared {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[is_sequential $inst]} {
    set reached [list [$inst getName]]
  } else {
    set reached {}
    foreach output [output_iterms $inst] {
      lappend reached {*}[reached_registers [$output getNet]]
    }
  }
  set targets 0
  set others 0
  foreach name $reached {
    if {[matches_any $name $eco_reset_targets]} {
      incr targets
    } else {
      incr others
    }
  }
  if {$targets && $others} {
    lappend shared "[$inst getName]/[[$iterm getMTerm] getName]"
  } elseif {$targets} {
    dict lappend target_pins [[$iterm getNet] getName] $iterm
  }
}
if {[llength $shared]} {
  error "reset move: these reset pins feed both the targets and other registers: [lrange $shared 0 9]"
}
eco_note "reset move: [dict size $cloud] reset nets, [llength $sinks] pins out of them, [llength [concat {*}[dict values $target_pins]]] into the targets' cones"

# A reset net serves the targets alone when each of its loads is a target pin or a gate whose
# output does
proc exclusive {net} {
  set name [$net getName]
  if {[dict exists $::exclusive_nets $name]} {
    return [dict get $::exclusive_nets $name]
  }
  set result [expr {[llength [$net getBTerms]] == 0}]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set output [lindex [output_iterms $inst] 0]
    if {[dict exists $::target_pins $name] && $iterm in [dict get $::target_pins $name]} {
      continue
    }
    if {![is_sequential $inst] && $output ne "" && [dict exists $::cloud [[$output getNet] getName]] \
        && [exclusive [$output getNet]]} {
      continue
    }
    set result 0
  }
  dict set ::exclusive_nets $name $result
  return $result
}
set exclusive_nets [dict create]

proc moved_net {net} {
  set name [$net getName]
  if {[dict exists $::reset_map $name]} {
    return [dict get $::reset_map $name]
  }
  if {[dict exists $::test_nets $name]} {
    return $net
  }
  set driver [net_driver $net]
  set inst [$driver getInst]
  if {[exclusive $net]} {
    dict set ::reset_map $name $net
    foreach input [input_iterms $inst] {
      set moved [moved_net [$input getNet]]
      if {$moved ne [$input getNet]} {
        connect_pin $input $moved
        incr ::reset_rewired
      }
    }
    return $net
  }
  set copy [new_inst [[$inst getMaster] getName] eco_reset_[incr ::reset_copies]]
  set copy_net [new_net eco_reset_[set ::reset_copies]_net]
  foreach input [input_iterms $inst] {
    connect_pin [$copy findITerm [[$input getMTerm] getName]] [moved_net [$input getNet]]
  }
  connect_pin [$copy findITerm [[$driver getMTerm] getName]] $copy_net
  dict set ::reset_map $name $copy_net
  return $copy_net
}
set reset_copies 0
set reset_rewired 0
set moved_pins 0
dict for {name pins} $target_pins {
  set net [$block findNet $name]
  set moved [moved_net $net]
  if {$moved ne $net} {
    foreach iterm $pins {
      connect_pin $iterm $moved
      incr moved_pins
    }
  }
}
eco_note "reset move: $reset_copies reset cells copied, $reset_rewired inputs of reset cells and $moved_pins target pins moved"
eco_note "swept: [sweep_dead] cells without load"

# New cells go beside the cells they drive, or where those are new too, beside all they connect
# to, and only they move
proc connected_center {inst limit outputs_only} {
  set xs {}
  set ys {}
  set iterms [expr {$outputs_only ? [output_iterms $inst] : [$inst getITerms]}]
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced] && (!$outputs_only || [$other isInputSignal])} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
foreach {outputs_only limit} {1 40 0 40 0 1000000} {
  set placed 1
  while {$placed} {
    set placed 0
    foreach name [dict keys $eco_added] {
      set inst [$block findInst $name]
      if {[$inst isPlaced]} {
        continue
      }
      set center [connected_center $inst $limit $outputs_only]
      if {[llength $center]} {
        $inst setLocation {*}$center
        $inst setPlacementStatus PLACED
        set placed 1
      }
    }
  }
}
foreach name [dict keys $eco_added] {
  if {![[$block findInst $name] isPlaced]} {
    error "no place found for $name"
  }
}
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

# No cell of release 1.0 may move
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
eco_note "cells moved: $moved"
if {$moved} {
  error "$moved cells of release 1.0 moved"
}

# Record of the change
eco_note "cells added: [dict size $eco_added], removed: [dict size $eco_removed], nets touched: [dict size $eco_touched]"
set file [open $layout_dir/reports/edit.cells.txt w]
foreach name [lsort [dict keys $eco_added]] {
  set inst [$block findInst $name]
  puts $file "added $name [[$inst getMaster] getName] [$inst getLocation]"
}
dict for {name master} $eco_removed {
  puts $file "removed $name $master"
}
foreach line $chain_changes {
  puts $file "chain: $line"
}
close $file
set file [open $layout_dir/edit.nets w]
foreach name [lsort [dict keys $eco_touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
save_stage edit
