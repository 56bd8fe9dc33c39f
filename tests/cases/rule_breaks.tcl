# Breaks each yield rule once in memory: a padded register loses its free site, a signal wire takes a reserved track and a clock trunk net runs on M3.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc add_wire {net layer_name points} {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire == "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder end
}

# PADDING
set register ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set register_box [$register getBBox]
set neighbour ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isFiller] || [$box yMin] != [$register_box yMin] || [$box xMin] < [$register_box xMax]} {
    continue
  }
  if {$neighbour == "" || [$box xMin] < [[$neighbour getBBox] xMin]} {
    set neighbour $inst
  }
}
$neighbour setLocation [$register_box xMax] [$register_box yMin]
puts "moved [$neighbour getName] against [$register getName]"

# RESERVED TRACK
# The 60th M6 track of a partition and the 400th M7 track of the top are both reserved.
set intruder [odb::dbNet_create $block rule_audit_intruder]
if {$level == "partition"} {
  set track [lindex [[$block findTrackGrid [$tech findLayer M6]] getGridY] 60]
  add_wire $intruder M6 [list [list [ord::microns_to_dbu 20] $track] [list [ord::microns_to_dbu 40] $track]]
  puts "signal wire on the M6 track at [ord::dbu_to_microns $track] um"
} else {
  set track [lindex [[$block findTrackGrid [$tech findLayer M7]] getGridX] 400]
  add_wire $intruder M7 [list [list $track [ord::microns_to_dbu 130]] [list $track [ord::microns_to_dbu 140]]]
  puts "signal wire on the M7 track at [ord::dbu_to_microns $track] um"
}

# CLOCK LAYERS
set root [[$block findBTerm core_clk] getNet]
add_wire $root M3 [list [list [ord::microns_to_dbu 30.006] [ord::microns_to_dbu 30]] [list [ord::microns_to_dbu 30.006] [ord::microns_to_dbu 50]]]
puts "M3 wire on [$root getName]"
