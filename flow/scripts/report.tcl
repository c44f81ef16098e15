# Timing of the placed design at one corner, and a routing probe at the slow one
source flow/lib/layout.tcl
source flow/propus_bme/setup.tcl
set_thread_count $thread_count
set corner $::env(LAYOUT_CORNER)
load_stage place [list $corner]
estimate_parasitics -placement

# Worst ends, then the worst paths in full
set report $layout_dir/reports/place.$corner.timing.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack >> $report
report_wns >> $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
puts [format "place %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

if {$corner eq "ss"} {
  source flow/scripts/congestion.tcl
}
