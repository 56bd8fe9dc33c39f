set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/corners.tcl
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_func

# CELL CHOICE
set_dont_use $dont_use_cells
source flow/padding.tcl

# ROUTING LAYERS
# Signals route on M2 to M6 and the clock trunk on M5 and M6. The reserved M6 tracks are obstructions in the database since the power grid stage.
# The kit's layer adjustment of 0.25 left global routing in overflow after 50 iterations at 64% utilization, so the router keeps 0.15.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.15

# The tree builder gives its root nets double spacing, which M5 and M6, thinned by straps and the reserved tracks, cannot spare. The global router dropped the rule on congested trunk nets anyway, so every trunk net routes at the default rule.
set block [ord::get_db_block]
set ruled_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled_nets
  }
}
puts "nets taken off their non-default rule: $ruled_nets"

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow, so the stage stops on any.
global_route -congestion_iterations 30 -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route"
foreach {corner side} {slow max fast min} {
  puts [format "slack %s %s: worst %.1f ps, total negative %.1f ps" $corner $side \
    [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}

# REPAIR AT GLOBAL ROUTE
# Only nets that repair or legalization touched are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
puts "after repair at global route"
foreach {corner side} {slow max fast min} {
  puts [format "slack %s %s: worst %.1f ps, total negative %.1f ps" $corner $side \
    [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing by construction.
check_antennas -report_file $build_dir/route_antennas.rpt

# DETAILED ROUTE
# Ten iterations bound the run; a route that has not converged by then needs a change of placement, not more iterations.
set_thread_count $::env(THREADS)
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 -output_drc $build_dir/route_drc.rpt -droute_end_iter 10 -verbose 1

# FILL
# Every empty site takes filler, the padding sites included, so each row is filled end to end.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# REPORT
set route_violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set drc_file [open $build_dir/route_drc.rpt]
  while {[gets $drc_file line] >= 0} {
    if {[string match violation* $line]} {
      incr route_violations
    }
  }
  close $drc_file
}
puts "detailed route violations $route_violations"
source flow/stage_report.tcl

write_db $build_dir/route.odb
