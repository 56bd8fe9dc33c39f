# SLACK BY CORNER
foreach {corner side} {slow max slow min fast min} {
  puts [format "slack %s %s: worst %.1f ps, total negative %.1f ps" $corner $side \
    [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

source flow/report.tcl
