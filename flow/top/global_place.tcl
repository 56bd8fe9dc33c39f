set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/views.tcl
read_db $build_dir/pdn.odb
source $platform_dir/setRC.tcl

# CELL CHOICE
# SLVT stays barred until timing repair.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# CONSTRAINTS
utl::teeStringBegin
read_sdc $sdc_func
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $sdc_messages]} {
  error "a constraint in $sdc_func matches nothing"
}

# PADDING
source flow/padding.tcl

# PORT BUFFERS
# Synthesis buffers go, since timing-driven placement and repair size the nets again.
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
# The spine's cells fill about 14% of the free rows. Routability-driven placement ran 2,478 of its 2,586 iterations
# at the top without reaching its target and left congestion at 1.04, so the top places timing-driven only. At 0.40
# in place of 0.70, global placement took 215 s in place of 394 s and the clock tree's worst slew fell from 135 to
# 56 ps.
set place_density 0.40
set_routing_layers -signal $signal_layers
global_placement -skip_io -density $place_density
source flow/top/pins.tcl
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# SCAN NETS
# The functional SDC holds scan_en and the scan inputs low, and repair leaves a constant net alone: in sign-off run
# S3 the scan enable's 5,437 flops hung on one port buffer, at 446 ns of slew at SS. Repair sizes these nets with
# the case analysis lifted.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports
repair_design
set_case_analysis 0 $scan_ports

# CHECKS
# The partitions' scan chains are stitched after their placement, and until then their timing views have no arc to
# scan_out. The block's scan_out ports of the partition chains (0 to 31) are then the only endpoints that may stay
# unconstrained.
set block [ord::get_db_block]
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
  error "timing setup check failed"
}
set report_name $build_dir/unconstrained_endpoints.txt
check_setup -verbose -unconstrained_endpoints > $report_name
set report [open $report_name r]
set unconstrained 0
while {[gets $report line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line match endpoint]} {
    continue
  }
  if {[regexp {^scan_out\[([0-9]+)\]$} $endpoint match chain] && $chain < 32} {
    continue
  }
  puts "unconstrained endpoint $endpoint"
  incr unconstrained
}
close $report
if {$unconstrained > 0} {
  error "$unconstrained unconstrained endpoints"
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

report_worst_slack -max
report_tns
write_db $build_dir/global_place.odb
