#!/usr/bin/env bash
# Run one hand-off check and judge it

set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: run_check.sh NAME LOG COMMAND..." >&2
  exit 2
fi
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Pass only on a clean exit and the check's own pass line
echo "$name: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
grep -E "^$name: " "$log" | grep -v -E ": (PASS|FAIL)$" | tail -n 6
if [ $status -eq 0 ] && grep -q -x "$name: PASS" "$log"; then
  echo "$name: PASS in $(( $(date +%s) - start )) s"
  exit 0
fi
tail -n 3 "$log" | grep -v -E "^$name: " || true
echo "$name: FAIL, exit status $status, see $log"
exit 1
