yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/platform.tcl
source flow/$level/config.tcl

# READ
foreach liberty $synthesis_liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $liberty
}

set blackbox_args {}
foreach module $blackbox_modules {
  lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$blackbox_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Neither the kit's adder map nor a generic ABC run: arithmetic reaches the cell mapping as plain gates, which maps faster logic at this clock than FAx1 and HAxp5.
synth -top $design -flatten -noabc
opt_clean -purge

# A hardened module is placed as a macro, so its instances carry no parameters into the netlist.
foreach module $blackbox_modules {
  setparam -unset CLIENTS t:$module
}

# REGISTER NAMES
splitnets
yosys rename -wire {*}$register_rename_options {t:$_*DFF*}
yosys rename -wire {*}$register_rename_options {t:$_*DLATCH*}

# FLOPS
set liberty_args {}
foreach liberty $mapping_liberty {
  lappend liberty_args -liberty $liberty
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty_sequential_lvt {*}$dont_use_args
opt

# LOGIC
# ABC sizes against a BUFx2 driver and a load of four BUFx2 inputs, as the kit flow does.
set abc_constraints $build_dir/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell $buffer_cell"
puts $constraints_file "set_load 3.898"
close $constraints_file

# The kit flow's abc_area.script maps for delay (map -B 0.9, then buffering and sizing) against the clock period.
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $abc_constraints -D $clock_period_ps
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# REPORT
check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
