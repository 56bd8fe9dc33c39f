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

source flow/pin_tracks.tcl

# ROUTING LAYERS
# The detailed router follows the signal layers, M2 to M6, and reaches the M1 pins by vias; the clock nets keep their guides on M5 and M6.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# DETAILED ROUTE
# Iterations after the first few reroute only the areas around the markers left, so a bound of 30 costs little on a route that converges and stops one that does not.
set_thread_count $::env(THREADS)
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 30 -verbose 1

# REPORT
# Timing waits for the extracted parasitics of the finishing stage. The database is written before fill, which the finishing stage places.
puts "detailed route violations [route_violations $build_dir/route_drc.rpt]"

write_db $build_dir/route.odb
