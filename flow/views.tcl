source flow/platform.tcl
source flow/$level/config.tcl

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

foreach liberty [concat $liberty_lvt $liberty_slvt $liberty_macros] {
  read_liberty $liberty
}
