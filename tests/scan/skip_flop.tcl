# Copies a netlist with the first flop of one chain taken out of the chain, for the scan
# test's failure case: the second flop's SI is moved onto the chain's scan_in.
# Usage: tclsh skip_flop.tcl NETLIST CHAIN OUTPUT

lassign $argv netlist chain output
set handle [open $netlist]
set text [read $handle]
close $handle

# Scan flops by SI net, with the span of each instance in the text
set pattern {\n +SDFH[A-Za-z0-9_]+ +(\S+) +\(([^;]*)\);}
foreach {whole name pins} [regexp -all -indices -inline $pattern $text] {
  set body [string range $text {*}$pins]
  if {![regexp {\.SI\(([^)]+)\)} $body -> si] || ![regexp {\.QN\(([^)]+)\)} $body -> qn]} {
    continue
  }
  set by_input($si) [list [string range $text {*}$name] $qn $pins]
}

set input "scan_in\[$chain\]"
if {![info exists by_input($input)]} {
  error "no scan flop takes $input"
}
lassign $by_input($input) first first_output
if {![info exists by_input($first_output)]} {
  error "no scan flop follows $first"
}
lassign $by_input($first_output) second second_output span

set body [string range $text {*}$span]
regsub {\.SI\([^)]+\)} $body ".SI($input)" body
set text [string replace $text {*}$span $body]

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "chain $chain: $first taken out, $second now shifts from $input"
