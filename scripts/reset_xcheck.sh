#!/bin/sh
set -e

# --damaged runs the failing case, with the reset of the west-edge line calendar counter removed.
work=build/xcheck
damaged=0
if [ "$1" = "--damaged" ]; then
  damaged=1
  work=build/xcheck/damaged
fi
mkdir -p "$work"
log=$work/reset_xcheck.log
rm -f "$log"

# TOOLS
# Icarus 12 builds the bench but had not finished its simulation after five minutes, so version 13 is required.
for tool in iverilog vvp perl; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL $tool not found" | tee "$log"
    exit 1
  fi
done
for tool in iverilog vvp; do
  major=$($tool -V 2>&1 | sed -n 's/.*version \([0-9]*\)\..*/\1/p' | head -1)
  if [ -z "$major" ] || [ "$major" -lt 13 ]; then
    echo "XCHECK FAIL $tool $(command -v $tool) is not Icarus 13 or later" | tee "$log"
    exit 1
  fi
done

# SOURCES
sources=$(grep -o '"rtl/[^"]*"' designs/fgmx_top.json | tr -d '"')
if [ "$damaged" = 1 ]; then
  perl -0pe "s/if \(!west_reset_n\) begin\n\s*cycle <= '0;\n\s*end else if \(cycle == 4'd13\)/if (cycle == 4'd13)/" \
    rtl/top/line_tx_scheduler.sv > "$work/line_tx_scheduler.sv"
  if cmp -s rtl/top/line_tx_scheduler.sv "$work/line_tx_scheduler.sv"; then
    echo "XCHECK FAIL the damaged copy of line_tx_scheduler.sv equals the original" | tee "$log"
    exit 1
  fi
  sources=$(echo "$sources" | sed "s#rtl/top/line_tx_scheduler.sv#$work/line_tx_scheduler.sv#")
fi

# BUILD
# Concurrent assertions are skipped, since Icarus does not support them. The immediate ones run.
if ! iverilog -g2012 -gsupported-assertions -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
  $sources tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x34.v tb/models/fakeram_256x64.v \
  tests/reset_xcheck_tb.sv > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "XCHECK FAIL compile error" | tee "$log"
  exit 1
fi

# SIMULATION
timeout 900 vvp -n "$work/reset_xcheck.vvp" > "$log" 2>&1 || true
grep "^XCHECK\|^ERROR" "$log" | head -40
if ! grep -q "^XCHECK END" "$log"; then
  echo "XCHECK FAIL the simulation did not reach its end"
  exit 1
fi
if grep -q "^ERROR" "$log"; then
  echo "XCHECK FAIL an RTL assertion failed"
  exit 1
fi
grep -q "^XCHECK PASS" "$log"
