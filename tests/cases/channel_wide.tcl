# Moves partition 2 four microns east, which widens its west channel past 10 um, and puts a buffer in the channel between partitions 5 and 6.
set block [ord::get_db_block]
set partition [$block findInst u_partition_2]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y

set west [[$block findInst u_partition_5] getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] channel_intruder]
$buffer setLocation [expr {[$west xMax] + [ord::microns_to_dbu 2.0]}] [expr {([$west yMin] + [$west yMax]) / 2}]
$buffer setPlacementStatus PLACED
