# Placed timing report

set report $::env(PLACED_TIMING_REPORT)
file mkdir [file dirname $report]

# Write the slack summary and the worst setup paths
# Setup is worst at the slow corner, so the summary over both corners is the
# slow corner's.
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
puts "Placed timing: [exec head -2 $report | tail -1], report in $report"
