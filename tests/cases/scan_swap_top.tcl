# Swaps the scan inputs of the 10th and the 200th flop of the top's chain 33, which cuts the chain short and closes a loop; the top's scan shift simulation must fail on it.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set chain_file [open $::env(SCAN_CHAINS)]
set chain -1
set order {}
while {[gets $chain_file line] >= 0} {
  if {[lindex $line 0] == "chain"} {
    set chain [lindex $line 1]
  } elseif {$chain == 33} {
    lappend order $line
  }
}
close $chain_file

set first [[$block findInst [lindex $order 9]] findITerm SI]
set second [[$block findInst [lindex $order 199]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [lindex $order 9] and [lindex $order 199]"

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(SCAN_NETLIST)
