set build_dir $::env(BUILD_DIR)
source flow/top/corners.tcl
read_db $build_dir/scan.odb
source $platform_dir/setRC.tcl
read_sdc $sdc_func

# CELL CHOICE
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
source flow/padding.tcl

# CLOCK WIRES
# The trunk runs on M6 and M7, so the tree is estimated with M6's resistance rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M6
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# PARTITION INSERTION DELAY
source flow/top/clock_balance.tcl
set partition_insertion [partition_insertion_delay]

# CLOCK TREE
# With a view that counts the tree, the tree builder gives the partition pins a tree of their own and the registers
# another, core_clk_regs, and puts delay buffers at the registers' root for the view's insertion delay. With a view
# that counts an ideal clock, the registers and the partition pins share one balanced tree.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set insertion_args {}
if {$partition_insertion == 0} {
  set insertion_args -no_insertion_delay
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets \
  {*}$insertion_args
global_connect
detailed_placement
write_db $build_dir/cts_tree.odb
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC reads from the built tree.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# LATENCY BALANCE
balance_clock_latency $partition_insertion cts {estimate_parasitics -placement}

# The port budgets follow the mean arrival, which the delay buffers moved.
read_sdc $sdc_func
estimate_parasitics -placement

puts "after the tree, before repair"
foreach {corner side} {slow max fast min} {
  puts [format "slack %s %s: worst %.1f ps, total negative %.1f ps" $corner $side \
    [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}

# TIMING REPAIR
# Setup first at SS, then hold at every corner with a margin for the parasitics of routing.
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
report_cts
source flow/top/stage_report.tcl

write_db $build_dir/cts.odb
