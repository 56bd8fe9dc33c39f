set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/corners.tcl
read_db $build_dir/global_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_func

# CELL CHOICE
set_dont_use $dont_use_cells
source flow/padding.tcl

# ROUTING LAYERS
# As in global routing: signals on M2 to M7, the clock trunk on M6 and M7.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# DETAILED ROUTE
# The router takes its layers from set_routing_layers above, so M8 and M9 carry only the power grid.
# Iterations after the first few reroute only the areas around the markers left, so a bound of 30 costs little on a
# route that converges and stops one that does not.
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 30 -verbose 1

# The routed database is saved before fill, so that a failure after the router's hour does not lose its work.
write_db $build_dir/route_unfilled.odb

# FILL
# Every empty site takes filler, the padding sites included, so each row is filled end to end. The SLVT cells' rows
# need the SLVT fillers, whose implant matches theirs: without them T6 stopped here (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# REPORT
puts "detailed route violations [route_violations $build_dir/route_drc.rpt]"
source flow/top/stage_report.tcl

write_db $build_dir/route.odb
