set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

# SPINE FROM THE PLACED PARTITIONS
set spine_south 0
set spine_north $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $partition_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] == "MX"} {
    set spine_south [expr {max($spine_south, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_north [expr {min($spine_north, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set spine_centre [expr {($spine_south + $spine_north) / 2}]
set m4_pitch 0.048
set m4_offset 0.012

# CLOCK AND RESET
# core_clk enters at the west end of the spine, on its centre line, where the trunk along the spine starts.
# place_pin centres a pin on its location, so each pin stands half its length inside the edge to lie within the die.
set pin_length 0.144
set pin_inset [expr {$pin_length / 2}]
set clock_y [expr {$m4_offset + round(($spine_centre - $m4_offset) / $m4_pitch) * $m4_pitch}]
place_pin -pin_name core_clk -layer M4 -location [list $pin_inset $clock_y] -pin_size [list $pin_length 0.024]
place_pin -pin_name core_rst_n -layer M4 -location [list $pin_inset [expr {$clock_y + 40 * $m4_pitch}]] \
  -pin_size [list $pin_length 0.024]

# LINE BUS
set line_low [expr {$die_height / 2 - 50}]
set line_high [expr {$die_height / 2 + 50}]
set_io_pin_constraint -pin_names [get_ports {line_rx_* line_tx_*}] -region [format "left:%.3f-%.3f" $line_low $line_high]

# REGISTER AND SCAN PORTS
set_io_pin_constraint -pin_names [get_ports {reg_* scan_*}] -region [format "right:%.3f-%.3f" $spine_south $spine_north]

# CLIENT BUSES
# A client pin stands on the block edge straight across from the partition pin that its net reaches, directly or
# through one port buffer, so the bus crosses the edge band without a turn.
proc partition_pin_x {bterm} {
  global partition_master
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] == $partition_master} {
          set box [$iterm getBBox]
          return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        if {[llength [$inst getITerms]] <= 4 && [[$inst getMaster] getType] == "CORE"} {
          foreach other [$inst getITerms] {
            if {$other != $iterm && [$other getSigType] == "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^client([0-9])_} $name match index]} {
    continue
  }
  set x [partition_pin_x $bterm]
  if {$x == ""} {
    error "client port $name reaches no partition pin"
  }
  if {$index < 4} {
    set y [expr {$die_height - $pin_inset}]
  } else {
    set y $pin_inset
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# PINS INSIDE THE DIE
set outside 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
      }
    }
  }
}
if {$outside > 0} {
  error "$outside pin shapes lie outside the die"
}
