set build_dir $::env(BUILD_DIR)
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# BUMP ARRAY
# Each rail has a bump every 50 um in both directions, centred on the die, and the VSS array sits half a pitch off
# the VDD array in both directions. A bump's 16 um pad must lie wholly on the die.
set bump_pitch 50.0
set pad_half 8.0
set columns [expr {int(($die_width - 2 * $pad_half) / $bump_pitch)}]
set rows [expr {int(($die_height - 2 * $pad_half) / $bump_pitch)}]
set first_x [expr {($die_width - $columns * $bump_pitch) / 2}]
set first_y [expr {($die_height - $rows * $bump_pitch) / 2}]
set bumps [dict create VDD {} VSS {}]
foreach {net shift} [list VDD 0 VSS [expr {$bump_pitch / 2}]] {
  for {set column 0} {$column <= $columns} {incr column} {
    for {set row 0} {$row <= $rows} {incr row} {
      set x [expr {$first_x + $shift + $column * $bump_pitch}]
      set y [expr {$first_y + $shift + $row * $bump_pitch}]
      if {$x + $pad_half <= $die_width && $y + $pad_half <= $die_height} {
        dict lappend bumps $net [list $x $y]
      }
    }
  }
}

# FEED POINTS
# A bump feeds every M9 strap of its rail under its pad, at four points 4 um apart along the strap.
set output [open $build_dir/bump_sources.txt w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] == "M9"} {
        lappend straps [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]] \
          [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
  set points {}
  foreach bump [dict get $bumps $net_name] {
    lassign $bump bump_x bump_y
    foreach strap $straps {
      lassign $strap x_min x_max y_min y_max
      if {$x_max <= $bump_x - $pad_half || $x_min >= $bump_x + $pad_half} {
        continue
      }
      foreach offset {-6 -2 2 6} {
        set y [expr {$bump_y + $offset}]
        if {$y > $y_min && $y < $y_max} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($x_min + $x_max) / 2}] $y]
        }
      }
    }
  }
  puts $output "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength [dict get $bumps $net_name]] bumps, [llength $points] feed points"
}
close $output
