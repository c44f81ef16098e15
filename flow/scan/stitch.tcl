# Scan chains stitched by placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Registers within a few gates behind an output
proc sink_flops {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [$net getITerms] {
    if {$load eq $iterm || [$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_flop $inst]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach output [signal_pins $inst OUTPUT] {
        lappend found {*}[sink_flops $output [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Scan flops by clock domain
set domains {}
set source_of_net {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $source_of_net $clock_net]} {
    dict set source_of_net $clock_net [clock_source $clock_net]
  }
  lassign [dict get $source_of_net $clock_net] clock inversions
  if {$clock ni [list $core_clock $register_clock]} {
    error "scan flop [$inst getName] has no clock from $core_clock or $register_clock"
  }
  if {$inversions % 2} {
    error "scan flop [$inst getName] takes the falling edge of $clock"
  }
  dict lappend domains $clock $inst
  set domain_of($inst) $clock
}

# A register that captures another domain must not end a chain. Where it feeds a
# single register of its own domain (the second stage of a synchronizer), that
# register follows it, so the first stage still drives the second stage alone.
set crossing_depth 3
set paired {}
set units {}
foreach clock [dict keys $domains] {
  foreach inst [dict get $domains $clock] {
    set captures 0
    foreach source [source_flops [$inst findITerm D] $crossing_depth] {
      if {[info exists domain_of($source)] && $domain_of($source) ne $clock} {
        set captures 1
      }
    }
    set second {}
    if {$captures} {
      set sinks [sink_flops [$inst findITerm QN] $crossing_depth]
      if {[llength $sinks] == 1 && [info exists domain_of($sinks)] && $domain_of($sinks) eq $clock} {
        set second $sinks
      }
    }
    set capturing($inst) $captures
    set follower($inst) $second
  }
}
set crossing_count 0
foreach clock [dict keys $domains] {
  set domain_units {}
  foreach inst [dict get $domains $clock] {
    if {[dict exists $paired $inst]} {
      continue
    }
    set members [list $inst]
    if {$follower($inst) ne "" && ![dict exists $paired $follower($inst)] && !$capturing($follower($inst))} {
      lappend members $follower($inst)
      dict set paired $follower($inst) 1
      incr crossing_count
    }
    dict set paired $inst 1
    lappend domain_units [list {*}[center $inst] $members $capturing($inst)]
  }
  dict set units $clock $domain_units
}

# Chains start and end at the west edge. Each takes an equal share of a horizontal
# strip, cut into narrow columns: the chain runs east through the upper half of
# every column and back west through the lower half.
proc scan_pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_strip {strip column_width} {
  set columns {}
  foreach unit $strip {
    dict lappend columns [expr {[lindex $unit 0] / $column_width}] $unit
  }
  set outbound {}
  set inbound {}
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 1 [dict get $columns $column]]
    set half [expr {[llength $members] / 2}]
    lappend outbound {*}[lsort -integer -index 0 [lrange $members $half end]]
    set inbound [concat [lsort -integer -decreasing -index 0 [lrange $members 0 [expr {$half - 1}]]] $inbound]
  }
  set ordered [concat $outbound $inbound]

  # Keep a lone capturing register off the end of the chain
  for {set last [expr {[llength $ordered] - 1}]} {$last > 0} {incr last -1} {
    set unit [lindex $ordered $last]
    if {!([lindex $unit 3] && [llength [lindex $unit 2]] == 1)} {
      break
    }
  }
  return [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
}

proc build_chains {units chains column_width} {
  set chains [lsort -command {apply {{a b} {expr {[scan_pin_y scan_in\[$a\]] - [scan_pin_y scan_in\[$b\]]}}}} $chains]
  set units [lsort -integer -index 1 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set result {}
  set count 0
  set strip {}
  set index 0
  foreach unit $units {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ($index + 1) * $total / double([llength $chains]) || $unit eq [lindex $units end]} {
      set flops {}
      foreach member [order_strip $strip $column_width] {
        lappend flops {*}[lindex $member 2]
      }
      dict set result [lindex $chains $index] $flops
      set strip {}
      incr index
    }
  }
  return $result
}

set column_width [expr {round($scan_column_width * $micron)}]
set chains [dict merge \
  [build_chains [dict get $units $core_clock] $core_chains $column_width] \
  [build_chains [dict get $units $register_clock] $register_chains $column_width]]

# Wiring: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

file mkdir $layout_dir/reports
set report [open $layout_dir/reports/scan_chains.rpt w]
puts $report "chain flops length_um first last"
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set previous {}
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN]]
    set here [center $flop]
    if {$previous ne ""} {
      incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }

  # scan_out is tied low in the netlist: its buffer, or the port itself, takes the chain's end
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  set driver [net_driver $old]
  if {$driver ne "NULL" && [llength [signal_pins [$driver getInst] INPUT]] == 1} {
    set constant [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]
    [lindex [signal_pins [$driver getInst] INPUT] 0] connect $net
  } else {
    set constant $old
    $port disconnect
    $port connect $net
  }
  if {$constant ne "NULL" && [llength [$constant getITerms]] + [llength [$constant getBTerms]] <= 1} {
    foreach iterm [$constant getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $constant
  }

  set first [center [lindex $flops 0]]
  set last [center [lindex $flops end]]
  puts $report [format "%d %d %.0f %s (%.1f %.1f) %s (%.1f %.1f)" $chain [llength $flops] [expr {$length / double($micron)}] \
    [[lindex $flops 0] getName] [expr {[lindex $first 0] / double($micron)}] [expr {[lindex $first 1] / double($micron)}] \
    [[lindex $flops end] getName] [expr {[lindex $last 0] / double($micron)}] [expr {[lindex $last 1] / double($micron)}]]
}
close $report
puts "scan stitch: [dict size $chains] chains, $crossing_count synchronizer stages kept in pairs"
