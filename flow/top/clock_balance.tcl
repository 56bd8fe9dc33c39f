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

proc partition_insertion_delay {} {
  global abstract_dir partition_master
  lassign [view_clock $abstract_dir/${partition_master}_SS.lib] early_insertion late_insertion fastest_output partition_insertion
  puts [format "partition view at SS: insertion %.1f to %.1f ps, mean at registers %.1f ps, fastest clock-to-output %.1f ps" \
    $early_insertion $late_insertion $partition_insertion $fastest_output]
  if {$fastest_output < $early_insertion} {
    puts "the view counts an ideal clock, so the target insertion is zero"
    return 0
  }
  puts [format "partition insertion delay at SS %.1f ps" $partition_insertion]
  return $partition_insertion
}

# LATENCY BALANCE
# Arrivals are midway between early and late at SS, as the port budgets take them. Balancing the registers' late
# arrival against the pins' late arrival and a midway partition latency left T12's spine registers 29 ps before the
# partitions' registers at SS, and the top, which counts its budgets from the spine registers alone, then read port
# paths into the partitions 28 ps better than flat timing did.
# The arrivals are read from the timer's paths, so timing is brought up to date first: in the clock tree stage,
# right after the parasitics are estimated, the paths are not yet there.
proc midway_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals core_clk slow]]
}

proc spine_register_arrival {} {
  return [mean_clock_arrival core_clk slow]
}

# Every partition pin must see the same arrival, and the spine's registers that arrival plus the partition's mean
# register latency, from which the partition's port budgets count. Delay buffers go on the earlier side: ahead
# of each early partition pin, or at the root of the registers' tree. The pins' own symmetric tree brings them within
# a few ps of each other, so the registers' root takes nearly all of it. A BUFx4 adds about 31 ps; the first one
# ahead of a pin also takes the pin's load off its net, which speeds up that net's other pin, so each round measures
# again rather than learning the step.
set delay_master BUFx4_ASAP7_75t_L
set delay_step 31.0

# With pins 0 only the registers' root takes delay, toward the pins' mean arrival: a routed top's ECO moves the spine
# registers to the partitions' registers and leaves the partition pins' skew as the tree stage left it.
proc insert_clock_delays {partition_insertion stage first_index {insert 1} {pins 1}} {
  global delay_master delay_step
  set block [ord::get_db_block]
  set partition_pins [get_pins u_partition_*/core_clk]
  set arrivals {}
  foreach pin $partition_pins {
    lappend arrivals [midway_arrival $pin]
  }
  set latest_pin [tcl::mathfunc::max {*}$arrivals]
  set register_target [expr {[spine_register_arrival] - $partition_insertion}]
  set target [expr {max($latest_pin, $register_target)}]
  puts [format "clock balance at SS, midway: partition pins %.1f to %.1f ps, spine registers less the partition's mean latency %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] $latest_pin $register_target]
  if {!$pins} {
    set target [expr {max([tcl::mathop::+ {*}$arrivals] / [llength $arrivals], $register_target)}]
    set arrivals [lrepeat [llength $arrivals] $target]
  }

  set added $first_index
  set register_count [expr {int(round(($target - $register_target) / $delay_step))}]
  if {$register_count > 0 && [$block findNet core_clk_regs] == "NULL"} {
    puts "the registers share the partitions' tree, so they stay early"
    set register_count 0
  }
  if {!$insert} {
    set count $register_count
    foreach arrival $arrivals {
      incr count [expr {int(round(($target - $arrival) / $delay_step))}]
    }
    return $count
  }
  for {set index 0} {$index < $register_count} {incr index} {
    insert_buffer -buffer_cell $delay_master -net core_clk_regs -buffer_name ${stage}_register_clock_delay_$added \
      -net_name ${stage}_register_clock_delay
    incr added
  }
  foreach pin $partition_pins arrival $arrivals {
    set partition_name [lindex [split [get_full_name $pin] /] 0]
    set count [expr {int(round(($target - $arrival) / $delay_step))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_master -load_pins $pin -buffer_name ${stage}_${partition_name}_clock_delay_$added \
        -net_name ${stage}_${partition_name}_clock_delay
      incr added
    }
  }
  return [expr {$added - $first_index}]
}

proc balance_clock_latency {partition_insertion stage estimate} {
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set inserted [insert_clock_delays $partition_insertion $stage $added]
    if {$inserted == 0} {
      break
    }
    incr added $inserted
    puts "balance round $round: $inserted delay buffers"
    global_connect
    detailed_placement
    eval $estimate
  }
  puts "delay buffers added by the balance: $added"
}
