# PARTITION CLOCK PINS
# The tree builder reached the eight partition pins 155 ps apart (237.0 to 392.7 ps at SS in the clock tree stage of
# the release run of 228e6d4), and the balance then delayed every pin to the latest and the spine registers to
# that plus the partition's latency, about 645 ps in all. Flat timing pays the 5% derate on both sides of that
# latency at every port into a partition. The pins face each other across the spine channel, at one x in each
# column, so a symmetric tree of buffers reaches them over equal wires. They leave core_clk while the tree builder
# runs and join this tree after it.
proc detach_partition_clock_pins {} {
  set clock_net [[ord::get_db_block] findNet core_clk]
  set pins {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 8} {
    error "core_clk reaches [llength $pins] partition clock pins, not 8"
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  return $pins
}

proc clock_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/core_clk has no pin shape"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# One clock buffer placed at (x, y) um, fed by input_net, driving a new clock net of the given name.
proc add_clock_buffer {name input_net x y} {
  global partition_tree_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $partition_tree_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc build_partition_clock_tree {pins} {
  global partition_feed_step
  set block [ord::get_db_block]
  set clock_net [$block findNet core_clk]
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

  # REGISTER TREE ROOT
  # The latency balance puts its delay on core_clk_regs, ahead of the register tree only.
  set register_roots [$clock_net getITerms]
  set register_net [add_clock_buffer clkbuf_regs_root $clock_net [expr {$port_x + 2.0}] $port_y]
  move_loads $register_roots $register_net
  $register_net rename core_clk_regs

  # COLUMNS
  # One buffer midway between each column's two pins, one per half midway between its two columns, and the root
  # midway between the halves with one repeater on each side at equal distances.
  set columns [dict create]
  foreach iterm $pins {
    lassign [clock_pin_location $iterm] x y
    dict lappend columns [format %.3f $x] $iterm $y
  }
  if {[dict size $columns] != 4 || [lsort -unique [lmap {x pins} $columns {llength $pins}]] != 4} {
    error "the partition clock pins do not lie in 4 columns of 2"
  }
  set column_x [lsort -real [dict keys $columns]]
  lassign [dict get $columns [lindex $column_x 0]] top_pin top_y bottom_pin bottom_y
  set channel_y [expr {($top_y + $bottom_y) / 2}]
  set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
    [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
  set center_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

  # FEED FROM THE PORT
  # Repeaters at most partition_feed_step apart carry the port's clock along the channel to the root.
  set distance [expr {abs($center_x - $port_x) + abs($channel_y - $port_y)}]
  set repeaters [expr {int(ceil($distance / $partition_feed_step)) - 1}]
  set net $clock_net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set net [add_clock_buffer clkbuf_partition_feed_$index $net \
      [expr {$port_x + ($center_x - $port_x) * $fraction}] [expr {$port_y + ($channel_y - $port_y) * $fraction}]]
  }
  set root_net [add_clock_buffer clkbuf_partition_root $net $center_x $channel_y]

  foreach half {0 1} {
    set branch_x [expr {([lindex $half_x $half] + $center_x) / 2}]
    set branch_net [add_clock_buffer clkbuf_partition_branch_$half $root_net $branch_x $channel_y]
    set half_net [add_clock_buffer clkbuf_partition_half_$half $branch_net [lindex $half_x $half] $channel_y]
    foreach column {0 1} {
      set x [lindex $column_x [expr {2 * $half + $column}]]
      set column_net [add_clock_buffer clkbuf_partition_column_[expr {2 * $half + $column}] $half_net $x $channel_y]
      set column_pins {}
      foreach {iterm y} [dict get $columns $x] {
        lappend column_pins $iterm
      }
      move_loads $column_pins $column_net
    }
  }
  puts [format "partition clock tree: 4 columns, 2 halves, root at (%.1f, %.1f) um, %d repeaters from the port" \
    $center_x $channel_y $repeaters]
}
