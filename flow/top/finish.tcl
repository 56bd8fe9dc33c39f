set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/corners.tcl
read_db $build_dir/$::env(FINAL_SOURCE).odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so the three corners' SPEF files hold the same extraction under each
# corner's name. Each corner reads its own file, since a single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner tag} {slow SS typical TT fast FF} {
  write_spef $build_dir/final_$tag.spef
  read_spef -corner $corner $build_dir/final_$tag.spef
}

# CONSTRAINTS
# As sign-off and the ECO rounds read them: the port budgets take their reference register from the clock arrivals
# when the SDC is read, so the SDC comes after the SPEF, which is read again after it. Read the other way round, T12's
# report gave -3.6 ps of setup where sign-off gave +0.9 ps.
read_sdc $sdc_func
foreach {corner tag} {slow SS typical TT fast FF} {
  read_spef -corner $corner $build_dir/final_$tag.spef
}

# REPORT
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/top/stage_report.tcl
