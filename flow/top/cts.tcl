# PARTITION INSERTION DELAY
source flow/top/clock_balance.tcl
set partition_insertion [partition_insertion_delay]

# CLOCK TREE
# The tree builder clocks the spine's registers only. The partition pins get a symmetric tree of their own
# (flow/top/partition_clock_tree.tcl), and the registers' tree hangs on core_clk_regs, where the latency balance
# puts the partition's insertion delay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
source flow/top/partition_clock_tree.tcl
set partition_tree_buffer BUFx12f_ASAP7_75t_L
set partition_feed_step 80.0
set partition_clock_pins [detach_partition_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
build_partition_clock_tree $partition_clock_pins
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

report_corner_slack "after the tree, before repair" {slow max fast min}
