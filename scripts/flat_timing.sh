#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh slack|clock --corner slow|fast [inputs] [options]

inputs, by sign-off output folder (layout/final.v, parasitics/SS.spef or FF.spef):
  --top-out DIR --tile-out DIR
or by file:
  --top NETLIST --tile NETLIST [--top-spef SPEF] [--tile-spef SPEF]

options:
  --sdc FILE             default flow/constraints/shr_top_func.sdc
  --out DIR              default build/flat/CORNER
  --ideal                slack only: clocks left ideal, for databases without a tree
  --min-slack PS         slack: least slack of every group (default 0)
  --max-insertion PS     clock: default 595
  --max-skew PS          clock: default 100
  --threads N            default 2
  --timeout MINUTES      default 60
EOF
  exit 2
}

report=${1:-}
case "$report" in
  slack) script=$root/scripts/flat_timing.tcl; name=flat_timing ;;
  clock) script=$root/scripts/clock_tree_report.tcl; name=clock_tree ;;
  *) usage ;;
esac
shift

corner=""
top_out=""
tile_out=""
top=""
tile=""
top_spef=""
tile_spef=""
sdc=$root/flow/constraints/shr_top_func.sdc
out=""
ideal=0
min_slack=0
max_insertion=595
max_skew=100
threads=2
timeout_minutes=60
while [ $# -gt 0 ]; do
  case "$1" in
    --corner) corner=$2; shift ;;
    --top-out) top_out=$2; shift ;;
    --tile-out) tile_out=$2; shift ;;
    --top) top=$2; shift ;;
    --tile) tile=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --tile-spef) tile_spef=$2; shift ;;
    --sdc) sdc=$2; shift ;;
    --out) out=$2; shift ;;
    --ideal) ideal=1 ;;
    --min-slack) min_slack=$2; shift ;;
    --max-insertion) max_insertion=$2; shift ;;
    --max-skew) max_skew=$2; shift ;;
    --threads) threads=$2; shift ;;
    --timeout) timeout_minutes=$2; shift ;;
    *) usage ;;
  esac
  shift
done

fail() {
  echo "$name $corner: FAIL, $1"
  exit 1
}

case "$corner" in
  slow) lib_list=CELL_LIBS_slow ;;
  fast) lib_list=CELL_LIBS_fast ;;
  *) usage ;;
esac
[ "$report" = clock ] && [ $ideal = 1 ] && fail "a clock tree report needs propagated clocks"

# a sign-off folder gives the netlist and the corner's SPEF, both required;
# its SPEF files are named by the kit's corner (SS, FF)
case "$corner" in
  slow) extraction=SS ;;
  fast) extraction=FF ;;
esac
if [ -n "$top_out" ]; then
  top=$top_out/layout/final.v
  top_spef=$top_out/parasitics/$extraction.spef
fi
if [ -n "$tile_out" ]; then
  tile=$tile_out/layout/final.v
  tile_spef=$tile_out/parasitics/$extraction.spef
fi
[ -n "$top" ] && [ -n "$tile" ] || usage
for file in "$top" "$tile" "$sdc" $top_spef $tile_spef; do
  [ -f "$file" ] || fail "$file not found"
done
command -v sta > /dev/null || fail "sta not found"

# the corner's libraries as the flow reads them, without the tile's view
print_make() {
  make -s --no-print-directory -f "$root/flow/top.mk" --eval 'print-%: ; @echo $($*)' "print-$1"
}
cell_libs=$(print_make $lib_list)
memory_libs=$(print_make MEMORY_LIBS)
[ -n "$cell_libs" ] && [ -n "$memory_libs" ] || fail "no library list from flow/top.mk"
for file in $cell_libs $memory_libs; do
  [ -f "$file" ] || fail "$file not found"
done

out=${out:-$root/build/flat/$corner}
mkdir -p "$out"
log=$out/${name}_$corner.log
rm -f "$out/${name}_$corner.txt"

start=$(date +%s)
FLAT_CORNER=$corner FLAT_OUT=$out FLAT_IDEAL=$ideal FLAT_SDC=$sdc \
FLAT_TOP_NETLIST=$top FLAT_TILE_NETLIST=$tile FLAT_TOP_SPEF=$top_spef FLAT_TILE_SPEF=$tile_spef \
FLAT_CELL_LIBS=$cell_libs FLAT_MEMORY_LIBS=$memory_libs FLAT_MIN_SLACK=$min_slack \
FLAT_MAX_INSERTION=$max_insertion FLAT_MAX_SKEW=$max_skew \
  timeout "${timeout_minutes}m" sta -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

summary=$out/${name}_$corner.txt
if [ $status -eq 124 ]; then
  fail "timed out after $timeout_minutes minutes, see $log"
elif [ ! -f "$summary" ]; then
  grep -m 3 '^Error' "$log"
  fail "sta stopped with status $status before the summary, see $log"
fi
cat "$summary"
echo "run time ${seconds} s, log $log"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$summary")" != PASS ]; then
  echo "$name $corner: FAIL"
  exit 1
fi
if [ $ideal = 1 ]; then
  echo "$name $corner: PASS with ideal clocks, not a sign-off result"
else
  echo "$name $corner: PASS"
fi
