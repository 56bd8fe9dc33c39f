set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/views.tcl

# LEF
read_lef $lef_tech
foreach lef [concat $lef_cells $lef_macros] {
  read_lef $lef
}

# NETLIST AND CONSTRAINTS
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_func

# DIE, ROWS AND MACROS
source flow/$level/floorplan.tcl
source $platform_dir/openRoad/make_tracks.tcl

# TAPS
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_row_halo_x
set ::env(MACRO_ROWS_HALO_Y) $macro_row_halo_y
source $platform_dir/openRoad/tapcell.tcl

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its drive with the same D, CLK and QN, so placement and timing see scan flops. SI stays on the flop's own QN until the chains are stitched, which keeps tie nets out of placement.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name match drive suffix]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable_net
  [$flop findITerm SI] connect [dict get $nets QN]
  incr scan_count
}
puts "scan flops $scan_count"

# PINS
source flow/$level/pins.tcl

# REPORT
report_design_area
write_db $build_dir/floorplan.odb
