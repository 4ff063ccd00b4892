#!/bin/bash
# usage: handoff_read.sh LOG COMMAND...
# runs one read-back of a hand-off view and fails unless the command ends
# with READ OK and logs no error
set -u
log=$1
shift
mkdir -p "$(dirname "$log")"

timeout "${HANDOFF_TIMEOUT:-3600}" "$@" > "$log" 2>&1
status=$?

problem=""
if [ $status = 124 ]; then
  problem="timed out after ${HANDOFF_TIMEOUT:-3600} s"
elif [ $status != 0 ]; then
  problem="exited with $status"
elif grep -q -E 'ERROR|^Error|^FAIL' "$log"; then
  problem="errors in the log"
elif ! grep -q '^READ OK$' "$log"; then
  problem="stopped before its end"
fi
if [ -n "$problem" ]; then
  grep -m 5 -E 'ERROR|^Error|^FAIL' "$log"
  echo "handoff read $(basename "$log" .log): FAIL, $problem, see $log"
  exit 1
fi
echo "handoff read $(basename "$log" .log): OK"
