# TIMING
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1

# WORST PATHS
# Logic depth counts the cells between start and end point, the launching register left out.
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] == "output"} {
      incr depth
    }
  }
  set startpoint [get_property $path_end startpoint]
  if {![sta::Pin_is_top_level_port $startpoint]} {
    incr depth -1
  }
  puts [format "path %s -> %s slack %.1f depth %d" [get_full_name $startpoint] [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $depth]
}

# CELLS AND UTILIZATION
# Utilization counts every standard cell but fill and decap, taps included and padding not, over the core less the macros; halos stay in the denominator.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0
set cell_area 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "cells %d, cell area %.1f um2, SLVT %d (%.1f%%)" $cell_count [expr {$cell_area / $dbu_area}] $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
puts [format "utilization %.1f%% of %.1f um2 (core %.1f um2 less macros %.1f um2)" [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {($core_area - $macro_area) / $dbu_area}] [expr {$core_area / $dbu_area}] [expr {$macro_area / $dbu_area}]]
