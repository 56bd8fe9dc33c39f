source flow/platform.tcl
source flow/$level/config.tcl

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# CORNERS
# Setup closes at SS and hold at SS and FF, so the stages from scan on carry both. The SRAM views are typical only and serve both corners, under the SDC's derate.
set liberty_fast {}
foreach vt {LVT SLVT} {
  lappend liberty_fast \
    $kit_lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $kit_lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

define_corners slow fast
foreach liberty [concat $liberty_lvt $liberty_slvt $liberty_macros] {
  read_liberty -corner slow $liberty
}
foreach liberty [concat $liberty_fast $liberty_macros] {
  read_liberty -corner fast $liberty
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
