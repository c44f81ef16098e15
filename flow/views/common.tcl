# Procedures shared by the two sessions of the view check

# Copy of a written SDC with continued lines joined and the lines that match exclude left out
proc copy_constraints {source copy exclude} {
  set input [open $source]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  set output [open $copy w]
  foreach line [split $text \n] {
    if {![regexp $exclude $line]} {
      puts $output $line
    }
  }
  close $output
}

# Worst setup and hold slack through each port. Every port gets a delay of 0 against one clock
# at a time, and a path counts only where that clock launches it and captures it, so paths
# between the two clocks stay out.
proc write_port_timing {file} {
  set output [open $file w]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port [concat $inputs $outputs] {
      if {[get_property $port direction] eq "input"} {
        set ends [list -from $port -to $clock]
      } else {
        set ends [list -from $clock -to $port]
      }
      foreach {check delay} {setup max hold min} {
        set slacks [lmap path [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          get_property $path slack
        }]
        if {[llength $slacks]} {
          puts $output [format "%s %s %s %.2f" [get_full_name $port] [get_full_name $clock] $check \
            [tcl::mathfunc::min {*}$slacks]]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  close $output
}

# Outline, obstructions and pins. A pin is given as {name direction use boxes}, each box as
# {layer x0 y0 x1 y1} in database units from the lower left corner of the outline.
proc write_pin_table {file width height obstructions pins} {
  set output [open $file w]
  puts $output "outline $width $height"
  foreach box $obstructions {
    puts $output "obstruction $box"
  }
  foreach pin $pins {
    lassign $pin name direction use boxes
    set sides {}
    set layers {}
    set bounds {}
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      lappend layers $layer
      if {$x0 == 0} {
        lappend sides west
      }
      if {$x1 == $width} {
        lappend sides east
      }
      if {$y0 == 0} {
        lappend sides south
      }
      if {$y1 == $height} {
        lappend sides north
      }
      if {$bounds eq ""} {
        set bounds [list $x0 $y0 $x1 $y1]
      } else {
        lassign $bounds left bottom right top
        set bounds [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] \
          [expr {max($right, $x1)}] [expr {max($top, $y1)}]]
      }
    }
    set sides [expr {[llength $sides] ? [join [lsort -unique $sides] ,] : "inside"}]
    puts $output [list pin $name [string tolower $direction] [string tolower $use] $sides \
      [join [lsort -unique $layers] ,] {*}$bounds]
  }
  close $output
}
