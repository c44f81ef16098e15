# Scan chains reordered by clock leaf

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Next flop of a chain: the SI pin behind a net, past the repeaters that repair put on the way
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $inst {}]
    }
    if {$depth > 0 && [llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1} {
      set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        lassign [scan_successor $output [expr {$depth - 1}]] flop repeaters
        if {$flop ne ""} {
          return [list $flop [concat [list $inst] $repeaters]]
        }
      }
    }
  }
  return {}
}

proc leaf_changes {flops} {
  set changes 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops $index-1] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

proc chain_length {flops} {
  set length 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [center [lindex $flops $index]] x y
    lassign [center [lindex $flops $index-1]] px py
    incr length [expr {abs($x - $px) + abs($y - $py)}]
  }
  return $length
}

file mkdir $layout_dir/reports
set report [open $layout_dir/reports/scan_reorder.rpt w]
puts $report "chain flops leaf_changes_before leaf_changes_after length_before_um length_after_um"
set removed 0
set chain_count [expr {[llength $core_chains] + [llength $register_chains]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {

  # Chain as stitched
  set flops {}
  set repeaters {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {[llength [set next [scan_successor $net 8]]]} {
    lassign $next flop on_way
    lappend flops $flop
    if {[llength $flops] > 1} {
      lappend repeaters {*}$on_way
    }
    set net [[$flop findITerm QN] getNet]
  }

  # Units: a flop whose data comes from the flop before it stays behind that flop
  set units {}
  set unit [list [lindex $flops 0]]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {[lindex $flops $index-1] in [source_flops [$flop findITerm D] 3]} {
      lappend unit $flop
    } else {
      lappend units $unit
      set unit [list $flop]
    }
  }
  lappend units $unit

  # Units by leaf, the leaves in the order the chain first reached them. Consecutive flops on
  # different leaves needed hold delay on most links at the fast corner, which flops on one leaf
  # do not. The first and last units keep their places, so the ends stay at the west edge.
  set first [lindex $units 0]
  set last [lindex $units end]
  set leaves {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set first_leaf [[[lindex $first 0] findITerm CLK] getNet]
  set last_leaf [[[lindex $last 0] findITerm CLK] getNet]
  set order $first
  if {[dict exists $leaves $first_leaf]} {
    lappend order {*}[concat {*}[dict get $leaves $first_leaf]]
  }
  dict for {leaf members} $leaves {
    if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
      lappend order {*}[concat {*}$members]
    }
  }
  if {$last_leaf ne $first_leaf && [dict exists $leaves $last_leaf]} {
    lappend order {*}[concat {*}[dict get $leaves $last_leaf]]
  }
  lappend order {*}$last
  if {[llength $order] != [llength $flops]} {
    error "chain $chain: reorder kept [llength $order] of [llength $flops] flops"
  }

  # Wiring: each SI takes the QN of the flop before it
  for {set index 1} {$index < [llength $order]} {incr index} {
    set pin [[lindex $order $index] findITerm SI]
    $pin disconnect
    $pin connect [[[lindex $order $index-1] findITerm QN] getNet]
  }
  puts $report [format "%d %d %d %d %.0f %.0f" $chain [llength $flops] [leaf_changes $flops] [leaf_changes $order] \
    [expr {[chain_length $flops] / double($micron)}] [expr {[chain_length $order] / double($micron)}]]

  # Repeaters that drove only SI pins now drive nothing
  foreach inst [lreverse $repeaters] {
    set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
close $report
puts "scan reorder: $chain_count chains, $removed repeaters removed"
