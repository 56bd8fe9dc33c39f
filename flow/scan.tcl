set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/corners.tcl
read_db $build_dir/place.odb
source $platform_dir/setRC.tcl
read_sdc $sdc_func

# PORT BUFFERS
proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc buffer_scan_input {scan_in chain} {
  set block [ord::get_db_block]
  set in_net [$scan_in getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] scan_in_buffer_$chain]
  place_at_pin $in_buffer $scan_in
  [$in_buffer findITerm A] connect $in_net
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm Y] connect $buffered
  return $buffered
}

# CHAIN LINKS
# SDFH has only QN, so each flop inverts the chain; the shift simulation accounts for the parity, and the netlist
# carries no inverters.
proc link_scan_flops {chain_file previous flops} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] == "NULL"} {
      $qn connect [odb::dbNet_create [ord::get_db_block] [$flop getName]_qn]
    }
    set previous [$qn getNet]
    puts $chain_file [$flop getName]
  }
  return $previous
}

# CHAINS
# The level's chains are ordered and stitched in flow/$level/scan.tcl, which leaves the order of each in a dict.
set block [ord::get_db_block]
source flow/$level/scan.tcl

# LEGALIZATION
source flow/padding.tcl
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set wire_length 0
foreach {chain order} $chains {
  set previous {}
  foreach flop $order {
    set box [$flop getBBox]
    set point [list [$box xMin] [$box yMin]]
    if {$previous != {}} {
      set wire_length [expr {$wire_length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
}
puts [format "scan chain length between flops %.0f um" [ord::dbu_to_microns $wire_length]]
source flow/$level/stage_report.tcl

write_db $build_dir/scan.odb
write_verilog -remove_cells [physical_only_masters] $build_dir/scan.v
