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

# PLACEMENT
# A first pass without pins lets the pins follow the cells; the second pass is timing- and routability-driven with the pins in place.
global_placement -skip_io -density $place_density
source flow/partition/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# TIMING SETUP
# No endpoint may stay unconstrained.
if {![check_setup -verbose]} {
  error "timing setup check failed"
}
