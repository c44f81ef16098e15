# Copies a netlist with outputs of its top turned into inner wires:
# tclsh drop_outputs.tcl NETLIST TOP COPY PORT..

lassign $argv netlist top copy
set ports [lrange $argv 3 end]

set channel [open $netlist r]
set text [read $channel]
close $channel

# Port list of the top module
if {![regexp -indices [string cat {(?:^|\n)\s*module\s+} $top {\s*\([^;]*\)\s*;}] $text header]} {
    error "$netlist has no module $top"
}
lassign $header first last
set head [string range $text $first $last]
regexp {^(.*?\()(.*)(\)\s*;)$} $head -> opening list closing
set kept {}
set dropped {}
foreach port [split $list ,] {
    if {[string trim $port] in $ports} {
        lappend dropped [string trim $port]
    } else {
        lappend kept [string trim $port]
    }
}
if {[llength $dropped] != [llength $ports]} {
    error "$netlist: module $top lacks some of $ports"
}
set head "$opening[join $kept {, }]$closing"

# Declarations of the dropped ports, further down in the same module
set body [string range $text [expr {$last + 1}] end]
set end [string first "\nendmodule" $body]
set module [string range $body 0 $end]
foreach port $ports {
    set pattern [string cat {(\n\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?} $port {(\s*;)}]
    if {[regsub $pattern $module {\1wire \2PLACEHOLDER\3} module] != 1} {
        error "$netlist: no output declaration of $port in $top"
    }
    set module [string map [list PLACEHOLDER $port] $module]
}

set channel [open $copy w]
puts -nonewline $channel "[string range $text 0 [expr {$first - 1}]]$head$module[string range $body [expr {$end + 1}] end]"
close $channel
