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

# Margins the flow works to (ps). Synthesis keeps its setup margin in its own script, so make passes
# it in. Synthesis and placement repair no hold, so there an endpoint meets the margin when it meets
# the check itself.
if {![info exists ::env(SYNTHESIS_SETUP_MARGIN)] || ![string is double -strict $::env(SYNTHESIS_SETUP_MARGIN)]} {
  error "no synthesis setup margin: SYNTHESIS_SETUP_MARGIN must give it in ps"
}
set margins [dict create \
  synthesis,setup $::env(SYNTHESIS_SETUP_MARGIN) synthesis,hold 0 \
  place,setup $place_setup_margin place,hold 0 \
  cts,setup $cts_setup_margin cts,hold $cts_hold_margin]

# Endpoints listed for each stage and check: those that met the margin and end below this routed
# slack (ps), and never fewer than the lowest few of them
set listed_below 0.0
set listed_least 25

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

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# Each stage and check against the routed slack of the same endpoints
set rows {}
set listed {}
set failures {}
foreach stage $stages {
  foreach check {setup hold} index {0 1} {
    set margin [dict get $margins $stage,$check]
    set met {}
    set caught 0
    set absent 0
    set drops {}
    set critical_drops {}
    set failing_stage_slacks {}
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
        lappend failing_stage_slacks $early
      }
      if {$early >= $margin} {
        lappend met [list $name $early $final]
      } elseif {$final < -$routed_limit} {
        incr caught
      }
    }
    if {![llength $drops]} {
      error "no endpoint of $stage is in $routed_stage"
    }

    # Needed is the smallest margin that keeps the rule on this run, and closure the margin that
    # keeps it if the near-critical ends close exactly at it.
    set needed none
    if {[llength $failing_stage_slacks]} {
      set needed [format %.1f [expr {[tcl::mathfunc::max {*}$failing_stage_slacks] + 0.1}]]
    }
    set closure none
    if {[llength $critical_drops]} {
      set closure [format %.1f [expr {[tcl::mathfunc::max {*}$critical_drops] - $routed_limit}]]
    }

    # Endpoints that meet the margin, lowest routed slack first
    set met [lsort -real -index 2 $met]
    set missed [lmap item $met {expr {[lindex $item 2] < -$routed_limit ? $item : [continue]}}]
    set worst_met [expr {[llength $met] ? [lindex $met 0] : {{} {} {}}}]
    set listed_count 0
    foreach item $met {
      if {$listed_count >= $listed_least && [lindex $item 2] >= $listed_below} {
        break
      }
      lappend listed [list $stage $check $margin {*}$item]
      incr listed_count
    }
    set verdict [expr {[llength $missed] ? "FAIL" : "pass"}]
    if {[llength $missed]} {
      lappend failures [list $stage $check $margin $missed]
    }
    lappend rows [list $stage $check $margin [llength $drops] [llength $met] [llength $missed] $caught $absent \
      [lindex $worst_met 2] [lindex $worst_met 0] [percentile $drops 0.5] [percentile $drops 0.99] \
      [tcl::mathfunc::max {*}$drops] $closure $needed $verdict]
  }
}

# Text report
set report [open $output_dir/margins.txt w]
puts $report "Stage margins against the extracted timing of $routed_stage.odb"
puts $report "An endpoint that meets its stage margin must not fail by more than $routed_limit ps there."
puts $report "Setup is taken at the worse of SS and FF, and so is hold. Times in ps."
puts $report ""
puts $report [format "%-10s %-5s %7s %7s %7s %7s %7s %8s %8s %8s %8s %8s %8s" stage check margin joined met \
  failing caught "worst" needed closure "drop p50" "drop p99" "drop max"]
foreach row $rows {
  lassign $row stage check margin joined met failing caught absent worst_met - p50 p99 maximum closure needed
  puts $report [format "%-10s %-5s %7s %7d %7d %7d %7d %8s %8s %8s %8.1f %8.1f %8.1f" $stage $check $margin \
    $joined $met $failing $caught [expr {$worst_met eq "" ? "-" : [format %.1f $worst_met]}] $needed $closure \
    $p50 $p99 $maximum]
}
puts $report ""
puts $report "Met counts the endpoints at or above the margin, failing those of them more than $routed_limit ps short"
puts $report "in routed timing, and caught the endpoints that fail routed timing by more than that and are below the"
puts $report "margin. Worst is the lowest routed slack of an endpoint that met the margin. Needed is the smallest"
puts $report "margin that keeps the rule on this run (none: no endpoint fails by more than $routed_limit ps). Drop is"
puts $report "stage slack less routed slack. Closure is the largest drop of the ends within $near_critical ps of the"
puts $report "stage's worst slack, less $routed_limit ps: the margin that keeps the rule if those ends close exactly at it."
puts $report ""
if {[llength $failures]} {
  foreach failure $failures {
    lassign $failure stage check margin missed
    puts $report [format "FAIL: %d endpoints meet the %s %s margin of %s ps and fail routed timing, the worst:" \
      [llength $missed] $stage $check $margin]
    foreach item [lrange $missed 0 4] {
      puts $report [format "  %-70s %8.1f %8.1f" {*}$item]
    }
  }
} else {
  puts $report "pass: every stage margin keeps the rule"
}
close $report

# Tables for the correlation data
set channel [open $output_dir/margins.stages.csv w]
puts $channel "stage,check,margin_ps,joined,met,met_failing,caught,absent_failing,worst_met_routed_ps,worst_met_endpoint,drop_p50_ps,drop_p99_ps,drop_max_ps,closure_ps,needed_ps,verdict"
foreach row $rows {
  lassign $row stage check margin joined met failing caught absent worst_met worst_name p50 p99 maximum closure needed verdict
  puts $channel [join [list $stage $check $margin $joined $met $failing $caught $absent \
    [expr {$worst_met eq "" ? "" : [format %.1f $worst_met]}] $worst_name \
    [format %.1f $p50] [format %.1f $p99] [format %.1f $maximum] $closure $needed $verdict] ,]
}
close $channel
set channel [open $output_dir/margins.endpoints.csv w]
puts $channel "stage,check,margin_ps,endpoint,stage_slack_ps,routed_slack_ps,drop_ps,fails_rule"
foreach item $listed {
  lassign $item stage check margin name early final
  puts $channel [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,%s" $stage $check $margin $name $early $final \
    [expr {$early - $final}] [expr {$final < -$routed_limit ? "yes" : "no"}]]
}
close $channel

if {[llength $failures]} {
  puts stderr "[llength $failures] stage margins do not keep the rule, listed in $output_dir/margins.txt"
  exit 1
}
