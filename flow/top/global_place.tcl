# PLACEMENT
# The spine's cells fill about 14% of the free rows. Routability-driven placement ran 2,478 of its 2,586 iterations
# at the top without reaching its target and left congestion at 1.04, so the top places timing-driven only. At 0.40
# in place of 0.70, global placement took 215 s in place of 394 s and the clock tree's worst slew fell from 135 to
# 56 ps.
set place_density 0.40
set_routing_layers -signal $signal_layers
global_placement -skip_io -density $place_density
source flow/top/pins.tcl
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# SCAN NETS
# The functional SDC holds scan_en and the scan inputs low, and repair leaves a constant net alone: in sign-off run
# S3 the scan enable's 5,437 flops hung on one port buffer, at 446 ns of slew at SS. Repair sizes these nets with
# the case analysis lifted.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports
repair_design
set_case_analysis 0 $scan_ports

# TIMING SETUP
# The partitions' scan chains are stitched after their placement, and until then their timing views have no arc to
# scan_out. The block's scan_out ports of the partition chains (0 to 31) are then the only endpoints that may stay
# unconstrained.
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
  error "timing setup check failed"
}
set report_name $build_dir/unconstrained_endpoints.txt
check_setup -verbose -unconstrained_endpoints > $report_name
set report [open $report_name r]
set unconstrained 0
while {[gets $report line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line match endpoint]} {
    continue
  }
  if {[regexp {^scan_out\[([0-9]+)\]$} $endpoint match chain] && $chain < 32} {
    continue
  }
  puts "unconstrained endpoint $endpoint"
  incr unconstrained
}
close $report
if {$unconstrained > 0} {
  error "$unconstrained unconstrained endpoints"
}
