# PARTITION OUTLINE
set partition_lef_master [[ord::get_db] findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$partition_lef_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_lef_master getHeight]]

# DIE AND CORE
# Four columns of partitions with channels of at most 10 um between them and 10 um margins at the west and east
# edges for the pin wiring. Two rows of partitions face a 45 um spine, with a 5.13 um band of rows at the north and
# south edges for the client port buffers.
set site_width 0.054
set row_height 0.27
set channel_width 10.0
set edge_margin 10.0
set spine_height 45.09
set outer_band 5.13
set m5_pitch 0.048
set column_pitch [expr {floor(($partition_width + $channel_width) / $m5_pitch) * $m5_pitch}]
set west_column_x [expr {ceil($edge_margin / $m5_pitch) * $m5_pitch}]
set die_width [expr {ceil(($west_column_x + 3 * $column_pitch + $partition_width + $edge_margin) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $outer_band + 2 * $partition_height + $spine_height) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] -site $site
puts [format "die %.3f x %.3f um, column pitch %.3f um" $die_width $die_height $column_pitch]

# PARTITIONS BY INDEX
# Partitions 0 to 3 form the north row from west to east, 4 to 7 the south row. The south row is mirrored about the
# x axis, so that every partition turns its spine edge to the spine and its client edge to the block edge.
set block [ord::get_db_block]
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $partition_master} {
    continue
  }
  if {![regexp {([0-9]+)} [$inst getName] match index]} {
    error "partition [$inst getName] has no index in its name"
  }
  dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] != {0 1 2 3 4 5 6 7}} {
  error "expected partitions 0 to 7, found [dict keys $partitions]"
}

# PLACEMENT ON TRACK
# The partitions' client and spine pins are on M5 and their supply pins on M6, so each copy sits where those pins
# fall on the top's M5 and M6 tracks: x on the 0.048 um M5 pitch, and y such that the partition's M6 tracks, mirrored
# or not, land on the top's 0.064 um M6 pitch with its 0.016 um offset.
set m6_pitch 0.064
set m6_offset 0.016
set north_row_y [expr {ceil(($outer_band + $partition_height + $spine_height) / $m6_pitch) * $m6_pitch}]
set south_row_shift [expr {2 * $m6_offset - $partition_height}]
set south_row_y [expr {$south_row_shift + ceil(($outer_band - $south_row_shift) / $m6_pitch) * $m6_pitch}]
dict for {index inst} $partitions {
  set column [expr {$index % 4}]
  set x [expr {$west_column_x + $column * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_row_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# CHANNELS
# The channels between partitions of a row hold no logic, so a hard placement blockage fills each one.
foreach row {0 4} {
  for {set column 0} {$column < 3} {incr column} {
    set west_box [[dict get $partitions [expr {$row + $column}]] getBBox]
    set east_box [[dict get $partitions [expr {$row + $column + 1}]] getBBox]
    odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
    puts [format "channel %d-%d %.3f um" [expr {$row + $column}] [expr {$row + $column + 1}] \
      [ord::dbu_to_microns [expr {[$east_box xMin] - [$west_box xMax]}]]]
  }
}

# PARTITION RESERVED TRACKS
# The abstract leaves every sixth M6 track open over a partition for the chip's own routing, and the top must not
# use those gaps either, so an obstruction one wire wide fills each gap in the abstract's M6 blockage.
set m6 [[ord::get_db_tech] findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set band_edges {}
foreach obstruction [$partition_lef_master getObstructions] {
  if {[$obstruction getTechLayer] == $m6} {
    lappend band_edges [list [$obstruction yMin] [$obstruction yMax]]
  }
}
set band_edges [lsort -integer -index 0 $band_edges]
set gap_centres {}
for {set band 1} {$band < [llength $band_edges]} {incr band} {
  set gap_low [lindex $band_edges [expr {$band - 1}] 1]
  set gap_high [lindex $band_edges $band 0]
  if {$gap_high > $gap_low} {
    lappend gap_centres [expr {($gap_low + $gap_high) / 2}]
  }
}
dict for {index inst} $partitions {
  set box [$inst getBBox]
  foreach centre $gap_centres {
    if {$index < 4} {
      set y [expr {[$box yMin] + $centre}]
    } else {
      set y [expr {[$box yMax] - $centre}]
    }
    odb::dbObstruction_create $block $m6 [$box xMin] [expr {$y - $half_width}] [$box xMax] [expr {$y + $half_width}]
  }
}
puts "partition M6 tracks kept open: [llength $gap_centres] per partition"

# ROW HALO
# Half a channel on the west and east sides of every partition cuts the rows out of the channels, so that no tap or
# end cap lands under their placement blockages. The spine and the edge bands keep their rows up to 1.08 um away.
set macro_row_halo_x [expr {ceil($channel_width / 2 / $site_width) * $site_width}]
set macro_row_halo_y 1.08
