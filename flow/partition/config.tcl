set design fgmx_partition
set clock_period_ps 909

# MACROS
set macro_masters {fakeram7_256x34 fakeram_256x64}
set liberty_macros {}
set lef_macros {}
foreach master $macro_masters {
  lappend liberty_macros $kit_lib_dir/$master.lib
  lappend lef_macros $platform_dir/lef/$master.lef
}

# The SRAM views are typical only and serve every corner, under the SDC's derate.
set corner_liberty_macros [dict create SS $liberty_macros TT $liberty_macros FF $liberty_macros]

# SYNTHESIS
# The SRAMs are cells of the netlist, and register names end in _reg.
set synthesis_liberty [concat $liberty_lvt $liberty_macros]
set mapping_liberty $synthesis_liberty
set blackbox_modules {}
set register_rename_options {-suffix _reg}

# CONSTRAINTS
set sdc_func constraints/fgmx_partition_func.sdc
set sdc_shift constraints/fgmx_partition_shift.sdc

# YIELD RULES
# Every sixth M6 track over the partition stays free for the top's own routing.
set reserved_track_layer M6
set reserved_track_every 6

# ROUTING LAYERS
# Signals route on M2 to M6 over M1 pins. Clock nets above the last buffer level take M5 and M6 only, which the clock tree stage applies.
set signal_layers M2-M6
set clock_trunk_layers M5-M6

# The platform estimates clock wires at 51 ohm/um. The tree is estimated on the trunk's M5, which has 19.
set clock_wire_layer M5
