set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/corners.tcl

# ROUNDS
# The first round repairs the routed database and the second the first round's, where routing and extraction of the
# repaired nets left misses that their estimates did not show.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $build_dir/$eco_input.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ROUTING LAYERS
# As in global routing, for the nets that the repair adds or changes.
set_wire_rc -clock -layer M6
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.15

# EXTRACTED PARASITICS
# Extraction rewrites the routed wires it reads, and the router then found 280,000 violations at a tenth of its first
# pass on T9. The routed database is therefore extracted in a session of its own, which the make rule runs first with
# ECO_STEP=extract, and this session only reads its SPEF. Each corner reads the SPEF itself, and the SPEF is read again
# after the SDC, as sign-off does: the port budgets ask the timer for clock arrivals while the SDC is read. With one
# read before the SDC, FF hold read 5 ps better than sign-off on T9.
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

# PARTITION OUTPUT ARCS
# A view gives each output one clock-to-output arc, taken from the partition's late arrivals, and the top derates it
# by 0.95 for hold. Flat timing of T13 read hold from the partitions into the spine's half_return_data registers at
# -1.0 ps (SS) and -8.6 ps (FF) where the top read +29.1 and +9.0 ps. With the arcs derated to 0.875 for early paths
# the top read those endpoints 4 to 6 ps better than flat timing at SS and 1 to 2 ps better at FF, and with 0.85
# 3 to 5 ps worse at SS and 3 to 4 ps worse at FF. This session times them at 0.86 for its repair; sign-off's
# constraints are unchanged.
set_timing_derate -early -cell_delay 0.86 [get_cells u_partition_*]

# SHIFT PATHS
# The shift SDC cannot be read over the functional one in one session, since a port budget with a reference pin can
# be neither replaced nor unset. Shift paths are timed here instead with the case analysis on scan_en and scan_in
# lifted and the shift SDC's hold budget on scan_in: both modes have the same derates, uncertainty and hold edges, so
# every hold check of shift mode is among those timed. Setup repair keeps the functional case analysis, since the
# chain paths have the shift clock's 10 ns there.
set scan_ports [get_ports {scan_en scan_in*}]
set core_scan_inputs {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_inputs [get_ports [format {scan_in[%d]} $chain]]
}
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports {scan_in[34]}]

proc report_electrical {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count [regexp -all {VIOLATED} $text]
  puts "$label: slew and capacitance violations $count"
  puts $text
  return $count
}

report_corner_slack "routed, functional mode"
unset_case_analysis $scan_ports
report_corner_slack "routed, functional and shift paths"
set electrical [report_electrical "routed, functional and shift paths"]

# INPUT HOLD MARGIN
# The top counts its port budgets from the register nearest the mean clock arrival of the registers it sees, all in
# the spine, and flat timing from the register nearest the mean of all registers, most of which lie in the
# partitions. On T19 flat timing's reference arrived 5.2 ps before the top's at FF (316.0 against 321.2 ps), and flat
# timing read hold at -1.3 ps at u_rx_distributor.input_data[241] behind line_rx_data[241] where the top read
# +4.0 ps. The spine registers that capture from an input port of core_clk, scan inputs included, therefore take 8 ps
# more hold uncertainty in this session, for its repair and its reports; the partitions' inputs keep their own
# margin (below), and sign-off's constraints are unchanged. The session's last report is also given without it.
set input_hold_extra 8.0
set sdc_file [open $sdc_func r]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $sdc_text match sdc_hold_uncertainty]} {
  error "input hold margin: no hold uncertainty of all clocks in $sdc_func"
}
unset_case_analysis $scan_ports
set input_hold_pins {}
set input_ports {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni {core_clk reg_clk scan_en}} {
    lappend input_ports $port
  }
}
foreach path_end [find_timing_paths -from $input_ports -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [[$path_end path] pin]
  set target_clock [$path_end target_clk]
  if {$target_clock == "NULL" || [get_name $target_clock] != "core_clk"} {
    continue
  }
  set cell [get_cells -of_objects $endpoint]
  if {[string match u_partition_* [get_full_name $cell]]} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
    lappend input_hold_pins [get_full_name $clock_pin]
  }
}
set input_hold_pins [get_pins [lsort -unique $input_hold_pins]]
if {[llength $input_hold_pins] == 0} {
  error "input hold margin: no spine register captures from an input port"
}
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $input_hold_extra}] $input_hold_pins
puts [format "input hold margin: %d spine registers at %.1f ps of hold uncertainty" [llength $input_hold_pins] \
  [expr {$sdc_hold_uncertainty + $input_hold_extra}]]
report_corner_slack "routed, functional and shift paths, with the input hold margin"
set_case_analysis 0 $scan_ports

# CLOCK REFERENCE
# The top counts its port budgets from the spine registers' mean arrival and flat timing from all registers', most of
# which lie in the partitions. Until the clock tree stage balanced midway arrivals, the spine registers of T12 came
# 29 ps before the partitions' registers at SS, and the top read the client_rx_ready paths 28 ps better than flat
# timing. The round moves the earlier side by the clock tree stage's rule, partition pins included: the pins' tree
# leaves the clock tree stage within about 1 ps, and routing spread it to 35.3 ps on T17 and 31.9 ps on T18 (279.1
# to 311.0 ps at SS), where the two partitions clocked earliest missed setup at client_rx_ready by 4.1 and 4.3 ps
# after the first round's repair. An early pin gets a delay buffer ahead of it.
source flow/top/clock_balance.tcl
set partition_insertion [partition_insertion_delay]
set clock_delays_needed [insert_clock_delays $partition_insertion eco_$eco_output 0 0 1]
puts "clock delay buffers needed: $clock_delays_needed"

# A round with nothing to repair passes its database on unchanged.
set worst 0.0
foreach {corner side} {slow max slow min fast min} {
  set worst [expr {min($worst, [sta::worst_slack -corner $corner -$side])}]
}
if {$electrical == 0 && $worst >= 0.0 && $clock_delays_needed == 0} {
  puts "nothing to repair: $eco_input passes on as $eco_output"
  write_db $build_dir/$eco_output.odb
  file copy -force $build_dir/${eco_output}_input.spef $build_dir/$eco_output.spef
  exit
}

# CELL CHOICE
set_dont_use $dont_use_cells
source flow/padding.tcl
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

source flow/eco_route.tcl
remove_fillers
set places_before [cell_places $block]
set pins_before [net_pins $block]

# A sample of nets shows that the repair leaves the extracted wires of the nets it does not change.
proc wire_capacitance {name} {
  sta::redirect_string_begin
  report_net -corner slow -digits 4 $name
  set text [sta::redirect_string_end]
  set line ""
  regexp -line {^\s*Wire capacitance:.*$} $text line
  return $line
}
set sample_nets {}
foreach net [lrange [$block getNets] 0 2000] {
  if {[$net getWire] != "NULL" && [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] > 2} {
    dict set sample_nets [$net getName] [wire_capacitance [$net getName]]
  }
}

# The repair estimates only the nets it changes, from their Steiner trees, so the other nets keep the extracted
# parasitics. Estimates from the global route stop at the first net whose guides the router has since trimmed (T9:
# RSZ-0074 on net10082, found route to 1 pins of 26).
global_route -start_incremental
est::set_parasitics_src placement

foreach pin [get_pins u_partition_*/core_clk] {
  puts [format "partition clock pin %s at %.1f ps, midway at SS" [get_full_name $pin] [midway_arrival $pin]]
}
set clock_delays [insert_clock_delays $partition_insertion eco_$eco_output 0 1 1]
puts "clock delay buffers added: $clock_delays"

# SLEW AND CAPACITANCE
# With the scan ports free, as in global routing, so that the scan enable and scan input trees are repaired too.
repair_design -slew_margin 10 -cap_margin 10

# LONG WIRES
# A driver's loads over the slew threshold that lie more than 60 um from it on average move behind a repeater
# halfway to their centroid, since a stronger driver leaves the wire's own delay. The same applies to a driver that
# has no larger drive, however near its loads are (T11: 13 loads behind the BUFx24 wire11125 at 339.1 ps). On T12
# a BUFx6f at a partition pin still gave 362.6 ps once routed and extracted, over 136 um of wire.
set slew_threshold_ps 288.0
set long_wire_um 60.0
set repeaters 0
proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_long_wire {driver kind {always 0}} {
  global slew_threshold_ps long_wire_um repeaters
  set slow_loads {}
  set x_sum 0
  set y_sum 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if {[get_property $load slew_max] >= $slew_threshold_ps} {
      lassign [pin_center $load] x y
      lappend slow_loads $load
      incr x_sum $x
      incr y_sum $y
    }
  }
  if {$slow_loads == {}} {
    return 0
  }
  set count [llength $slow_loads]
  lassign [pin_center $driver] driver_x driver_y
  set x [expr {($driver_x + $x_sum / $count) / 2}]
  set y [expr {($driver_y + $y_sum / $count) / 2}]
  set distance [ord::dbu_to_microns [expr {2 * (abs($x - $driver_x) + abs($y - $driver_y))}]]
  if {!$always && $distance <= $long_wire_um} {
    return 0
  }
  set cell [expr {$always ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
  puts [format "long wire from %s %s: %d loads over %.0f ps at %.1f um, %s at %.2f %.2f" $kind [get_full_name $driver] \
    $count $slew_threshold_ps $distance $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell $cell -load_pins $slow_loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_long_wire_$repeaters -net_name eco_long_wire
  incr repeaters
  return 1
}

# PARTITION OUTPUT SLEW
# repair_design judges a net by the Steiner estimate of its wire, so it leaves long partition output nets whose
# extracted slew breaks the libraries' 320 ps limit (T9: 458.8 ps at place9743/A, behind u_partition_3/tx_data[204],
# 4.6 kohm and 34 fF of which 28 fF couple to the neighbours in its bus). Each such net gets a buffer next to the
# partition pin, which then drives only the stub.
set partition_output_buffers 0
foreach pin [get_pins u_partition_*/* -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net == {}} {
    continue
  }
  set worst_slew 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst_slew [expr {max($worst_slew, [get_property $load slew_max])}]
  }
  if {$worst_slew < $slew_threshold_ps} {
    continue
  }
  if {[repeat_long_wire $pin "partition output"]} {
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  puts [format "partition output %s: load slew %.1f ps, buffer at %s" [get_full_name $pin] $worst_slew $location]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -location $location \
    -buffer_name eco_partition_output_$partition_output_buffers -net_name eco_partition_output
  incr partition_output_buffers
}
puts "buffers after partition outputs: $partition_output_buffers"

# DRIVER SLEW
# The same estimate leaves drivers too weak for their extracted load: on T10 after this repair _27116_/Y read
# 324.7 ps and scan_in_buffer_26/Y 323.5 ps, and sign-off read place9800/A at 360.6 ps. A cell that drives a pin
# over the threshold takes the next larger whole drive of its own function, in up to two rounds, unless its loads
# are far enough for a repeater (above).
proc larger_drive {master_name} {
  if {![regexp {^(.+x)([0-9]+)(f?)(_ASAP7_75t_S?L)$} $master_name match stem drive suffix tail]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${stem}*${tail}] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem](\[0-9\]+)f?$tail\$" $name match other_drive]} {
      continue
    }
    if {$other_drive > $drive && ($best == "" || $other_drive < $best_drive)} {
      set best $name
      set best_drive $other_drive
    }
  }
  return $best
}

set resized_drivers 0
for {set round 0} {$round < 2} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match u_partition_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set worst_slew 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]]] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
      if {$worst_slew < $slew_threshold_ps} {
        continue
      }
      set driver [lindex [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == output"] 0]
      if {[repeat_long_wire $driver driver]} {
        incr resized
        break
      }
      set larger [larger_drive [$master getName]]
      if {$larger == ""} {
        if {[repeat_long_wire $driver driver 1]} {
          incr resized
        }
        break
      }
      puts [format "driver %s: slew %.1f ps, %s to %s" [$inst getName] $worst_slew [$master getName] $larger]
      replace_cell [$inst getName] $larger
      incr resized
      break
    }
  }
  incr resized_drivers $resized
  if {$resized == 0} {
    break
  }
}
puts "drivers resized or repeated for slew: $resized_drivers"
puts "repeaters on long wires: $repeaters"
report_electrical "after slew repair"

# PARTITION INPUT SETUP
# Delay cells put ahead of a partition input for hold can leave it short of setup: T12 read -0.5 ps at
# u_partition_7/client_rx_ready after its second round, and flat timing -54 ps on every client_rx_ready, where three
# delay cells took 60 of the 104 ps from the port to the pin. On an input short of setup, the delay cells that hold
# repair put on its chain are removed from the pin back, and the hold repair below puts back only what setup can pay
# for. The cells are found first and then taken out in the database, their loads moved to their input net, on one
# thread, and the timer starts its search again: with remove_buffers, or with timing read between removals, the timer
# crashed (signal 11 in its required-time search) at the third input of the round after T12's third.
set_case_analysis 0 $scan_ports
set delay_chains [dict create]
foreach pin [get_pins u_partition_*/* -filter "direction == input && is_clock == 0"] {
  if {[get_property $pin slack_max] >= 0.0} {
    continue
  }
  set load $pin
  set cells {}
  for {set stage 0} {$stage < 6} {incr stage} {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![regexp {^(eco_partition_input_hold|partition_input_hold|hold)[0-9_]} $name] ||
        ![regexp {^(HB[1-4]xp67|BUFx2)_ASAP7_75t_L$} [get_property $cell ref_name]]} {
      break
    }
    lappend cells $name
    set load [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  if {[llength $cells] > 0} {
    dict set delay_chains $pin [list [get_property $pin slack_max] $cells]
  }
}

set_thread_count 1
set removed_hold_cells 0
dict for {pin chain} $delay_chains {
  foreach name [lindex $chain 1] {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] != $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
    incr removed_hold_cells
  }
}
sta::arrivals_invalid
dict for {pin chain} $delay_chains {
  puts [format "partition input %s: setup %.1f ps, %d delay cells removed, setup %.1f ps, hold %.1f ps" [get_full_name $pin] \
    [lindex $chain 0] [llength [lindex $chain 1]] [get_property $pin slack_max] [get_property $pin slack_min]]
}
set_thread_count $::env(THREADS)
puts "delay cells removed ahead of partition inputs for setup: $removed_hold_cells"

# SETUP
# On T12's third round repair_timing stopped in its first move with GRT-0703 on a routed net. A repair that stops
# is reported and the round goes on, so that the slack report below shows what it left.
proc repair_or_report {args} {
  if {[catch {repair_timing {*}$args} message]} {
    puts "repair_timing $args stopped: $message"
  }
}
if {[sta::worst_slack -corner slow -max] < 3.0} {
  repair_or_report -setup -setup_margin 3 -repair_tns 100
}

# HOLD
# Functional and shift hold in one pass, at SS and FF. The margin covers the difference between these estimates of
# the repaired nets and their extraction after routing.
unset_case_analysis $scan_ports
unset_dont_use $hold_cells
if {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min]) < 6.0} {
  repair_or_report -hold -hold_margin 6 -setup_margin 0
}

# PARTITION INPUT HOLD
# As in global routing. The margin is wider than the repair's, since on T9 one such pin read 9 ps above its estimate
# before routing and -3.5 ps once routed and extracted.
source flow/top/partition_input_hold.tcl
hold_cells_at_partition_inputs 12.0 eco_partition_input_hold {}
set_dont_use $hold_cells

set sample_kept 0
set sample_lost 0
set pins_repaired [net_pins $block]
dict for {name capacitance} $sample_nets {
  if {![dict exists $pins_repaired $name] || [dict get $pins_repaired $name] != [dict get $pins_before $name]} {
    continue
  }
  if {[wire_capacitance $name] == $capacitance} {
    incr sample_kept
  } else {
    incr sample_lost
  }
}
puts "unchanged sample nets with their extracted wire capacitance: $sample_kept, with another: $sample_lost"
report_corner_slack "after repair, functional and shift paths, extracted parasitics on unchanged nets"
set_case_analysis 0 $scan_ports
report_corner_slack "after repair, functional mode, extracted parasitics on unchanged nets"
unset_case_analysis $scan_ports
report_electrical "after repair"

route_eco_changes $block $build_dir $places_before $pins_before

# The database is written before extraction, which rewrites the wires.
write_db $build_dir/$eco_output.odb

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
read_parasitics $build_dir/$eco_output.spef
report_corner_slack "after route, functional and shift paths"
report_electrical "after route"
set_case_analysis 0 $scan_ports
report_corner_slack "after route, functional mode"
unset_clock_uncertainty -hold $input_hold_pins
report_corner_slack "after route, functional mode, without the input hold margin"
unset_case_analysis $scan_ports
report_corner_slack "after route, functional and shift paths, without the input hold margin"
set_case_analysis 0 $scan_ports
source flow/top/stage_report.tcl
