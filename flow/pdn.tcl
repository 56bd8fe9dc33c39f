set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/views.tcl
read_db $build_dir/floorplan.odb

# GRID
source flow/$level/pdn.tcl
pdngen

# RESERVED TRACKS
# Every Nth track of the layer stays free for the next level's own routing. An obstruction one wire wide covers each over the whole die, and no supply wire may come nearer to one than its width's spacing.
set block [ord::get_db_block]
set tech_layer [[ord::get_db_tech] findLayer $reserved_track_layer]
set track_grid [$block findTrackGrid $tech_layer]
set horizontal [expr {[$tech_layer getDirection] == "HORIZONTAL"}]
set half_width [expr {[$tech_layer getWidth] / 2}]
set die [$block getDieArea]
if {$horizontal} {
  set track_positions [$track_grid getGridY]
} else {
  set track_positions [$track_grid getGridX]
}
set reserved_positions {}
set track_index 0
foreach position $track_positions {
  if {$track_index % $reserved_track_every == 0} {
    lappend reserved_positions $position
    if {$horizontal} {
      odb::dbObstruction_create $block $tech_layer [$die xMin] [expr {$position - $half_width}] [$die xMax] [expr {$position + $half_width}]
    } else {
      odb::dbObstruction_create $block $tech_layer [expr {$position - $half_width}] [$die yMin] [expr {$position + $half_width}] [$die yMax]
    }
  }
  incr track_index
}
puts "reserved [llength $reserved_positions] of $track_index $reserved_track_layer tracks"

set touching 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $tech_layer} {
        continue
      }
      if {$horizontal} {
        set low [$wire yMin]
        set high [$wire yMax]
      } else {
        set low [$wire xMin]
        set high [$wire xMax]
      }
      set clearance [expr {$half_width + [$tech_layer getSpacing [expr {$high - $low}]]}]
      foreach position $reserved_positions {
        if {$position + $clearance > $low && $position - $clearance < $high} {
          incr touching
        }
      }
    }
  }
}
if {$touching > 0} {
  error "$touching supply wires on $reserved_track_layer touch reserved tracks"
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
