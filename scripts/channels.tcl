set odb_file build/top/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
if {![file exists $odb_file]} {
  puts "CHANNELS FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) != ""} {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set failures 0
set widest_channel_um 10.0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# PARTITION ROWS
# The eight copies stand in two rows of four. Copies of one row share their y extent, so the channel between two
# neighbours is the rectangle between their facing edges over that extent.
set rows [dict create]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fgmx_partition"} {
    continue
  }
  set box [$inst getBBox]
  lappend partitions $inst
  dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] [$inst getName]]
}
if {[llength $partitions] != 8 || [dict size $rows] != 2} {
  fail "expected 8 partitions in 2 rows, found [llength $partitions] in [dict size $rows]"
}

# CHANNEL WIDTHS
set channels {}
dict for {extent members} $rows {
  lassign $extent y_low y_high
  set members [lsort -integer -index 0 $members]
  if {[llength $members] != 4} {
    fail "row at y [microns $y_low] holds [llength $members] partitions"
  }
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [lindex $members [expr {$index - 1}]] west_low west_high west_name
    lassign [lindex $members $index] east_low east_high east_name
    set width [expr {$east_low - $west_high}]
    puts "channel $west_name to $east_name [microns $width] um"
    if {$width <= 0} {
      fail "$west_name and $east_name overlap"
    } elseif {[ord::dbu_to_microns $width] > $widest_channel_um} {
      fail "channel $west_name to $east_name is [microns $width] um, wider than $widest_channel_um um"
    }
    lappend channels [list $west_high $y_low $east_low $y_high "$west_name to $east_name"]
  }
}

# CELLS IN CHANNELS AND OVER PARTITIONS
# Standard cells belong in the spine and the edge bands only. Fill counts too, since a channel has no rows.
set misplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set places {}
  foreach channel $channels {
    lassign $channel x_low y_low x_high y_high name
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      lappend places "channel $name"
    }
  }
  foreach partition $partitions {
    set keep_out [$partition getBBox]
    if {[$box xMax] > [$keep_out xMin] && [$box xMin] < [$keep_out xMax] && [$box yMax] > [$keep_out yMin] && [$box yMin] < [$keep_out yMax]} {
      lappend places "over [$partition getName]"
    }
  }
  if {[llength $places] > 0} {
    incr misplaced
    if {$misplaced <= 20} {
      puts "cell [$inst getName] ([$master getName]) in [join $places {, }]"
    }
  }
}
puts "channels [llength $channels], cells where none belong $misplaced"
if {$misplaced > 0} {
  fail "$misplaced standard cells in channels or over partitions"
}

# VERDICT
if {$failures > 0} {
  puts "CHANNELS FAIL: $failures findings"
  exit 1
}
puts "CHANNELS PASS"
