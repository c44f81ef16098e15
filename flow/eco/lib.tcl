# Netlist edits of the functional ECO, on the open database

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_note {line} {
  puts $line
  set file [open $::eco_summary a]
  puts $file $line
  close $file
}

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc load_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Every net whose pins change is routed again
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc disconnect_pin {iterm} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
}

proc new_net {name} {
  set block [eco_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  touch $net
  return $net
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[[eco_block] findInst $name] ne "NULL"} {
    error "an instance $name exists already"
  }
  set inst [odb::dbInst_create [eco_block] $master $name]
  dict set ::eco_added $name 1
  return $inst
}

proc remove_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      disconnect_pin $iterm
    }
  }
  set name [$inst getName]
  if {[dict exists $::eco_added $name]} {
    dict unset ::eco_added $name
  } else {
    dict set ::eco_removed $name [[$inst getMaster] getName]
  }
  odb::dbInst_destroy $inst
}

# The net that the logic sees behind an input port: its buffer's output where the port has one
proc port_inside_net {port} {
  set bterm [[eco_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  set loads [load_iterms $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[lindex [output_iterms $inst] 0] getNet]
    }
  }
  return $net
}

# The net that an output port's buffer takes
proc port_outside_net {port} {
  set net [[[eco_block] findBTerm $port] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "output port $port has no driver"
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return [[$inst findITerm A] getNet]
  }
  return $net
}

# Liberty function of an output pin, evaluated with some inputs known: 0, 1 or x when it
# depends on the others
proc output_value {inst output known} {
  set master [[$inst getMaster] getName]
  set function [get_property [get_lib_pins */$master/$output] function]
  if {$function eq ""} {
    error "no function for $master/$output"
  }
  set expression [string map {* " && " + " || " ^ " ^ " ! " !"} $function]
  set unknown {}
  foreach iterm [input_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $known $pin]} {
      lappend unknown $pin
    }
  }
  set values {}
  set count [expr {1 << [llength $unknown]}]
  for {set combination 0} {$combination < $count} {incr combination} {
    set assignment $known
    set bit 0
    foreach pin $unknown {
      dict set assignment $pin [expr {($combination >> $bit) & 1}]
      incr bit
    }
    set substituted [regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {[dict get $assignment \1]}]
    lappend values [expr [subst $substituted] ? 1 : 0]
  }
  set values [lsort -unique $values]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  return x
}

proc tie_pin {iterm value} {
  set inst [$iterm getInst]
  if {$value} {
    lassign $::tie_high_cell master pin
  } else {
    lassign $::tie_low_cell master pin
  }
  set name eco_tie_[incr ::eco_tie_count]
  set tie [new_inst $master $name]
  set net [new_net $name]
  [$tie findITerm $pin] connect $net
  connect_pin $iterm $net
}

# A net whose value is now fixed: each load takes the constant or passes it on, and the driver goes
proc propagate_constant {net value} {
  set queue [list [list $net $value]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net value
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      if {[dict exists $::eco_dying [$inst getName]]} {
        continue
      }
      if {[is_sequential $inst]} {
        tie_pin $iterm $value
        continue
      }
      set outputs [output_iterms $inst]
      if {[llength $outputs] != 1} {
        error "[$inst getName] has [llength $outputs] outputs"
      }
      set output [lindex $outputs 0]
      set result [output_value $inst [[$output getMTerm] getName] [dict create [[$iterm getMTerm] getName] $value]]
      if {$result eq "x"} {
        tie_pin $iterm $value
      } else {
        dict set ::eco_dying [$inst getName] 1
        lappend queue [list [$output getNet] $result]
      }
    }
  }
}

# Cells with no load are removed until none is left
proc sweep_dead {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[eco_block] getInsts] {
      if {[is_sequential $inst] || [$inst isPhysicalOnly] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
          || [dict exists $::eco_dead_before [$inst getName]]} {
        continue
      }
      set outputs [output_iterms $inst]
      if {![llength $outputs]} {
        continue
      }
      set used 0
      foreach output $outputs {
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [load_iterms $net]] || [llength [$net getBTerms]])} {
          set used 1
        }
      }
      if {!$used} {
        foreach output $outputs {
          set net [$output getNet]
          remove_inst_output_net $net
        }
        remove_inst $inst
        incr removed
        set changed 1
      }
    }
  }
  foreach net [[eco_block] getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
      dict unset ::eco_touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

proc remove_inst_output_net {net} {
  if {$net ne "NULL"} {
    touch $net
  }
}

# Registers that the fan-out of a net reaches through logic
proc reached_registers {net} {
  if {[dict exists $::eco_reach [$net getName]]} {
    return [dict get $::eco_reach [$net getName]]
  }
  dict set ::eco_reach [$net getName] {}
  set found {}
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[is_sequential $inst]} {
      lappend found [$inst getName]
    } else {
      foreach output [output_iterms $inst] {
        if {[$output getNet] ne "NULL"} {
          lappend found {*}[reached_registers [$output getNet]]
        }
      }
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  set found [lsort -unique $found]
  dict set ::eco_reach [$net getName] $found
  return $found
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A net by name: PORT (the net behind its buffer), INSTANCE/PIN, or either with a leading ! for
# its complement, which one inverter per net gives
proc named_net {name} {
  if {[string index $name 0] eq "!"} {
    set net [named_net [string range $name 1 end]]
    set key [$net getName]
    if {![dict exists $::eco_complements $key]} {
      set inverter [new_inst INVx2_ASAP7_75t_L eco_not_[incr ::eco_not_count]]
      set complement [new_net eco_not_${::eco_not_count}_net]
      connect_pin [$inverter findITerm A] $net
      connect_pin [$inverter findITerm Y] $complement
      dict set ::eco_complements $key $complement
    }
    return [dict get $::eco_complements $key]
  }
  if {[string first / $name] < 0} {
    return [port_inside_net $name]
  }
  set pin [lindex [split $name /] end]
  set inst [[eco_block] findInst [string range $name 0 end-[expr {[string length $pin] + 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name has no net"
  }
  return $net
}
set eco_complements [dict create]
set eco_not_count 0

# Scan chains as the database holds them, from each scan_in to its scan_out, in the format of
# the stitching report. Buffers may stand between two flops of a chain.
proc chain_next {start} {
  # Repair may have put a pair of inverters on a chain link, so inverters are followed only
  # where buffers alone reach no SI pin or port
  foreach passing {{BUF|HB} {BUF|HB|INV}} {
    set queue [list $start]
    set found {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp "^($passing)" [[$inst getMaster] getName]]} {
          lappend queue [[lindex [output_iterms $inst] 0] getNet]
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

proc write_chain_report {path} {
  set block [eco_block]
  set micron [$block getDbUnitsPerMicron]
  set file [open $path w]
  puts $file "chain flops length_um first last"
  for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set length 0
    set previous {}
    while 1 {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        close $file
        error "chain $chain: [llength $next] successors after [llength $flops] flops"
      }
      lassign [lindex $next 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          close $file
          error "chain $chain ends at $target"
        }
        break
      }
      lappend flops $target
      set here [$target getLocation]
      if {$previous ne ""} {
        incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      }
      set previous $here
      set net [[$target findITerm QN] getNet]
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    puts $file [format "%d %d %d %s (%.1f %.1f) %s (%.1f %.1f)" $chain [llength $flops] \
      [expr {round($length / double($micron))}] \
      [$first getName] {*}[lmap value [$first getLocation] {expr {$value / double($micron)}}] \
      [$last getName] {*}[lmap value [$last getLocation] {expr {$value / double($micron)}}]]
  }
  close $file
}
