#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 tile|top [--db FILE | --netlist FILE] [--chains FILE]"
  echo "          [--tile-db FILE | --tile-netlist FILE] [--tile-chains FILE] [--out DIR] [--selftest-bad]"
  exit 2
}

level=${1:-}
[ "$level" = tile ] || [ "$level" = top ] || usage
shift

# defaults follow the flow's build folders
tile_build=build/shr_tile
db=build/shr_$level/3_place.odb
netlist=
chains=
tile_db=$tile_build/abstract/shr_tile_3_place.odb
tile_netlist=
tile_chains=$tile_build/reports/scan_chains.txt
out=build/scan_shift/$level
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift ;;
    --netlist) netlist=$2; db=; shift ;;
    --chains) chains=$2; shift ;;
    --tile-db) tile_db=$2; shift ;;
    --tile-netlist) tile_netlist=$2; tile_db=; shift ;;
    --tile-chains) tile_chains=$2; shift ;;
    --out) out=$2; shift ;;
    --selftest-bad) selftest=1 ;;
    *) usage ;;
  esac
  shift
done
[ -n "$chains" ] || chains=$(dirname "${db:-$netlist}")/reports/scan_chains.txt
[ $selftest = 1 ] && out=${out}_selftest
timeout_seconds=${SCAN_SHIFT_TIMEOUT:-3600}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
generator=tb/scan_shift_tb.py

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

# the folder is emptied first, so it must lie in the scan shift build area
case $(realpath -m "$out")/ in
  $(realpath -m build/scan_shift)/?*) rm -rf "$out"; mkdir -p "$out" ;;
  *) fail "$out is not inside build/scan_shift" ;;
esac
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# netlists
write_netlist() {
  local database=$1 target=$2
  [ -f "$database" ] || fail "database $database not found"
  command -v openroad > /dev/null || fail "openroad not found"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$database" "$target" > "$out/write_netlist.tcl"
  timeout 600 openroad -exit -no_init -threads 2 "$out/write_netlist.tcl" > "$target.log" 2>&1 \
    && [ -s "$target" ] || fail "netlist from $database not written, see $target.log"
}

if [ -n "$db" ]; then
  write_netlist "$db" "$out/$level.v"
else
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  cp "$netlist" "$out/$level.v"
fi
sources=("$out/$level.v")
tile_arguments=()
if [ $level = top ]; then
  if [ -n "$tile_db" ]; then
    write_netlist "$tile_db" "$out/tile.v"
  else
    [ -f "$tile_netlist" ] || fail "tile netlist $tile_netlist not found"
    cp "$tile_netlist" "$out/tile.v"
  fi
  sources+=("$out/tile.v" sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv)
  tile_arguments=(--tile-chains "$tile_chains")
fi

# broken copy for the negative test
if [ $selftest = 1 ]; then
  python3 $generator break --out "$out" --netlist "$out/$level.v" --out-netlist "$out/broken.v" \
    || fail "no link broken in the netlist"
  sources[0]=$out/broken.v
fi

# cell models
# The Liberty views are read at the typical corner, whose functions are those
# of every corner. read_liberty leaves the clock gate out, so its model comes
# from tb/cells, where the larger gates reuse the ICGx1 model.
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$kit/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz" "$kit/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    "$kit/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz" "$kit/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
    "$kit/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
script=
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "Liberty file $library not found"
  script+="read_liberty -ignore_miss_func -ignore_miss_dir $library; "
done
yosys -q -p "${script}write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models not written, see $out/cells.log"

# Taps, fillers and decaps have no function and get empty modules.
for master in $(awk '/^ [A-Za-z_][A-Za-z0-9_]* /{print $1}' "${sources[@]:0:2}" | sort -u \
    | grep -E '^(TAPCELL|FILLER|FILLCELL|DECAP)'); do
  grep -q "^module $master(" "$out/cells.v" || printf 'module %s();\nendmodule\n' "$master"
done > "$out/physical.v"

# testbench
python3 $generator testbench --out "$out" --netlist "$out/$level.v" --top shr_$level \
  --chains "$chains" "${tile_arguments[@]}" || exit 1

start=$SECONDS
if ! iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "$out/scan_shift_tb.sv" "${sources[@]}" \
    "$out/cells.v" tb/cells/ICG*.v "$out/physical.v" > "$out/build.log" 2>&1; then
  grep -i error "$out/build.log" | head -n 5
  fail "simulation build failed, see $out/build.log"
fi
if grep -q 'warning: Port' "$out/build.log"; then
  grep 'warning: Port' "$out/build.log" | head -n 5
  fail "port widths disagree, see $out/build.log"
fi
echo "build: $((SECONDS - start)) s"

start=$SECONDS
timeout "$timeout_seconds" vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
status=$?
[ $status = 124 ] && fail "simulation stopped after $timeout_seconds s"
[ $status = 0 ] || fail "simulation exited with $status, see $out/run.log"
echo "simulation: $((SECONDS - start)) s"

if [ $selftest = 0 ]; then
  python3 $generator check --out "$out" | tee "$out/result.txt"
  exit "${PIPESTATUS[0]}"
fi

# negative test
# Every case must make the check fail: the broken links, a wrong length for a
# chain that passes, and a missing chain report.
caught=0
python3 $generator check --out "$out" > "$out/broken.txt"
status=$?
grep -E '^scan_in\[[01]\] ' "$out/broken.txt"
tail -n 1 "$out/broken.txt"
[ $status != 0 ] && grep -q '^scan_in\[0\] .* output matches' "$out/broken.txt" && caught=$((caught + 1))
[ $status != 0 ] && grep -q '^scan_in\[1\] .* X on scan_out' "$out/broken.txt" && caught=$((caught + 1))

python3 $generator check --out "$out" --wrong-length 2 "$(awk 'NR == 3 {print $5 + 1}' "$out/broken.txt")" \
  > "$out/wrong_length.txt"
status=$?
grep '^scan_in\[2\] ' "$out/wrong_length.txt"
[ $status != 0 ] && grep -q '^scan_in\[2\] .* FAIL' "$out/wrong_length.txt" && caught=$((caught + 1))

python3 $generator testbench --out "$out" --netlist "$out/$level.v" --top shr_$level \
  --chains "$out/missing_scan_chains.txt" "${tile_arguments[@]}" > "$out/missing.txt"
status=$?
cat "$out/missing.txt"
[ $status != 0 ] && caught=$((caught + 1))

if [ $caught = 4 ]; then
  echo "scan shift selftest: PASS, the check failed on all 4 bad inputs"
  exit 0
fi
echo "scan shift selftest: FAIL, the check failed on only $caught of 4 bad inputs"
exit 1
