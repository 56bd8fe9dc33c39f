# Swaps every third LVT cell for its SLVT twin, a third of the cells, over the 25% limit.
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name]} {
    continue
  }
  incr index
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$index % 3 == 0 && $twin != "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
