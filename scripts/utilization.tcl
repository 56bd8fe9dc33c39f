set level partition
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set odb_file build/$level/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
if {![file exists $odb_file]} {
  puts "UTILIZATION FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) != ""} {
  source $::env(CHECK_DAMAGE)
}

# TARGET
# The specification's partition utilization is 56%, reached by the routed partition. The top has no target.
set targets [dict create partition 56.0]

# AREAS
# Standard cells count except fill and decap, taps included. Padding is free space and not counted. Macros (SRAMs in
# a partition, partitions at the top) leave the denominator; their halos, the channels and blockages stay in it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu_area}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu_area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master isFiller] || [string match -nocase *DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
if {$cells == 0 || $core_area <= $macro_area} {
  puts "UTILIZATION FAIL: $cells cells, core $core_area um2, macros $macro_area um2"
  exit 1
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# ROW AREA
# The rows leave out the macros and their halos, so this density is what placement sees. It is not the specification's figure.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu_area}]
}

puts "utilization of $odb_file, level $level"
puts [format "core %.1f um2, %d macros %.1f um2, %d cells %.1f um2" $core_area $macros $macro_area $cells $cell_area]
puts [format "utilization %.2f%% (cells over the core less the macros)" $utilization]
puts [format "density over the rows %.2f%% of %.1f um2" [expr {100.0 * $cell_area / $row_area}] $row_area]

# VERDICT
if {![dict exists $targets $level]} {
  puts "UTILIZATION PASS (no target at this level, figure only)"
  exit 0
}
set target [dict get $targets $level]
if {$utilization < $target} {
  puts [format "UTILIZATION FAIL: %.2f%% is under the target of %.1f%%" $utilization $target]
  exit 1
}
puts [format "UTILIZATION PASS: %.2f%% reaches the target of %.1f%%" $utilization $target]
