# SLACK BY CORNER
report_corner_slack "stage report"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# CLOCK TREE
# Insertion is the latest arrival of the rising edge over the corners, which is SS's, at each register clock pin of
# the spine and at each partition clock pin. The partitions' registers follow their pins by the view's insertion delay.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach clock {core_clk reg_clk} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
      if {![string match u_partition_* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    report_clock_pins "$clock registers" $pins
    if {$clock == "core_clk"} {
      report_clock_pins "$clock partition pins" [get_pins u_partition_*/core_clk]
    }
  }
  foreach corner {slow typical fast} {
    puts "clock latency at $corner"
    report_clock_latency -clocks {core_clk reg_clk} -scenes $corner
  }
}

source flow/report.tcl
