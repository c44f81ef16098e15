# Stage margins from the endpoint slacks of each stage: tclsh flow/measure/margins.tcl SLACK_DIR OUTPUT_DIR
if {[llength $argv] != 2} {
  error "usage: margins.tcl SLACK_DIR OUTPUT_DIR"
}
lassign $argv slack_dir output_dir
file mkdir $output_dir
source flow/propus_bme/setup.tcl

# An endpoint that meets its stage margin may fail by at most this much (ps) in routed, extracted
# timing. It can be set from outside, so that the check can be seen to fail.
set routed_limit [expr {[info exists ::env(ROUTED_FAIL_LIMIT)] ? $::env(ROUTED_FAIL_LIMIT) : 20.0}]
set stages {synthesis place cts}

# Ends within this much (ps, a tenth of the core_clk period) of a stage's worst slack are the ones
# that repair brings to the margin, so their drop to routed timing sets the closure margin.
set near_critical 91.0
set routed_stage [expr {[info exists ::env(MEASURE_ROUTED_STAGE)] ? $::env(MEASURE_ROUTED_STAGE) : "route"}]

# Margins the flow works to (ps). Synthesis keeps its margin in its own script, so that one is given from outside.
set flow_margins [dict create place,setup $place_setup_margin cts,setup $cts_setup_margin cts,hold $cts_hold_margin]
if {[info exists ::env(SYNTHESIS_SETUP_MARGIN)] && $::env(SYNTHESIS_SETUP_MARGIN) ne ""} {
  dict set flow_margins synthesis,setup $::env(SYNTHESIS_SETUP_MARGIN)
}

# Slacks by stage and endpoint
set slacks {}
foreach stage [concat $stages [list $routed_stage]] {
  set channel [open $slack_dir/$stage.csv]
  if {[gets $channel] ne "endpoint,setup_ps,hold_ps"} {
    error "$slack_dir/$stage.csv has no header"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    lassign $fields name setup hold
    foreach slack [list $setup $hold] {
      if {[llength $fields] != 3 || ($slack ne "" && ![string is double -strict $slack])} {
        error "$stage.csv: unparsed line: $line"
      }
    }
    dict set slacks $stage $name [list $setup $hold]
  }
  close $channel
  if {![dict size [dict get $slacks $stage]]} {
    error "$slack_dir/$stage.csv has no endpoint"
  }
}
set routed [dict get $slacks $routed_stage]

# Joined table
set channel [open $output_dir/margins.csv w]
set header endpoint
foreach stage [concat $stages [list $routed_stage]] {
  lappend header ${stage}_setup_ps ${stage}_hold_ps
}
puts $channel [join $header ,]
dict for {name pair} $routed {
  set row [list $name]
  foreach stage $stages {
    if {[dict exists $slacks $stage $name]} {
      lappend row {*}[dict get $slacks $stage $name]
    } else {
      lappend row {} {}
    }
  }
  puts $channel [join [concat $row $pair] ,]
}
close $channel

# Smallest margin of each stage: just above the stage slack of every endpoint that fails routed
# timing by more than the limit
proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
set report [open $output_dir/margins.txt w]
puts $report "Stage margins against the extracted timing of $routed_stage.odb"
puts $report "An endpoint that meets its stage margin must not fail by more than $routed_limit ps there."
puts $report "Setup is taken at the worse of SS and FF, and so is hold. Times in ps."
puts $report ""
puts $report [format "%-10s %-5s %7s %7s %7s %8s %8s %8s %8s %8s %8s" stage check joined failing absent \
  needed closure "flow" "drop p50" "drop p99" "drop max"]
set failures {}
foreach stage $stages {
  foreach check {setup hold} index {0 1} {
    set failing {}
    set absent 0
    set drops {}
    set critical_drops {}
    set worst [tcl::mathfunc::min {*}[lmap pair [dict values [dict get $slacks $stage]] {
      expr {[lindex $pair $index] eq "" ? [continue] : [lindex $pair $index]}
    }]]
    dict for {name pair} $routed {
      set final [lindex $pair $index]
      if {$final eq ""} {
        continue
      }
      set early [expr {[dict exists $slacks $stage $name] ? [lindex [dict get $slacks $stage $name] $index] : ""}]
      if {$early eq ""} {
        if {$final < -$routed_limit} {
          incr absent
        }
        continue
      }
      lappend drops [expr {$early - $final}]
      if {$early < $worst + $near_critical} {
        lappend critical_drops [expr {$early - $final}]
      }
      if {$final < -$routed_limit} {
        lappend failing [list $name $early $final]
      }
    }
    if {![llength $drops]} {
      error "no endpoint of $stage is in $routed_stage"
    }
    set needed none
    if {[llength $failing]} {
      set needed [format %.1f [expr {[tcl::mathfunc::max {*}[lmap item $failing {lindex $item 1}]] + 0.1}]]
    }
    set closure none
    if {[llength $critical_drops]} {
      set closure [format %.1f [expr {[tcl::mathfunc::max {*}$critical_drops] - $routed_limit}]]
    }
    set flow [expr {[dict exists $flow_margins $stage,$check] ? [dict get $flow_margins $stage,$check] : "unset"}]
    puts $report [format "%-10s %-5s %7d %7d %7d %8s %8s %8s %8.1f %8.1f %8.1f" $stage $check [llength $drops] \
      [llength $failing] $absent $needed $closure $flow [percentile $drops 0.5] [percentile $drops 0.99] \
      [tcl::mathfunc::max {*}$drops]]

    # The flow's own margin holds if no failing endpoint meets it.
    if {$flow ne "unset"} {
      set missed [lmap item $failing {expr {[lindex $item 1] >= $flow ? $item : [continue]}}]
      if {[llength $missed]} {
        lappend failures [list $stage $check $flow $missed]
      }
    }
  }
}
puts $report ""
puts $report "Needed is the smallest margin that keeps the rule on this run (none: no endpoint fails by more than"
puts $report "$routed_limit ps). Failing counts endpoints over the limit in routed timing, and absent those of them that"
puts $report "the stage does not have. Drop is stage slack less routed slack. Closure is the largest drop of the ends"
puts $report "within $near_critical ps of the stage's worst slack, less $routed_limit ps: the margin that keeps the rule if"
puts $report "those ends close exactly at it. Flow margins that are unset are not checked."
puts $report ""
if {[llength $failures]} {
  foreach failure $failures {
    lassign $failure stage check flow missed
    puts $report [format "FAIL: %d endpoints meet the %s %s margin of %s ps and fail routed timing, the worst:" \
      [llength $missed] $stage $check $flow]
    foreach item [lrange [lsort -real -index 2 $missed] 0 4] {
      puts $report [format "  %-70s %8.1f %8.1f" {*}$item]
    }
  }
} else {
  puts $report "pass: every margin that the flow sets keeps the rule"
}
close $report
if {[llength $failures]} {
  puts stderr "[llength $failures] stage margins do not keep the rule, listed in $output_dir/margins.txt"
  exit 1
}
