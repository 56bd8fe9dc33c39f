# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan flops [llength $flops]"

# CHAIN ORDER
# Four strips of equal flop count from west to east, one chain each. A chain runs north through the west half of its strip and back south through the east half, in bands of eight rows walked alternately east and west, so both of its ends lie at the spine edge beside the scan pins.
set chain_count 4
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set chains [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $flop_count / $chain_count}]
  set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order {}
  foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] direction {1 -1} {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      set band [expr {$y / $band_height}]
      set along [expr {$band % 2 == 0 ? $x : -$x}]
      lappend keyed [list $inst [expr {$direction * $band}] $along]
    }
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }
  dict set chains $k $order
}

# PORT BUFFERS
# The RTL ties every scan_out to one constant net, which keeps the tie cell's other loads.
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set tie_net [[$block findBTerm "scan_out\[0\]"] getNet]
if {[$tie_net getName] == "scan_out\[0\]"} {
  $tie_net rename scan_out_tie
}

# STITCHING
set chain_file [open $build_dir/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set previous [buffer_scan_input $scan_in $k]

  set order [dict get $chains $k]
  puts $chain_file "chain $k scan_in\[$k\] scan_out\[$k\] flops [llength $order]"
  set previous [link_scan_flops $chain_file $previous $order]

  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
  $scan_out connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  place_at_pin $out_buffer $scan_out
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  puts "chain $k: [llength $order] flops"
}
close $chain_file
