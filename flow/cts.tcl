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
# The platform estimates clock wires at 51 ohm/um; the trunk runs on M5 and M6, whose M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, balanced apart from the registers. They come off the clock net here and are hung on the register tree after it is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clock_pins $pin
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -balance_levels -repair_clock_nets

# SRAM BRANCHES
# Each SRAM takes its clock from a buffer of its own on the tree net two buffer levels above the registers nearest to it, which is meant to clock it ahead of its flops so that its inputs meet the 50 ps hold with few hold buffers. The extra buffer keeps the trunk net free of sink pins, so it stays on the trunk layers.
set macro_levels 2
set register_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net != "NULL"} {
    dict set register_clocks [$net getId] $net
  }
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Only leaves reached from core_clk through buffers alone qualify, so that no SRAM lands behind a clock gate.
set root_net [[$block findBTerm core_clk] getNet]
set leaf_buffers {}
dict for {id net} $register_clocks {
  set driver [net_driver_inst $net]
  set upstream $driver
  while {$upstream != "NULL" && [string match BUF* [[$upstream getMaster] getName]]} {
    set input_net [[$upstream findITerm A] getNet]
    if {$input_net == $root_net} {
      lappend leaf_buffers $driver
      break
    }
    set upstream [net_driver_inst $input_net]
  }
}

set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach pin $macro_clock_pins {
  lassign [pin_center $pin] pin_x pin_y
  set nearest NULL
  set nearest_distance 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest == "NULL" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set branch [[$nearest findITerm A] getNet]
  for {set level 1} {$level < $macro_levels && $branch != $root_net} {incr level} {
    set branch [[[net_driver_inst $branch] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {$pin_x - [$macro_buffer_master getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "[[$pin getInst] getName] on [$branch getName] through [$buffer getName]"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC reads from the built tree.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
puts "after the tree, before repair"
foreach {corner side} {slow max fast min} {
  puts [format "slack %s %s: worst %.1f ps, total negative %.1f ps" $corner $side \
    [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}

# TIMING REPAIR
# Setup first at SS, then hold at every corner with a margin for the parasitics of routing and for flat timing at the top.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 10 -repair_tns 100

# The platform's bar on fractional drives also bars the HB delay cells, which give a hold fix in one cell where BUFx2 takes three or four. They are free for hold repair only.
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
source flow/stage_report.tcl

write_db $build_dir/cts.odb
