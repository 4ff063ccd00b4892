#!/bin/bash
set -u
cd "$(dirname "$0")/.."

rtl=${SHR_RTL:-rtl}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
out=build/bench/xcheck
mkdir -p "$out"

if [ ! -f "$kit" ]; then
  echo "xcheck: FAIL, kit cell models not found at $kit"
  exit 1
fi

# library search leaves package parameters unbound in Icarus, so every source is named
sources=$(ls "$rtl"/*.sv sim/*.sv sim/*.v 2>/dev/null | grep -v '/shr_pkg\.sv$')

# extra arguments go to iverilog, for example -DXCHECK_FLOAT_RET_READY
if ! iverilog -g2012 -s shr_xcheck_tb -o "$out/xcheck.vvp" "$@" \
    rtl/shr_pkg.sv $sources tb/shr_xcheck_tb.sv "$kit" > "$out/build.log" 2>&1; then
  echo "xcheck: FAIL, build failed, see $out/build.log"
  grep -i error "$out/build.log" | head -n 5
  exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
last=$(grep -v 'finish called' "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/run.log"; then
  echo "xcheck: FAIL, see $out/run.log"
  grep "BENCH FAIL" "$out/run.log" | head -n 5
  exit 1
fi
grep "^bench:" "$out/run.log"
echo "xcheck: pass"
