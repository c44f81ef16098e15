# Scan enable leaves of the clock gates, built again where the clock tree moved the gates
source flow/scan/enable_parts.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set spine_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The gate spine as placement built it
set spine_nets {}
for {set index 0} {[set spine [$block findInst scan_enable_gate_spine_$index]] ne "NULL"} {incr index} {
  lappend spine_nets [[$spine findITerm Y] getNet]
}

# Old leaves and roots go
set old [lmap inst [$block getInsts] {
  expr {[regexp {^scan_enable_gate_(leaf|root)_} [$inst getName]] ? $inst : [continue]}
}]
unset_dont_touch [get_nets [concat [lmap inst $old {[[$inst findITerm Y] getNet] getName}] [lmap net $spine_nets {$net getName}]]]
unset_dont_touch [get_cells [lmap inst $old {$inst getName}]]
foreach inst $old {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $output
}

# New ones over the gates' present places, each root on the spine net that passes it
set gates [lmap inst [find_instances_of ICG*] {
  list {*}[center $inst] [$inst findITerm SE]
}]
lassign [gate_taps $gates] leaves roots
set pitch [expr {round($enable_spine_pitch * $micron)}]
foreach root $roots {
  set index [expr {min(max(([lindex $root 0] - [$core xMin]) / $pitch, 0), [llength $spine_nets] - 1)}]
  [lindex $root 1] connect [lindex $spine_nets $index]
}
global_connect

set new_nets [lmap inst [$block getInsts] {
  expr {[regexp {^scan_enable_gate_(leaf|root)_} [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [get_nets [concat $new_nets [lmap net $spine_nets {$net getName}]]]
foreach net [lsearch -all -inline $new_nets scan_enable_gate_root_*] {
  assign_ndr -ndr scan_enable_spaced -net $net
}
keep_nets_on_layers $enable_spine_layers [get_nets scan_enable_gate_root_*]
puts "scan enable: [llength $gates] clock gates on [llength $leaves] leaves and [llength $roots] roots again"
