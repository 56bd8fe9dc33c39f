yosys -import

set build_dir $::env(BUILD_DIR)
source flow/platform.tcl
source flow/top/config.tcl

# READ
foreach liberty [concat $liberty_lvt $liberty_partition_memories] {
  read_liberty -overwrite -setattr liberty_cell -lib $liberty
}

# The partition is hardened on its own. Its RTL is read only for its ports and stays an empty instance here.
read_slang -D SYNTHESIS --ignore-assertions --top $design --blackboxed-module $partition_master {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# No adder map and no generic ABC run, as in the partition.
synth -top $design -flatten -noabc
opt_clean -purge

# The partition is placed as a macro, so its instances carry no parameters into the netlist.
setparam -unset CLIENTS t:$partition_master

# REGISTER NAMES
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# FLOPS
set liberty_args {}
foreach liberty $liberty_lvt {
  lappend liberty_args -liberty $liberty
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty_sequential_lvt {*}$dont_use_args
opt

# LOGIC
set abc_constraints $build_dir/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell $buffer_cell"
puts $constraints_file "set_load 3.898"
close $constraints_file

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
