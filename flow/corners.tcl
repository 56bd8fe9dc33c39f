source flow/platform.tcl
source flow/$level/config.tcl

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# CORNERS
# Setup closes at SS and hold at SS and FF, so the stages from scan on carry both. TT gives the clock tree's insertion and slew targets. The SRAM views are typical only and serve every corner, under the SDC's derate.
define_corners slow typical fast
foreach liberty [concat $liberty_lvt $liberty_slvt $liberty_macros] {
  read_liberty -corner slow $liberty
}
foreach {corner tag} {typical TT fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach liberty $liberty_macros {
    read_liberty -corner $corner $liberty
  }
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
