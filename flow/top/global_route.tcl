set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/corners.tcl
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_func

# CELL CHOICE
set_dont_use $dont_use_cells
source flow/padding.tcl

# ROUTING LAYERS
# Signals route on M2 to M7 and the clock trunk on M6 and M7. The reserved M7 tracks and the partitions' open M6
# tracks are obstructions in the database since the floorplan and power grid stages.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.15

source flow/clock_trunk_rule.tcl

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow, so the stage stops on any.
global_route -congestion_iterations 30 -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "after global route"

# CLOCK TRUNK HELD
# The trunk's buffers stay where the clock tree stage put them while repair legalizes its cells. Left free on the
# views of the RTL of e077932, the stage's last route gave the net from the port's wire buffer to the root buffer
# six guides on M4 and M5 away from its pins; held, it gave none.
set held_trunk_cells {}
foreach net [clock_trunk_nets $block] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] == "PLACED"} {
      lappend held_trunk_cells [$iterm getInst]
      [$iterm getInst] setPlacementStatus LOCKED
    }
  }
}
puts "clock trunk cells held: [llength $held_trunk_cells]"

# REPAIR AT GLOBAL ROUTE
# Only nets that repair or legalization touched are routed again.
global_route -start_incremental
# The scan nets are repaired with the case analysis lifted, as in global placement. Slew and capacitance keep a
# margin, since T9's nets repaired to the limit here came out up to 139 ps over it once routed and extracted.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 $scan_ports
# Setup keeps 20 ps, since T9's extracted layout read a dense spine path (u_rx_distributor.predicted_local) 24 ps
# worse than this estimate: its detailed routes lie at minimum spacing, with 17% more wire capacitance.
repair_timing -setup -setup_margin 20 -repair_tns 100
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8 -setup_margin 0
detailed_placement

# PARTITION INPUT HOLD
# In run T8 hold repair added 50 buffers elsewhere and left four client_rx_ready pins at -8.2 to -2.8 ps. The margin
# is wide because sign-off on T8's extracted layout (S3) read these pins 14 to 19 ps worse at FF than this estimate.
source flow/top/partition_input_hold.tcl
hold_cells_at_partition_inputs 25.0 partition_input_hold {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set_dont_use $hold_cells
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/route_congestion_repair.rpt
global_connect

# The incremental route of the repaired nets does not rip up the others, and in run T8 it ended in overflow after 50
# hold buffers where the full route before them had none. A full route follows, which stops the stage on any overflow.
global_route -congestion_iterations 30 -congestion_report_file $build_dir/route_congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "after repair at global route"

# CLOCK TRUNK GUIDES
# The detailed router follows the guides, so a trunk guide off the clock layers away from the net's pins becomes a
# clock-layer violation of the rule audit. The stage stops on any.
set stray_guides [clock_trunk_stray_guides $block]
puts "clock trunk guides off the clock layers away from their pins: $stray_guides"
if {$stray_guides > 0} {
  error "$stray_guides guides of clock trunk nets lie off the clock layers away from their pins"
}

foreach inst $held_trunk_cells {
  $inst setPlacementStatus PLACED
}

write_db $build_dir/global_route.odb

