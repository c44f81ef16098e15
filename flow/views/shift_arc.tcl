# Copy of a Liberty file with every table of one pin's arcs of one timing type moved by a number
# of ps. It damages a view on purpose, so that the view check is seen to fail.
# Usage: tclsh flow/views/shift_arc.tcl IN.lib OUT.lib PIN TIMING_TYPE PS

lassign $argv source copy pin timing_type shift
set pin_start [format {^\s*pin\("%s"\)} [string map {[ \\[ ] \\]} $pin]]
set type_line [format {^\s*timing_type\s*:\s*%s\s*;} $timing_type]
set input [open $source]
set output [open $copy w]
set depth 0
set pin_depth -1
set timing_depth -1
set matched 0
set changed 0
while {[gets $input line] >= 0} {
  if {$pin_depth < 0 && [regexp $pin_start $line]} {
    set pin_depth $depth
  } elseif {$pin_depth >= 0 && $timing_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set timing_depth $depth
  } elseif {$timing_depth >= 0 && [regexp $type_line $line]} {
    set matched 1
  } elseif {$matched && [string first \" $line] >= 0} {
    set parts [split $line \"]
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
      set values [lmap value [split [lindex $parts $index] ,] {format %.2f [expr {$value + $shift}]}]
      lset parts $index [join $values ,]
      incr changed [llength $values]
    }
    set line [join $parts \"]
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_depth >= 0 && $depth <= $timing_depth} {
    set timing_depth -1
    set matched 0
  }
  if {$pin_depth >= 0 && $depth <= $pin_depth} {
    set pin_depth -1
  }
  puts $output $line
}
close $input
close $output
if {!$changed} {
  puts stderr "shift_arc: no $timing_type table of pin $pin in $source"
  exit 1
}
puts "shift_arc: moved $changed values of $pin $timing_type by $shift ps"
