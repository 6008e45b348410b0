#!/usr/bin/env bash
# Equivalence check of one level

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: equiv.sh FOLDER, with the settings in the environment" >&2
  exit 2
fi
say() {
  echo "equiv $LEVEL: $*"
}
start=$(date +%s)

# Work in the real folder, since the checker refuses a path through a link
root=$(pwd -P)
mkdir -p "$1"
run=$(cd "$1" && pwd -P)
rm -rf "$run/in" "$run/out" "$run/job.yaml"
mkdir -p "$run/in" "$run/out"
say "working in $run"

# Name every library by its full path
library_options=()
library_list=()
for library in $LIBS; do
  case $library in
    /*) ;;
    *) library=$root/$library ;;
  esac
  library_options+=(--lib "$library")
  library_list+=("'$library'")
done

# Write the reference from the RTL
reference_options=(--top "$TOP" --threads "$THREADS" -o "$run/in/ref.v" --findings "$run/in/findings.txt")
if [ -n "${BLACKBOX:-}" ]; then
  reference_options+=(--blackbox "$BLACKBOX")
fi
if [ -n "${DATABASES:-}" ]; then
  reference_options+=(--remove-port scan_out)
fi
if [ -n "${GOLDEN_NETLIST:-}" ]; then
  # A netlist as the reference, with its scan outputs made internal
  say "reference netlist $GOLDEN_NETLIST"
  sed -e '/^module /,/);/s/, *scan_out)/)/' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    "$GOLDEN_NETLIST" > "$run/in/ref.v"
  : > "$run/in/ref.v.boxes"
else
  say "reference from $(wc -w <<< "$REFERENCE") RTL files"
  if ! gatesyn ref "${library_options[@]}" "${reference_options[@]}" $REFERENCE > "$run/out/reference.log" 2>&1; then
    tail -n 20 "$run/out/reference.log"
    say "FAIL, the reference could not be written"
    exit 1
  fi
  say "findings: $(awk '$1 !~ /^(wire|memory|module|file|box)$/ {print $1}' "$run/in/findings.txt" | sort | uniq -c | xargs echo)"
fi

# Pick the newest database from the stitched placement on
# Stages before placement have open scan inputs, and a later stage that is
# older than the newest one is left over from an earlier run.
if [ -n "${DATABASES:-}" ]; then
  database=""
  for candidate in "$DATABASES"/[0-9]*.odb; do
    [ -f "$candidate" ] || continue
    number=$(basename "$candidate" | cut -d_ -f1)
    [ "$number" -ge 4 ] || continue
    if [ -z "$database" ] || [ "$candidate" -nt "$database" ]; then
      database=$candidate
    fi
  done
  if [ -z "$database" ]; then
    say "FAIL, no placed database in $DATABASES; run the flow first"
    exit 1
  fi
  say "netlist of stage $(basename "$database" .odb), written $(date -r "$database" '+%F %T')"
  cp "$database" "$run/in/design.odb"
  if ! env DESIGN="$run/in/design.odb" NETLIST="$run/in/net.v" TIE_LOW="$TIE_LOW" \
    laypnr -threads "$THREADS" -no_init -no_splash -exit checks/equiv/write_netlist.tcl > "$run/out/netlist.log" 2>&1; then
    tail -n 20 "$run/out/netlist.log"
    say "FAIL, the netlist could not be written"
    exit 1
  fi
  grep '^equiv:' "$run/out/netlist.log" | sed "s/^equiv:/equiv $LEVEL:/"
  rm "$run/in/design.odb"
else
  say "netlist $NETLIST"
  cp "$NETLIST" "$run/in/net.v"
fi

# Guide the search with the synthesis stages
hints=""
if [ -n "${STAGES:-}" ]; then
  if [ -f "$STAGES/hints.lec" ]; then
    cp -r "$STAGES" "$run/in/stages"
    hints="hints: ['in/stages']"
    say "hints from $STAGES"
  else
    say "no synthesis stages in $STAGES, searching without hints"
  fi
fi

# Hold scan_en and every scan input low, so the scan muxes pass functional data
held=()
if grep -q '^ *input scan_en;' "$run/in/ref.v"; then
  held+=("scan_en: 0")
fi
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$run/in/ref.v")
if [ -n "$width" ]; then
  for ((bit = 0; bit <= width; bit++)); do
    held+=("'scan_in[$bit]': 0")
  done
fi
constants=""
if [ ${#held[@]} -gt 0 ]; then
  constants="constants: {$(IFS=,; echo "${held[*]}" | sed 's/,/, /g')}"
fi

clock_list=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)

# Write the job
cat > "$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${library_list[*]}" | sed 's/,/, /g')]
mode: ${MODE:-replace}
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
$constants
control_rule: ${CONTROL_RULE:-on}
$hints
threads: $THREADS
budget_wall_s: $WALL_S
budget_rss_gb: $MEMORY_GB
report_json: out/report.json
log_file: out/eqcheck.log
EOF

# Run the check, with a hard stop past its own budget
say "checking, at most $WALL_S s on $THREADS threads"
set +e
(cd "$run" && timeout --kill-after=30 $((WALL_S + 90)) eqcheck --config job.yaml) 2>&1 \
  | tee "$run/out/eqcheck.out" | grep --line-buffered -E 'at work|Verdict' | sed -u "s/^/equiv $LEVEL: /"
status=${PIPESTATUS[0]}
set -e
elapsed=$(( $(date +%s) - start ))

case $status in
  0) say "PASS, equivalent, in $elapsed s" ;;
  1) say "FAIL, not equivalent, in $elapsed s; see $run/out/report.json" ;;
  2) say "FAIL, no answer, in $elapsed s; the verdict above gives the reason" ;;
  124|137) say "FAIL, timed out after $elapsed s" ;;
  *) say "FAIL, the check could not run (exit $status), in $elapsed s; see $run/out/eqcheck.out" ;;
esac
exit $status
