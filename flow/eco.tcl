set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/corners.tcl
# ROUNDS
# The first round reads the routed database and the second the first round's, as the make rules name them.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $build_dir/$eco_input.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.15

# EXTRACTED PARASITICS
# Extraction rewrites the routed wires it reads, and a detailed route in the same session then broke (runs E1 and
# E2 here, and a trial at the top). The make rule therefore extracts the routed database in a session of its own
# with ECO_STEP=extract, and this session reads its SPEF at each corner, before and after the SDC, as sign-off does.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) == "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${eco_output}_input.spef
  exit
}
proc read_parasitics {file} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $file
  }
}
read_parasitics $build_dir/${eco_output}_input.spef
set ::clock_tree_built 1
read_sdc $sdc_func
read_parasitics $build_dir/${eco_output}_input.spef

report_corner_slack "routed, extracted"
report_check_types -max_slew -max_capacitance -violators

# CELL CHOICE
set_dont_use $dont_use_cells
source flow/padding.tcl
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# THRESHOLD VOLTAGE SWAPS IN PLACE
# An LVT cell swapped for its SLVT twin keeps its size, pins and metal, so the routed wires and their extraction
# stand and nothing is routed again. A repair move under the router's incremental mode, below, drops the wires of
# every net it touches (S14: three open nets at one swapped NAND2 of P16), and those must then be routed among the
# kept wires, where the router can stop on pins it cannot reach (DRT-1231 at high_mark[135]_reg/D in E4 and P17's
# first attempt). So the cells of the worst setup path at SS are swapped here first, one at a time, the swap that
# gains most at that endpoint first, until setup keeps the margin or no swap gains; a swap is kept only if hold at
# SS and FF stays at zero or above (or no worse than it was). The repair below runs only for what is left.
set swap_margin_ps 3.0
set swap_limit 40
proc worst_hold_slack {} {
  return [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
}
proc slvt_twin {lib_cell_name} {
  if {![regsub {_ASAP7_75t_L$} $lib_cell_name {_ASAP7_75t_SL} twin]} {
    return {}
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $twin]} {
      return {}
    }
  }
  if {[get_lib_cells -quiet */$twin] == {}} {
    return {}
  }
  return $twin
}
set register_names [dict create]
foreach register [all_registers -edge_triggered] {
  dict set register_names [get_full_name $register] 1
}
set vt_swaps {}
while {[sta::worst_slack -corner slow -max] < $swap_margin_ps && [llength $vt_swaps] < $swap_limit} {
  # The path's pins are read before any other query of the timer, which may free the path. They run from its
  # endpoint back through the launching register into the clock tree, which is not swapped.
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set endpoint [$path_end pin]
  set path_pins [[$path_end path] pins]
  set endpoint_slack [get_property $endpoint slack_max]
  set hold_floor [expr {min(0.0, [worst_hold_slack])}]
  set candidates {}
  foreach pin $path_pins {
    if {[get_property $pin direction] != "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[dict exists $register_names [get_full_name $cell]]} {
      break
    }
    set lib_cell [get_name [get_lib_cells -of_objects $cell]]
    set twin [slvt_twin $lib_cell]
    if {$twin != {}} {
      lappend candidates [list $cell $lib_cell $twin]
    }
  }
  set best {}
  set best_slack $endpoint_slack
  foreach candidate $candidates {
    lassign $candidate cell lib_cell twin
    replace_cell $cell $twin
    set slack [get_property $endpoint slack_max]
    if {$slack > $best_slack && [worst_hold_slack] >= $hold_floor} {
      set best $candidate
      set best_slack $slack
    }
    replace_cell $cell $lib_cell
  }
  if {$best == {}} {
    puts "threshold voltage swaps: none gains at [get_full_name $endpoint] ([format %.1f $endpoint_slack] ps)"
    break
  }
  lassign $best cell lib_cell twin
  replace_cell $cell $twin
  lappend vt_swaps [get_full_name $cell]
  puts [format "threshold voltage swap %s %s -> %s: %s %.1f -> %.1f ps" [get_full_name $cell] $lib_cell $twin \
    [get_full_name $endpoint] $endpoint_slack $best_slack]
}
puts "threshold voltage swaps: [llength $vt_swaps]"
report_corner_slack "after threshold voltage swaps, extracted parasitics"

# CELLS AND NETS BEFORE REPAIR
source flow/eco_route.tcl
set places_before [cell_places $block]
set pins_before [net_pins $block]

# The repair estimates only the nets it changes, from their Steiner trees; the other nets keep the extracted
# parasitics.
global_route -start_incremental
est::set_parasitics_src placement

# CLOCK LEAF SLEW
# The specification allows 60 ps of clock slew at registers at TT. A register clock pin over 62 ps at the slowest of
# the three corners loaded here (at least the TT slew) marks a leaf net whose registers lie far from its buffer:
# those more than 10 um from the buffer get a buffer of their own at their centre. The SRAMs' clock pins keep their
# own nets and their 50 ps lead, and are left out.
set clock_slew_limit_ps 62.0
set clock_leaf_reach_um 10.0
set clock_leaf_buffer BUFx6f_ASAP7_75t_L
set slow_leaf_nets [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $clock_slew_limit_ps} {
    dict lappend slow_leaf_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set leaf_index 0
dict for {net_name pins} $slow_leaf_nets {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "clock leaf net $net_name has [llength $driver] drivers"
  }
  set driver_box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $clock_leaf_reach_um} {
      lappend far_pins $load
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$far_pins == {}} {
    error "clock leaf net $net_name is over the slew limit with every load within $clock_leaf_reach_um um"
  }
  set count [llength $far_pins]
  set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $far_pins -location $location \
    -buffer_name eco_clock_leaf_$leaf_index -net_name eco_clock_leaf_net_$leaf_index
  puts "clock leaf $net_name: $count registers moved behind eco_clock_leaf_$leaf_index at $location"
  incr leaf_index
}
puts "clock leaf buffers added: $leaf_index"

# PORT REGISTER CLOCK ARRIVAL
# The specification holds registers on port paths within 5% of the period (45.45 ps) of the mean clock arrival at
# every corner, since the port budgets count from that mean. The tree builder balances each gated branch only
# coarsely, and on P19 the registers behind three register rows' region gates and client 23's receive-queue fill
# gate arrived 43 to 49 ps before the mean at SS (S23: 48.7 ps), with no register later than 23.4 ps after it. Nearly
# every register here is on a port path (S23 counts 8,770 port registers and clock gates against 8,426 register
# clock pins), so every register more than 30 ps before the mean at SS is taken: on each leaf net, those registers
# get a buffer of their own at their centre, whose cell is chosen from the candidates below as the one that brings
# the group's farthest register nearest the mean. A register that an earlier round put behind such a buffer keeps
# it and gets no second one. The arrivals are the sign-off helper's register latencies (midway between early and
# late) on the extracted parasitics, with the new nets estimated.
set early_limit_ps 30.0
set skew_candidates {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set skew_slew_limit_ps 45.0
proc clock_deviations {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $means]} {
    error "core_clk has no propagated register latency"
  }
  set deviations [dict create]
  dict for {pin corners} $pins {
    set values {}
    foreach corner {slow typical fast} {
      lappend values [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
    }
    dict set deviations [get_full_name $pin] $values
  }
  return $deviations
}
proc report_clock_deviations {label deviations} {
  set corner_index 0
  foreach corner {slow typical fast} {
    set values [lmap {pin values} $deviations {lindex $values $corner_index}]
    puts [format "register clock arrival against the mean, %s, %s: %.1f to %.1f ps" $label $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    incr corner_index
  }
}
set deviations [clock_deviations]
report_clock_deviations "before" $deviations
set early_groups [dict create]
dict for {pin values} $deviations {
  if {[lindex $values 0] >= -$early_limit_ps} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
  if {[string match eco_clock_skew_* $driver]} {
    puts [format "early register %s stays behind %s (%.1f ps at SS)" $pin $driver [lindex $values 0]]
    continue
  }
  dict lappend early_groups [get_full_name $net] $pin
}
# The rule audit holds clock nets above the last buffer level to the clock layers: a net of the tree that is not
# behind a clock gate, and whose loads are all buffers or inverters. A group that would leave its net with only such
# loads would make a routed leaf net a trunk net (P21: one register taken off clknet_3_6_0_core_clk_regs, 37 more
# audit markers and 72 um more of trunk wire off M5 and M6), so such a group keeps its place.
proc tree_repeater {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}
proc ungated_tree_net {net} {
  while {1} {
    if {[get_ports -quiet -of_objects $net] != {}} {
      return 1
    }
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {![tree_repeater $cell]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
}
dict for {net_name pin_names} $early_groups {
  set other_sinks 0
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    if {[lsearch -exact $pin_names [get_full_name $load]] < 0 && ![tree_repeater [get_cells -of_objects $load]]} {
      incr other_sinks
    }
  }
  if {$other_sinks == 0 && [ungated_tree_net [get_nets $net_name]]} {
    puts "early registers on $net_name keep their place: the net would be left above the last buffer level"
    dict unset early_groups $net_name
  }
}
set skew_buffers {}
set skew_index 0
dict for {net_name pin_names} $early_groups {
  set sum_x 0
  set sum_y 0
  foreach pin_name $pin_names {
    set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $pin_names]
  set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  insert_buffer -buffer_cell [lindex $skew_candidates 0] -load_pins [get_pins $pin_names] -location $location \
    -buffer_name eco_clock_skew_$skew_index -net_name eco_clock_skew_net_$skew_index
  # The tool may append a number to the names given, so the buffer is found as the registers' new driver.
  set new_net [get_nets -of_objects [get_pins [lindex $pin_names 0]]]
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]]
  lappend skew_buffers $buffer $pin_names
  puts "early registers on $net_name: $count moved behind $buffer at $location"
  incr skew_index
}
if {$skew_buffers != {}} {
  # Each candidate is tried on every new buffer at once, since a buffer moves the mean by a fraction of a ps only.
  set best [dict create]
  foreach candidate $skew_candidates {
    foreach {buffer pin_names} $skew_buffers {
      replace_cell [get_cells $buffer] $candidate
    }
    set trial [clock_deviations]
    foreach {buffer pin_names} $skew_buffers {
      set farthest 0.0
      set slew 0.0
      foreach pin_name $pin_names {
        set value [lindex [dict get $trial $pin_name] 0]
        set farthest [expr {abs($value) > abs($farthest) ? $value : $farthest}]
        set slew [expr {max($slew, [get_property [get_pins $pin_name] slew_max])}]
      }
      puts [format "%s as %s: farthest register %.1f ps from the mean at SS, clock slew %.1f ps" $buffer $candidate \
        $farthest $slew]
      if {$slew <= $skew_slew_limit_ps && (![dict exists $best $buffer] || abs($farthest) < abs([lindex [dict get $best $buffer] 1]))} {
        dict set best $buffer [list $candidate $farthest]
      }
    }
  }
  foreach {buffer pin_names} $skew_buffers {
    if {![dict exists $best $buffer]} {
      error "no candidate for $buffer keeps the clock slew at its registers within $skew_slew_limit_ps ps"
    }
    lassign [dict get $best $buffer] candidate farthest
    replace_cell [get_cells $buffer] $candidate
    puts [format "%s: %s, farthest register %.1f ps from the mean at SS" $buffer $candidate $farthest]
  }
  report_clock_deviations "after the skew buffers" [clock_deviations]
}
puts "clock skew buffers added: $skew_index"

# SLEW AND CAPACITANCE
repair_design -slew_margin 10 -cap_margin 10

# TIMING REPAIR
# SLVT and the HB delay cells are free as in the stages before. The margins cover the difference between these
# estimates of the repaired nets and their extraction after routing. Setup and hold are repaired only where an
# endpoint misses them on the extracted parasitics: with its margins the repair would also change cells at passing
# endpoints, whose nets the incremental route must then fit among the kept wires (E4, on P15: three hold cells for
# hold slacks of +2.7 ps and up left 20 router markers after 30 passes, and 167 after the first reroute of their
# nets).
if {[sta::worst_slack -corner slow -max] < 0.0} {
  repair_timing -setup -setup_margin 3 -repair_tns 100
}
if {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min]) < 0.0} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 6 -setup_margin 0
  set_dont_use $hold_cells
}
report_corner_slack "after repair, extracted parasitics on unchanged nets"
report_check_types -max_slew -max_capacitance -violators

# LEGALIZE AND ROUTE
route_eco_changes $block $build_dir $places_before $pins_before

# The database is written before extraction, which rewrites the wires.
write_db $build_dir/$eco_output.odb

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
read_parasitics $build_dir/$eco_output.spef
report_corner_slack "after route, extracted"
report_check_types -max_slew -max_capacitance -violators
