# Compares the views as read back with the final layout, and fails on any mismatch
# Usage: tclsh flow/views/compare.tcl CHECK_DIR NETLIST TOLERANCE_PS MODE.CORNER...

lassign $argv check_dir netlist tolerance
set sessions [lrange $argv 3 end]
set mismatches 0

# Ports whose constraints a timing model cannot carry, left out of the port timing and named
# in every run. A mode may have a list of its own (VIEWS_UNMODELLED_CAPTURE), also an empty one.
set all_modes_unmodelled [expr {[info exists ::env(VIEWS_UNMODELLED)] ? $::env(VIEWS_UNMODELLED) : {}}]

proc mismatch {text} {
  puts "mismatch: $text"
  incr ::mismatches
}

proc read_lines {file} {
  if {![file exists $file]} {
    mismatch "no $file"
    return {}
  }
  set input [open $file]
  set lines [split [string trim [read $input]] \n]
  close $input
  return $lines
}

# {outline {w h} obstructions {...} pins {name {direction use sides layers bounds}}}
proc read_pin_table {file} {
  set table [dict create outline {} obstructions {} pins {}]
  foreach line [read_lines $file] {
    switch -- [lindex $line 0] {
      outline {
        dict set table outline [lrange $line 1 end]
      }
      obstruction {
        dict lappend table obstructions [lrange $line 1 end]
      }
      pin {
        dict set table pins [lindex $line 1] [lrange $line 2 end]
      }
      default {
        mismatch "unread line in $file: $line"
      }
    }
  }
  return $table
}

proc read_timing {file} {
  set timing [dict create]
  foreach line [read_lines $file] {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      mismatch "unread line in $file: $line"
      continue
    }
    dict set timing [lrange $line 0 2] [lindex $line 3]
  }
  return $timing
}

# Netlist ports, bit by bit, from the declarations of the top module
proc read_netlist_ports {file} {
  set ports [dict create]
  if {![file exists $file]} {
    mismatch "no $file"
    return $ports
  }
  set input [open $file]
  set declared 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} {
      set declared 1
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {$declared && [string trim $line] ne ""} {
      break
    }
  }
  close $input
  return $ports
}

set field_names {direction use side layer position}
set netlist_checked 0
foreach session $sessions {
  lassign [split $session .] mode corner
  set start $mismatches

  # Outline, obstructions and pins of the LEF
  set layout [read_pin_table $check_dir/layout.$session.pins]
  set abstract [read_pin_table $check_dir/macro.$session.pins]
  if {[dict get $abstract outline] ne [dict get $layout outline]} {
    mismatch "$session: LEF outline [dict get $abstract outline], layout [dict get $layout outline]"
  }
  foreach box [dict get $layout obstructions] {
    if {$box ni [dict get $abstract obstructions]} {
      mismatch "$session: LEF lacks the obstruction $box"
    }
  }
  foreach box [dict get $abstract obstructions] {
    if {$box ni [dict get $layout obstructions]} {
      mismatch "$session: LEF has the obstruction $box, which the layout does not call for"
    }
  }
  set layout_pins [dict get $layout pins]
  set abstract_pins [dict get $abstract pins]
  if {![dict size $layout_pins]} {
    mismatch "$session: the layout gives no pins"
  }
  dict for {name fields} $layout_pins {
    if {![dict exists $abstract_pins $name]} {
      mismatch "$session: LEF lacks the pin $name"
      continue
    }
    lassign $fields direction use side layer
    set given [dict get $abstract_pins $name]
    foreach field $field_names expected [list $direction $use $side $layer [lrange $fields 4 end]] \
        found [list {*}[lrange $given 0 3] [lrange $given 4 end]] {
      if {$found ne $expected} {
        mismatch "$session: LEF pin $name $field $found, layout $expected"
      }
    }
  }
  dict for {name fields} $abstract_pins {
    if {![dict exists $layout_pins $name]} {
      mismatch "$session: LEF has the pin $name, which the layout lacks"
    }
  }

  # Ports of the Liberty, and of the netlist once
  set signals [dict create]
  dict for {name fields} $layout_pins {
    if {[lindex $fields 1] in {signal clock}} {
      dict set signals $name [lindex $fields 0]
    }
  }
  set library_ports [dict create]
  foreach line [read_lines $check_dir/macro.$session.ports] {
    dict set library_ports [lindex $line 1] [lindex $line 2]
  }
  set views [list Liberty $library_ports]
  if {!$netlist_checked} {
    set netlist_ports [read_netlist_ports $netlist]
    lappend views netlist $netlist_ports
    set netlist_checked 1
    puts "netlist: [dict size $netlist_ports] ports"
  }
  foreach {view ports} $views {
    dict for {name direction} $signals {
      if {![dict exists $ports $name]} {
        mismatch "$session: $view lacks the port $name"
      } elseif {[dict get $ports $name] ne $direction} {
        mismatch "$session: $view port $name direction [dict get $ports $name], layout $direction"
      }
    }
    dict for {name direction} $ports {
      if {![dict exists $signals $name]} {
        mismatch "$session: $view has the port $name, which the layout lacks"
      }
    }
  }

  # Port timing of the macro against the layout
  set mode_key VIEWS_UNMODELLED_[string toupper $mode]
  set unmodelled [expr {[info exists ::env($mode_key)] ? $::env($mode_key) : $all_modes_unmodelled}]
  set layout_timing [read_timing $check_dir/layout.$session.timing]
  set macro_timing [read_timing $check_dir/macro.$session.timing]
  if {![dict size $layout_timing]} {
    mismatch "$session: the layout gives no port timing"
  }
  set agreeing 0
  set largest 0.0
  set largest_at "none"
  set left_out 0
  dict for {key slack} $layout_timing {
    if {[lindex $key 0] in $unmodelled} {
      incr left_out
      continue
    }
    if {![dict exists $macro_timing $key]} {
      mismatch "$session: [join $key] has $slack ps of slack in the layout and no path through the Liberty"
      continue
    }
    set difference [expr {[dict get $macro_timing $key] - $slack}]
    if {abs($difference) > $tolerance} {
      mismatch [format "%s: %s slack %.2f ps through the Liberty, %.2f ps in the layout" \
        $session [join $key] [dict get $macro_timing $key] $slack]
      continue
    }
    incr agreeing
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_at [join $key]
    }
  }
  dict for {key slack} $macro_timing {
    if {[lindex $key 0] ni $unmodelled && ![dict exists $layout_timing $key]} {
      mismatch "$session: [join $key] has $slack ps of slack through the Liberty and no path in the layout"
    }
  }

  puts [format "%s %s: %d pins, %d Liberty ports, %d of %d port checks agree (largest difference %+.2f ps, %s), %d mismatches" \
    $mode $corner [dict size $layout_pins] [dict size $library_ports] $agreeing [dict size $layout_timing] \
    $largest $largest_at [expr {$mismatches - $start}]]
  if {$left_out} {
    puts "$mode $corner: $left_out port checks of [join $unmodelled {, }] not compared"
  }
}

if {![llength $sessions]} {
  mismatch "no mode and corner to compare"
}
if {$mismatches} {
  puts "VIEWS FAIL: $mismatches [expr {$mismatches == 1 ? "mismatch" : "mismatches"}] (tolerance $tolerance ps)"
  exit 1
}
puts "VIEWS PASS (tolerance $tolerance ps)"
