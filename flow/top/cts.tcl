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
# The spine's core_clk registers are clocked with the partitions' registers, so the block has one target latency.
# The partition's slow timing view gives the latency from its clock pin to its registers as its clock tree path, the
# mean of those latencies, from which its port budgets count, in a comment, and a view written with the propagated
# clock counts its arcs from there. A view written with an ideal clock, as from a
# partition that is not routed, counts its registers as clocked at the pin: its fastest clock-to-output arc is then
# shorter than its earliest insertion delay, and the target is zero.
proc view_clock {liberty_name} {
  set liberty_file [open $liberty_name r]
  set text [read $liberty_file]
  close $liberty_file
  set insertion {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text match value]} {
      error "$liberty_name gives no $side insertion delay for its clock pin"
    }
    lappend insertion $value
  }
  set clock_to_output {}
  foreach {match value} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} $text] {
    lappend clock_to_output $value
  }
  if {[llength $clock_to_output] == 0} {
    error "$liberty_name has no clock-to-output arc"
  }
  if {![regexp {/\* mean register clock latency core_clk: ([0-9.]+) ps \*/} $text match mean_latency]} {
    error "$liberty_name gives no mean register clock latency"
  }
  return [concat $insertion [tcl::mathfunc::min {*}$clock_to_output] $mean_latency]
}
lassign [view_clock $abstract_dir/${partition_master}_SS.lib] early_insertion late_insertion fastest_output partition_insertion
puts [format "partition view at SS: insertion %.1f to %.1f ps, mean at registers %.1f ps, fastest clock-to-output %.1f ps" \
  $early_insertion $late_insertion $partition_insertion $fastest_output]
if {$fastest_output < $early_insertion} {
  puts "the view counts an ideal clock, so the target insertion is zero"
  set partition_insertion 0
}
puts [format "partition insertion delay at SS %.1f ps" $partition_insertion]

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
# The spine's registers must see the partition pins' arrival plus the partition's mean register latency, at SS, from
# which the partition's port budgets count. Delay buffers go on the earlier side: ahead of every partition pin, or at the root of
# the registers' tree. A BUFx4 ahead of a partition pin added 31 to 35 ps at SS in the first runs, and each later
# round takes the step that the buffers of the round before gave. Each round adds the buffers that the remaining
# offset asks for, and within half a step the balance stands.
set block [ord::get_db_block]
proc mean_arrival {pins} {
  set total 0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set partition_pins [get_pins u_partition_*/core_clk]
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock == 1"] {
  if {![string match u_partition_* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set delay_master BUFx4_ASAP7_75t_L
set delay_step 32.0
set partition_delays 0
set register_delays 0
set previous_offset ""
for {set round 0} {$round < 4} {incr round} {
  set offset [expr {[mean_arrival $register_pins] - [mean_arrival $partition_pins] - $partition_insertion}]
  puts [format "round %d: spine registers against the partitions' registers at SS %+.1f ps" $round $offset]
  if {$previous_offset != "" && $count > 0 && abs($previous_offset - $offset) > 1} {
    set delay_step [expr {abs($previous_offset - $offset) / $count}]
  }
  set previous_offset $offset
  set count [expr {int(round(abs($offset) / $delay_step))}]
  if {$count == 0} {
    break
  }
  if {$offset < 0 && [$block findNet core_clk_regs] == "NULL"} {
    puts "the registers share the partitions' tree, so they stay early"
    break
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$offset > 0} {
      foreach pin $partition_pins {
        set partition_name [lindex [split [get_full_name $pin] /] 0]
        insert_buffer -buffer_cell $delay_master -load_pins $pin -buffer_name ${partition_name}_clock_delay_$partition_delays \
          -net_name ${partition_name}_clock_delay
      }
      incr partition_delays
    } else {
      insert_buffer -buffer_cell $delay_master -net core_clk_regs -buffer_name register_clock_delay_$register_delays \
        -net_name register_clock_delay
      incr register_delays
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "delay buffers: $partition_delays ahead of each partition pin, $register_delays at the registers' root"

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
