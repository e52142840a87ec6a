#!/bin/sh
# Logged tool run
set -u

log=$1
shift
mkdir -p "$(dirname "$log")"
echo "run: $* > $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Show the end of the log when the tool fails
if [ $status -ne 0 ]; then
  tail -n 40 "$log"
  echo "run: failed with status $status after ${seconds} s, see $log" >&2
  exit $status
fi
echo "run: done in ${seconds} s"
