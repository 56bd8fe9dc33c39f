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

# PLACEMENT DENSITY
# The target is 0.70 unless the padded cells fill more than 65% of the row area, which excludes macros and their halos.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set padded_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set width [$master getWidth]
  if {[lsearch -exact $padded_masters [$master getName]] >= 0} {
    set width [expr {$width + 2 * [[$master getSite] getWidth]}]
  }
  set padded_area [expr {$padded_area + double($width) * [$master getHeight]}]
}
set padded_utilization [expr {$padded_area / $row_area}]
set place_density [expr {max(0.70, ceil(($padded_utilization + 0.05) * 100) / 100.0)}]
puts [format "padded utilization of the rows %.3f, placement density %.2f" $padded_utilization $place_density]

# ROUTING LAYERS
# Routability-driven placement estimates congestion with the kit's layer adjustment, on the partition's own layers.
set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
# A first pass without pins lets the pins follow the cells; the second pass is timing- and routability-driven with the pins in place.
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# CHECKS
# The placed database must have no unconstrained endpoint, no illegal macro and no unconnected supply pin.
if {![check_setup -verbose]} {
  error "timing setup check failed"
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  if {$x % [[ord::get_db_tech] getManufacturingGrid] != 0 || $y % [[ord::get_db_tech] getManufacturingGrid] != 0} {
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
