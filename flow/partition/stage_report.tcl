# SLACK BY CORNER
report_corner_slack "stage report"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# CLOCK TREE
# Insertion is the arrival of the rising edge at each register and SRAM clock pin. The spread and slew are the worst over the corners, which is SS; report_clock_latency gives each corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set sinks [get_pins -of_objects [all_registers] -filter "is_clock == 1"]
  set macro_sinks [get_pins -quiet */clk -filter "direction == input"]
  report_clock_pins registers $sinks
  report_clock_pins SRAMs $macro_sinks
  foreach corner {slow typical fast} {
    puts "clock latency at $corner"
    report_clock_latency -clocks core_clk -scenes $corner
  }
}

source flow/report.tcl
