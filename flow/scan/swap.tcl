# Plain flops become scan flops of the same drive and threshold

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $scan_twins $cell]} {
    lappend plain_flops [list $inst [dict get $scan_twins $cell]]
  }
}

# The masters differ in their pins, so each flop is made anew under its own name.
foreach item $plain_flops {
  lassign $item inst scan_cell
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_cell] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $plain_flops] flops"
global_connect
