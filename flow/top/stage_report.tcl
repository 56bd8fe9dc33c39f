# SLACK BY CORNER
foreach {corner side} {slow max slow min fast min} {
  puts [format "slack %s %s: worst %.1f ps, total negative %.1f ps" $corner $side \
    [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}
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
    set groups [list "$clock registers" $pins]
    if {$clock == "core_clk"} {
      lappend groups "$clock partition pins" [get_pins u_partition_*/core_clk]
    }
    foreach {group group_pins} $groups {
      set arrivals {}
      set worst_slew 0
      foreach pin $group_pins {
        lappend arrivals [get_property $pin arrival_max_rise]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
      }
      set total 0
      foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
      }
      puts [format "clock %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, worst slew %.1f ps" $group \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {$total / [llength $arrivals]}] $worst_slew]
    }
  }
  foreach corner {slow typical fast} {
    puts "clock latency at $corner"
    report_clock_latency -clocks {core_clk reg_clk} -scenes $corner
  }
}

source flow/report.tcl
