set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/corners.tcl
read_db $build_dir/$::env(FINAL_SOURCE).odb
source $platform_dir/setRC.tcl

# FILL
# Every empty site takes filler, the padding sites included, so each row is filled end to end. The SLVT cells' rows need the SLVT fillers, whose implant matches theirs.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/final.v

# PARASITICS
# The kit has one set of extraction rules. Each corner reads the SPEF itself, since a single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, so the SDC follows the parasitics.
set ::clock_tree_built 1
read_sdc $sdc_func

# REPORT
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/partition/stage_report.tcl
