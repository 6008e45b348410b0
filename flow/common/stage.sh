#!/usr/bin/env bash
# Stage runner keyed on content hashes

set -euo pipefail

if [ $# -lt 6 ] || [ "$5" != "--" ]; then
  echo "usage: stage.sh NAME FOLDER 'INPUTS' 'OUTPUTS' -- COMMAND..." >&2
  exit 2
fi
name=$1
folder=$2
inputs=$3
outputs=$4
shift 5

mkdir -p "$folder/logs" "$folder/stamps"
stamp=$folder/stamps/$name.sha256
log=$folder/logs/$name.log

# Hash the command and every input's content
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    exit 1
  fi
done
hash=$(
  {
    printf '%s\n' "$*"
    for file in $inputs; do
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

# Skip the stage when nothing it reads has changed
complete=1
for file in $outputs; do
  [ -f "$file" ] || complete=0
done
if [ $complete = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

# Only report a stale stage when asked to check
if [ -n "${STAGE_CHECK:-}" ]; then
  echo "$name: out of date"
  exit 0
fi

# Run the stage and stamp it only on success
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: FAILED after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "$name: FAILED, $file was not written" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
