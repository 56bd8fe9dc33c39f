set level partition
if {[info exists ::env(AUDIT_LEVEL)]} {
  set level $::env(AUDIT_LEVEL)
}
set odb_file build/$level/final.odb
if {[info exists ::env(AUDIT_ODB)]} {
  set odb_file $::env(AUDIT_ODB)
}
set stage routed
if {[info exists ::env(AUDIT_STAGE)]} {
  set stage $::env(AUDIT_STAGE)
}
if {$stage ni {placed routed}} {
  puts "RULE AUDIT FAIL: unknown stage $stage"
  exit 1
}
if {![file exists $odb_file]} {
  puts "RULE AUDIT FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file
if {[info exists ::env(AUDIT_DAMAGE)] && $::env(AUDIT_DAMAGE) != ""} {
  source $::env(AUDIT_DAMAGE)
}

# RULES OF THE LEVEL
# The yield rules of the requirements, written out here rather than read from the flow's settings, so that a wrong
# setting in the flow shows as a violation.
if {$level == "partition"} {
  set clock_ports {core_clk}
  set clock_layers {M5 M6}
  set reserved_rules {{M6 6 die}}
} elseif {$level == "top"} {
  set clock_ports {core_clk reg_clk}
  set clock_layers {M6 M7}
  set reserved_rules {{M7 4 die} {M6 6 partitions}}
} else {
  puts "RULE AUDIT FAIL: unknown level $level"
  exit 1
}
puts "rule audit of $odb_file, level $level, stage $stage"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set violations [dict create padding 0 clock_layers 0 reserved_tracks 0 unrouted_trunk 0]
set shown [dict create]

proc violation {rule message} {
  global violations shown
  dict incr violations $rule
  dict incr shown $rule
  if {[dict get $shown $rule] <= 20} {
    puts "VIOLATION $rule: $message"
  }
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# CELLS THAT NEED PADDING
# A register, latch or clock gate has a clock pin in this library; the pin count leaves out the supplies.
proc needs_padding {master} {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type == "CLOCK"} {
      return 1
    }
    if {$type ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  return [expr {$signal_pins >= 5}]
}

# PADDING
# Cells of one row are sorted by x. Fill may stand in a padding site and nothing else may, so two neighbours need
# one free site between them when either of them is padded. A row end next to the core edge or a halo counts as free.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding_masters [dict create]
set rows [dict create]
set padded_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $padding_masters $name]} {
    dict set padding_masters $name [needs_padding $master]
  }
  set padded [dict get $padding_masters $name]
  incr padded_cells $padded
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
dict for {y cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {$previous != {}} {
      lassign $previous previous_low previous_high previous_padded previous_name
      lassign $cell low high padded name
      set gap [expr {$low - $previous_high}]
      if {($padded || $previous_padded) && $gap < $site_width} {
        violation padding "$previous_name and $name [microns $gap] um apart at y [microns $y]"
      }
    }
    set previous $cell
  }
}
puts "padded cells $padded_cells in [dict size $rows] rows"

# WIRE SHAPES
# Each shape of a routed net as {layer xMin yMin xMax yMax kind}. A via gives its metal on the layers below and above it.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return $shapes
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set boxes [$via getBoxes]
        set origin_x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
        set origin_y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
        foreach box $boxes {
          set layer [$box getTechLayer]
          if {[$layer getType] == "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
              [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] via]
          }
        }
      } else {
        set layer [odb::dbWirePathShape_layer_get $path_shape]
        lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
      }
    }
  }
  return $shapes
}

# CLOCK TRUNK NETS
# The tree is followed from each clock port through buffers and inverters (one input, one output). A net whose loads
# are all such cells lies above the last buffer level. Registers, clock gates, SRAMs and partitions are sinks, so
# a net that reaches one is a leaf net and may use any layer.
proc tree_cell_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set inputs 0
  set output ""
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {$type == "CLOCK"} {
      return ""
    }
    if {[$mterm getIoType] == "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] == "OUTPUT"} {
      if {$output != ""} {
        return ""
      }
      set output [$mterm getName]
    }
  }
  if {$inputs != 1} {
    return ""
  }
  return $output
}

set trunk_nets {}
set clock_nets 0
set port_trunks [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    puts "RULE AUDIT FAIL: no clock port $port"
    exit 1
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr clock_nets
    set trunk 1
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [tree_cell_output $inst]
      if {$output == ""} {
        set trunk 0
        continue
      }
      set output_net [[$inst findITerm $output] getNet]
      if {$output_net != "NULL"} {
        lappend next $output_net
      }
    }
    if {$trunk} {
      lappend trunk_nets $net
      dict incr port_trunks $port
    }
    lappend pending {*}$next
  }
}
puts "clock nets $clock_nets, above the last buffer level [llength $trunk_nets]"
foreach port $clock_ports {
  if {![dict exists $port_trunks $port] && $stage == "routed"} {
    puts "RULE AUDIT FAIL: $port has no buffer in its tree, so the database has no clock tree to audit"
    exit 1
  }
}

# CLOCK LAYERS
# A trunk net may leave its two layers only for the via stack and landing at one of its own pins, within the reach below.
set pin_reach [ord::microns_to_dbu 1.0]
set unrouted_trunks 0
set off_layer_length 0
foreach net $trunk_nets {
  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0} {
    incr unrouted_trunks
    if {$stage == "routed"} {
      violation unrouted_trunk "[$net getName] has no wire"
    }
    continue
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
  foreach shape $shapes {
    lassign $shape layer x_low y_low x_high y_high kind
    if {$layer in $clock_layers} {
      continue
    }
    set at_pin 0
    foreach box $pin_boxes {
      lassign $box pin_x_low pin_y_low pin_x_high pin_y_high
      if {$x_low >= $pin_x_low && $y_low >= $pin_y_low && $x_high <= $pin_x_high && $y_high <= $pin_y_high} {
        set at_pin 1
        break
      }
    }
    if {!$at_pin} {
      set off_layer_length [expr {$off_layer_length + max($x_high - $x_low, $y_high - $y_low)}]
      violation clock_layers "[$net getName] $kind on $layer at ([microns $x_low] [microns $y_low]) ([microns $x_high] [microns $y_high])"
    }
  }
}
puts "clock trunk nets without wires $unrouted_trunks, wire off the clock layers [microns $off_layer_length] um"

# RESERVED TRACKS
# Every Nth track of the layer's grid, counted from the first, as the power grid stage reserves them. At the top the
# partitions' own M6 grid counts, from each partition's origin, mirrored with the bottom row. A shape breaks the
# rule when it comes nearer to the track's centre line than half a wire and one spacing. Supply vias lie inside
# their straps, so only the straps are looked at.
proc track_regions {layer_name every scope} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
  if {$horizontal} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set die [$block getDieArea]
  set regions {}
  if {$scope == "die"} {
    set index 0
    foreach position $positions {
      if {$index % $every == 0} {
        lappend regions [list $position [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
      }
      incr index
    }
    return [list $horizontal $regions]
  }
  if {!$horizontal} {
    error "partition tracks on a vertical layer are not handled"
  }
  set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
  set offset [expr {[lindex $positions 0] - [$die yMin]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "fgmx_partition"} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    for {set local $offset} {$local < $height} {incr local [expr {$every * $pitch}]} {
      if {$mirrored} {
        set position [expr {[$box yMax] - $local}]
      } else {
        set position [expr {[$box yMin] + $local}]
      }
      lappend regions [list $position [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $horizontal $regions]
}

set layer_shapes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        dict lappend layer_shapes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] "supply [$net getName]"]
      }
    }
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x_low y_low x_high y_high kind
    dict lappend layer_shapes $layer [list $x_low $y_low $x_high $y_high "[$net getName] $kind"]
  }
}

foreach rule $reserved_rules {
  lassign $rule layer_name every scope
  lassign [track_regions $layer_name $every $scope] horizontal regions
  set layer [$tech findLayer $layer_name]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  puts "reserved $layer_name tracks, every $every over the [expr {$scope == "die" ? "die" : "partitions"}]: [llength $regions]"
  if {[llength $regions] == 0} {
    puts "RULE AUDIT FAIL: no reserved $layer_name tracks found"
    exit 1
  }
  if {![dict exists $layer_shapes $layer_name]} {
    continue
  }
  # Shapes sorted across the track direction, so that each track looks only at the shapes near it.
  if {$horizontal} {
    set shapes [lsort -integer -index 1 [dict get $layer_shapes $layer_name]]
    set across_low 1
  } else {
    set shapes [lsort -integer -index 0 [dict get $layer_shapes $layer_name]]
    set across_low 0
  }
  set widest 0
  foreach shape $shapes {
    set extent [expr {[lindex $shape [expr {$across_low + 2}]] - [lindex $shape $across_low]}]
    set widest [expr {max($widest, $extent)}]
  }
  set starts {}
  foreach shape $shapes {
    lappend starts [lindex $shape $across_low]
  }
  foreach region $regions {
    lassign $region position region_x_low region_y_low region_x_high region_y_high
    set low_bound [expr {$position - $clearance - $widest}]
    set first [lsearch -integer -sorted -bisect $starts $low_bound]
    if {$first < 0} {
      set first 0
    }
    for {set index $first} {$index < [llength $shapes]} {incr index} {
      lassign [lindex $shapes $index] x_low y_low x_high y_high owner
      if {$horizontal} {
        set low $y_low
        set high $y_high
        set along_low $x_low
        set along_high $x_high
        set region_low $region_x_low
        set region_high $region_x_high
      } else {
        set low $x_low
        set high $x_high
        set along_low $y_low
        set along_high $y_high
        set region_low $region_y_low
        set region_high $region_y_high
      }
      if {$low >= $position + $clearance} {
        break
      }
      if {$high <= $position - $clearance || $along_high <= $region_low || $along_low >= $region_high} {
        continue
      }
      violation reserved_tracks "$owner on the $layer_name track at [microns $position] from [microns $along_low] to [microns $along_high]"
    }
  }
}

# VERDICT
dict for {rule count} $violations {
  puts "rule $rule: $count violations"
}
set total [tcl::mathop::+ {*}[dict values $violations]]
if {$total > 0} {
  puts "RULE AUDIT FAIL: $total violations"
  exit 1
}
if {$stage == "placed"} {
  puts "RULE AUDIT PASS (placement only: $unrouted_trunks clock trunk nets have no wires, so their layers were not judged)"
} else {
  puts "RULE AUDIT PASS"
}
