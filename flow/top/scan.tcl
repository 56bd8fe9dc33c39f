# SCAN FLOPS BY CLOCK
set clock_nets [dict create]
foreach clock {core_clk reg_clk} {
  dict set clock_nets [[$block findBTerm $clock] getNet] $clock
}
set flops [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_nets $clock_net]} {
    error "scan flop [$inst getName] is clocked by neither core_clk nor reg_clk"
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $clock_nets $clock_net] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan flops: [llength [dict get $flops core_clk]] on core_clk, [llength [dict get $flops reg_clk]] on reg_clk"

# CHAIN ORDER
# The scan ports are on the east edge at the spine. A chain runs west through the outer half of its flops and back east
# through the inner half, in bands across the spine that are walked alternately north and south. For n flops spread
# over an area A, bands of width sqrt(2 A / n) give the shortest such walk.
proc chain_order {chain_flops outer_side} {
  set chain_flops [lsort -integer -index 2 $chain_flops]
  set middle [expr {[llength $chain_flops] / 2}]
  set south_half [lrange $chain_flops 0 [expr {$middle - 1}]]
  set north_half [lrange $chain_flops $middle end]
  if {$outer_side == "north"} {
    set halves [list $north_half $south_half]
  } else {
    set halves [list $south_half $north_half]
  }
  set order {}
  foreach half $halves direction {-1 1} {
    set x_values {}
    set y_values {}
    foreach flop $half {
      lappend x_values [lindex $flop 1]
      lappend y_values [lindex $flop 2]
    }
    set area [expr {double([tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]) * \
      ([tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values])}]
    set band_width [expr {max(1, int(sqrt(2 * $area / [llength $half])))}]
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      set band [expr {$direction * ($x / $band_width)}]
      set across [expr {$band % 2 == 0 ? $y : -$y}]
      lappend keyed [list $inst $band $across]
    }
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Chains 32 and 33 share the core_clk flops at the median height of the spine, and chain 34 takes the reg_clk flops.
set core_flops [lsort -integer -index 2 [dict get $flops core_clk]]
set core_middle [expr {[llength $core_flops] / 2}]
set chains [dict create]
dict set chains 32 [chain_order [lrange $core_flops $core_middle end] north]
dict set chains 33 [chain_order [lrange $core_flops 0 [expr {$core_middle - 1}]] south]
dict set chains 34 [chain_order [dict get $flops reg_clk] north]

# SYNCHRONIZERS
# A synchronizer's first stage may feed only its second stage, so each second stage is taken out of its place and
# follows its first stage in the chain. No chain then ends on a first stage, and the shift path adds no other load.
# Synthesis renames the second stage after the net that it drives, so it is found as the flop whose D the first
# stage reaches through inverters and buffers alone.
proc next_flops {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] == "D"} {
          lappend found $inst
        } elseif {[regexp {^(INV|BUF)} $master_name] && [$iterm isInputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

set second_stages [dict create]
foreach {chain order} $chains {
  foreach inst $order {
    if {![regexp {_sync\.stage1} [$inst getName]]} {
      continue
    }
    set second [next_flops $inst]
    if {[llength $second] != 1} {
      error "[$inst getName] reaches [llength $second] flops, where a synchronizer's first stage reaches its second alone"
    }
    dict set second_stages $inst [lindex $second 0]
    puts "[$inst getName] -> [[lindex $second 0] getName]"
  }
}
set moved [dict values $second_stages]
foreach chain [dict keys $chains] {
  set order {}
  foreach inst [dict get $chains $chain] {
    if {[lsearch -exact $moved $inst] >= 0} {
      continue
    }
    lappend order $inst
    if {[dict exists $second_stages $inst]} {
      lappend order [dict get $second_stages $inst]
    }
  }
  dict set chains $chain $order
}
puts "synchronizer second stages moved behind their first stages: [dict size $second_stages]"

# PORT BUFFERS
set buffer_master [[ord::get_db] findMaster $buffer_cell]

# The top's netlist has its ports split into bits, and their names keep the escaped brackets.
proc port_bit {name index} {
  set block [ord::get_db_block]
  foreach candidate [list "$name\\\[$index\\\]" "$name\[$index\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm != "NULL"} {
      return $bterm
    }
  }
  error "no port $name\[$index\]"
}

# PARTITION CHAINS
# Chain 4p+k is chain k of partition p, wired straight from scan_in to the partition and from the partition to
# scan_out. Functional mode holds scan_in by case analysis, so placement gave those ports no buffer, and each gets one
# here, as every port that switches in some mode needs.
set partition_chains 0
for {set chain 0} {$chain < 32} {incr chain} {
  set partition [$block findInst "u_partition_[expr {$chain / 4}]"]
  set partition_in [$partition findITerm "scan_in\[[expr {$chain % 4}]\]"]
  set partition_out [$partition findITerm "scan_out\[[expr {$chain % 4}]\]"]
  set scan_in [port_bit scan_in $chain]
  set scan_out [port_bit scan_out $chain]
  if {[$partition_in getNet] == [$scan_in getNet]} {
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    place_at_pin $in_buffer $scan_in
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    $partition_in disconnect
    $partition_in connect $buffered
    [$in_buffer findITerm A] connect [$scan_in getNet]
    [$in_buffer findITerm Y] connect $buffered
  }
  set out_driver [net_driver [$scan_out getNet]]
  while {$out_driver != "NULL" && [string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    set out_driver [net_driver [[[$out_driver getInst] findITerm A] getNet]]
  }
  if {$out_driver != $partition_out} {
    error "scan_out\[$chain\] is not driven from its partition through buffers alone"
  }
  incr partition_chains
}
puts "partition chains wired straight to the block's scan ports: $partition_chains"

# STITCHING
# The RTL ties scan_out[34:32] to one constant net, whose port buffers are taken over by the chains and whose tie cell
# goes once it drives nothing.
set chain_file [open $build_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set scan_in [port_bit scan_in $chain]
  set scan_out [port_bit scan_out $chain]

  set previous [buffer_scan_input $scan_in $chain]

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order]"
  set previous [link_scan_flops $chain_file $previous $order]

  set out_net [$scan_out getNet]
  set out_driver [net_driver $out_net]
  if {$out_driver != "NULL" && [string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    set out_buffer [$out_driver getInst]
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
  } else {
    set tie_net $out_net
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $scan_out connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    place_at_pin $out_buffer $scan_out
    [$out_buffer findITerm Y] connect $out_net
  }
  [$out_buffer findITerm A] connect $previous
  if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    puts "removed [$tie getName], which no longer drives anything"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "chain $chain: [llength $order] flops"
}
close $chain_file
