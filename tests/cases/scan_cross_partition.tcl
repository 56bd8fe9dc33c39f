# Crosses the scan inputs of chains 1 and 2 of partition 5 (block chains 21 and 22) at the partition's pins; the top's scan shift simulation must fail on it.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set partition [$block findInst u_partition_5]
set first [$partition findITerm "scan_in\[1\]"]
set second [$partition findITerm "scan_in\[2\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "crossed scan_in\[1\] and scan_in\[2\] of [$partition getName]"

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(SCAN_NETLIST)
