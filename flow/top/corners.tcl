source flow/platform.tcl
source flow/top/config.tcl

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# CORNERS
# As in the partition, setup closes at SS and hold at SS and FF, and TT gives the clock slew target. Each corner reads
# the partition's own timing view of that corner.
define_corners slow typical fast
foreach liberty [concat $liberty_lvt $liberty_slvt] {
  read_liberty -corner slow $liberty
}
read_liberty -corner slow $abstract_dir/${partition_master}_SS.lib
foreach {corner tag} {typical TT fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $abstract_dir/${partition_master}_$tag.lib
}

# PHYSICAL-ONLY CELLS
# Taps, fill and other cells without Liberty have no function, so netlists for simulation leave them out.
proc physical_only_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] == {}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
