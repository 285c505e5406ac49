#!/usr/bin/env bash
# Time-limited CI part
# Usage: run_part.sh NAME MINUTES LOG COMMAND...
set -uo pipefail
name=$1
minutes=$2
log=$3
shift 3

# Run the part in a process group of its own, so that the limit stops all it started
mkdir -p "$(dirname "$log")"
echo "$name: started, limit $minutes minutes, log in $log"
start=$SECONDS
timeout --kill-after=30 "${minutes}m" "$@" > "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))

# Report the end, with the log's tail where the part failed or ran out of time
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  tail -n 40 "$log"
  echo "$name: FAIL, stopped at the limit of $minutes minutes ($elapsed s), log in $log"
  exit 1
elif [ "$status" -ne 0 ]; then
  tail -n 40 "$log"
  echo "$name: FAIL, exit $status after $elapsed s, log in $log"
  exit 1
fi
tail -n 3 "$log"
echo "$name: passed in $elapsed s"
