# Netlist queries of the scan scripts and checks

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_flop {inst} {
  return [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]
}

# Clock port of a register, through clock gates, buffers and inverters
proc clock_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [set inputs [signal_pins $inst INPUT]]] == 1} {
      if {[string match INV* $cell]} {
        incr inversions
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return {}
}

# Registers within a few gates ahead of a data pin
proc source_flops {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [net_driver $net]] eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach input [signal_pins $inst INPUT] {
    lappend found {*}[source_flops $input [expr {$depth - 1}]]
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Timer's name of an instance pin
proc get_full_name_of_iterm {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Verilog readers refuse a net that has the name of an instance, which the buffers that the
# flow places with a name of their own bring. Such nets take a suffix.
proc rename_nets_named_like_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "netlist: $renamed nets renamed apart from instances"
}
