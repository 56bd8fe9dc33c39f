#!/bin/sh
set -e

# SCAN_DAMAGE names a script that edits the stitched database before the netlist is written, for the failing case.
# SCAN_STAGE names the stage whose database, netlist and chain list are simulated, where a later stage stitches again.
build_dir=${SCAN_DIR:-build/partition}
stage=${SCAN_STAGE:-scan}
netlist=$build_dir/$stage.v
chains=$build_dir/${stage}_chains.txt
work=$build_dir/scan_sim
if [ -n "$SCAN_DAMAGE" ]; then
  work=$build_dir/scan_sim_damaged
fi
mkdir -p "$work"
kit_lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# CELL MODELS
# Yosys builds each cell's function from the SS Liberty. It leaves out the clock gate, whose latch the model in tb/models gives.
libraries=""
for vt in LVT SLVT; do
  libraries="$libraries $kit_lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libraries="$libraries $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libraries="$libraries $kit_lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libraries="$libraries $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libraries="$libraries $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
read_commands=""
for library in $libraries; do
  read_commands="$read_commands read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$work/cells.log" -p "$read_commands write_verilog -noattr $work/cells.v"

# DAMAGED COPY
if [ -n "$SCAN_DAMAGE" ]; then
  SCAN_ODB=$build_dir/$stage.odb SCAN_CHAINS=$chains SCAN_NETLIST=$work/scan.v \
    openroad -no_init -exit -log "$work/damage.log" "$SCAN_DAMAGE"
  netlist=$work/scan.v
fi

# SHIFT
# Verilator builds the flat netlist in about a minute and shifts it in well under a second, where Icarus took over ten minutes.
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $6 }' "$chains")
verilator --binary --timing -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -Mdir "$work/obj" \
  tests/scan_shift_tb.sv "$netlist" "$work/cells.v" \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x34.v tb/models/fakeram_256x64.v > "$work/build.log" 2>&1
"$work/obj/Vscan_shift_tb" $lengths +seed=7 | tee "$work/scan_shift.log"
grep -q "^SCAN PASS" "$work/scan_shift.log"
