#!/bin/bash
set -u
cd "$(dirname "$0")/.."

rtl=${SHR_RTL:-rtl}
cases=${SHR_CASES:-tests/cases}
out=build/bench/tile
mkdir -p "$out"

failed=0
for footprint in 3 4 5; do
  log="$out/f$footprint.log"
  if ! verilator --binary --timing -j 2 -Wno-fatal --top-module shr_tile_tb -GFOOTPRINT=$footprint \
      -Mdir "$out/obj_f$footprint" -o shr_tile_tb \
      -y "$rtl" -y rtl -y tb/cells +libext+.sv+.v \
      rtl/shr_pkg.sv tb/shr_tile_tb.sv > "$out/f$footprint.build.log" 2>&1; then
    echo "FOOTPRINT $footprint: build failed, see $out/f$footprint.build.log"
    failed=1
    continue
  fi

  "$out/obj_f$footprint/shr_tile_tb" +case_dir="$cases" +period_ns=0.943 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "FOOTPRINT $footprint: pass"
  else
    echo "FOOTPRINT $footprint: FAIL, see $log"
    grep -E 'BENCH FAIL|%Error' "$log" | head -n 5
    failed=1
  fi
done

exit $failed
