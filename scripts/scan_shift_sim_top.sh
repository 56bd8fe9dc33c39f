#!/bin/sh
set -e

# SCAN_DAMAGE names a script that edits the stitched database before the netlist is written, for the failing case.
build_dir=${SCAN_DIR:-build/top}
netlist=$build_dir/scan.v
chains=$build_dir/scan_chains.txt
work=$build_dir/scan_sim
if [ -n "$SCAN_DAMAGE" ]; then
  work=$build_dir/scan_sim_damaged
fi
mkdir -p "$work"
kit_lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# CELL MODELS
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
  SCAN_ODB=$build_dir/scan.odb SCAN_CHAINS=$chains SCAN_NETLIST=$work/scan.v LEVEL=top BUILD_DIR=$build_dir \
    openroad -no_init -exit -log "$work/damage.log" "$SCAN_DAMAGE"
  netlist=$work/scan.v
fi

# CHAIN LENGTHS
# The top's own chains come from its chain file. Each partition chain runs through the partition's scan-only model,
# whose chains are two stages long, so that chain 4p+k shows whether scan_in and scan_out reach the partition directly.
partition_length=2
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $6 }' "$chains")
chain=0
while [ $chain -lt 32 ]; do
  lengths="$lengths +length$chain=$partition_length"
  chain=$((chain + 1))
done

# SCAN PORTS
# The scan stage that both levels share (97b0d38) writes the scan ports as 35-bit buses, and the bench connects
# them as such. A netlist that declares them otherwise stops the run here.
if ! grep -q "^ *input \[34:0\] scan_in;" "$netlist" || ! grep -q "^ *output \[34:0\] scan_out;" "$netlist"; then
  echo "SCAN FAIL: $netlist does not declare scan_in and scan_out as 35-bit buses" | tee "$work/scan_shift.log"
  exit 1
fi
echo "    .scan_in(scan_in)," > "$work/scan_ports.svh"
echo "    .scan_out(scan_out)," >> "$work/scan_ports.svh"

# SHIFT
verilator --binary --timing -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_top_tb -Mdir "$work/obj" -I"$work" \
  rtl/common/fgmx_pkg.sv tests/scan_shift_top_tb.sv tests/scan_partition_stub.sv "$netlist" "$work/cells.v" \
  tb/models/ICGx1_ASAP7_75t_L.v > "$work/build.log" 2>&1
"$work/obj/Vscan_shift_top_tb" $lengths +seed=7 | tee "$work/scan_shift.log"
grep -q "^SCAN PASS" "$work/scan_shift.log"
