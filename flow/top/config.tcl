set design fgmx_top
set clock_period_ps 909

# PARTITION
# The partition comes in as the abstract that flow/abstract.tcl writes, one Liberty view per corner.
set partition_master fgmx_partition
set abstract_dir build/top/abstract
set lef_macros [list $abstract_dir/$partition_master.lef]
set liberty_macros [list $abstract_dir/${partition_master}_SS.lib]
set corner_liberty_macros [dict create \
  SS [list $abstract_dir/${partition_master}_SS.lib] \
  TT [list $abstract_dir/${partition_master}_TT.lib] \
  FF [list $abstract_dir/${partition_master}_FF.lib]]

# SYNTHESIS
# The partition is hardened on its own. Its RTL is read only for its ports and stays an empty instance, and the
# SRAMs that it refers to are read only as cells. Register cells keep the yosys suffix, their cell type.
set synthesis_liberty [concat $liberty_lvt $kit_lib_dir/fakeram7_256x34.lib $kit_lib_dir/fakeram_256x64.lib]
set mapping_liberty $liberty_lvt
set blackbox_modules [list $partition_master]
set register_rename_options {}

# CONSTRAINTS
set sdc_func constraints/fgmx_top_func.sdc
set sdc_shift constraints/fgmx_top_shift.sdc

# YIELD RULES
set reserved_track_layer M7
set reserved_track_every 4

# ROUTING LAYERS
# Signals route on M2 to M7 over M1 pins. Clock nets above the last buffer level take M6 and M7 only, which the
# clock tree stage applies.
set signal_layers M2-M7
set clock_trunk_layers M6-M7

# The tree is estimated with M6's resistance rather than the platform's 51 ohm/um.
set clock_wire_layer M6
