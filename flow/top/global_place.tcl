# UNSTITCHED PARTITION CHAINS
# The partitions' scan chains are stitched after their placement, and until then their timing views have no arc to
# scan_out. The block's scan_out ports of the partition chains (0 to 31) are then the only endpoints that may stay
# unconstrained, so check_setup is narrowed to that one allowance before the shared global placement runs.
rename check_setup check_setup_all
proc check_setup {args} {
  global build_dir
  set checks_clean [check_setup_all -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]
  set report_name $build_dir/unconstrained_endpoints.txt
  check_setup_all -verbose -unconstrained_endpoints > $report_name
  set report [open $report_name r]
  set others 0
  while {[gets $report line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line match endpoint]} {
      continue
    }
    if {[regexp {^scan_out\[([0-9]+)\]$} $endpoint match chain] && $chain < 32} {
      continue
    }
    puts "unconstrained endpoint $endpoint"
    incr others
  }
  close $report
  return [expr {$checks_clean && $others == 0}]
}

source flow/global_place.tcl
