set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/corners.tcl
read_db $build_dir/scan.odb
source $platform_dir/setRC.tcl
read_sdc $sdc_func

# CELL CHOICE
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
source flow/padding.tcl

# CLOCK WIRES
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# CLOCK TREE
# The level builds its tree in flow/$level/cts.tcl and leaves it with the constraints read from the built tree.
source flow/$level/cts.tcl

# TIMING REPAIR
# Setup first at SS, then hold at every corner with a margin for the parasitics of routing and, in the partition,
# for flat timing at the top.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 10 -repair_tns 100

# The platform's bar on fractional drives also bars the HB delay cells, which give a hold fix in one cell where BUFx2
# takes three or four. They are free for hold repair only.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8 -setup_margin 0
set_dont_use $hold_cells
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORT
set block [ord::get_db_block]
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "hold buffers $hold_buffers"
report_cts
source flow/$level/stage_report.tcl

write_db $build_dir/cts.odb

# The partition's scan shift simulation reads this stage's netlist, since the stage stitches the chains again.
if {$level == "partition"} {
  write_verilog -remove_cells [physical_only_masters] $build_dir/cts.v
}
