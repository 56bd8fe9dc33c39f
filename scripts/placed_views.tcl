set level $::env(LEVEL)
set odb_file $::env(VIEW_ODB)
set out_dir $::env(VIEW_DIR)
source flow/platform.tcl
source flow/$level/config.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# NETLIST AND ESTIMATED PARASITICS
# Flat timing needs a netlist and a SPEF of each level before either is routed. The SPEF holds the platform's
# placement estimate, for trials of the flat timing only.
foreach liberty [concat $liberty_lvt $liberty_slvt] {
  read_liberty $liberty
}
if {$level == "partition"} {
  foreach liberty $liberty_macros {
    read_liberty $liberty
  }
}
read_db $odb_file
source $platform_dir/setRC.tcl
file mkdir $out_dir
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out_dir/$level.v
estimate_parasitics -placement -spef_file $out_dir/$level.spef
puts "wrote $out_dir/$level.v and $out_dir/$level.spef from $odb_file"
