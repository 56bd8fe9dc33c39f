set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/views.tcl
read_db $build_dir/global_place.odb
source $platform_dir/setRC.tcl
read_sdc $sdc_func

# CELL CHOICE
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
source flow/padding.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# SLVT is free here only; its share of cells is counted against the specification's limit.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source flow/report.tcl

write_db $build_dir/place.odb
write_def $build_dir/place.def
