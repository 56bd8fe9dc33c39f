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

report_corner_slack "after the tree, before repair" {slow max fast min}
