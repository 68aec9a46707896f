#!/usr/bin/env bash
# LOG SCOPE COMMAND...
# Runs a report script into LOG and prints its result lines. A script that
# stops before its summary line gets a FAIL line here.
set -uo pipefail

log=$1
scope=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|INFO) |: (every item passed|failed items: [0-9]+)$' "$log"
if [ $status -ne 0 ] && ! grep -qE ': failed items: [0-9]+$' "$log"; then
  printf "FAIL %-22s %-30s %s\n" "$scope" "script" "stopped with status $status: $(grep -iE 'error' "$log" | tail -n 1)"
fi
if [ $status -eq 0 ] && ! grep -qE ': every item passed$' "$log"; then
  printf "FAIL %-22s %-30s %s\n" "$scope" "script" "ended without a result, see $log"
  status=1
fi
exit $status
