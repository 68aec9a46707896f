#!/usr/bin/env bash
set -euo pipefail

# Every mode at every corner of the final database, three sessions at a time
out=$OUT_DIR
mkdir -p "$out/timing"
modes=$(ls constraints/$DESIGN/*.sdc | xargs -n 1 basename | sed 's/\.sdc$//' | grep -E '^(func|loopback|shift)$')
jobs=()
for mode in $modes; do
  for corner in SS TT FF; do
    jobs+=("$mode $corner")
  done
done
threads=$(( THREADS / 3 > 0 ? THREADS / 3 : 1 ))
printf '%s\n' "${jobs[@]}" | xargs -P 3 -L 1 bash -c \
  'TIMING_MODE=$0 TIMING_CORNER=$1 openroad -exit -no_init -threads '"$threads"' flow/lib/timing.tcl \
     > "'"$out"'/timing/${0}_$1.log" 2>&1 || { echo "timing of $0 at $1 failed" >&2; exit 255; }'
{
  printf "%-9s %-3s %9s %10s %6s %9s %10s %6s\n" mode corner setup_ps tns_ps fail hold_ps tns_ps fail
  for job in "${jobs[@]}"; do
    set -- $job
    line=$(grep '^TIMING ' "$out/timing/${1}_$2.log" || true)
    if [ -z "$line" ]; then
      echo "no result for $1 at $2" >&2
      exit 1
    fi
    echo "${line#TIMING }"
  done
} > "$out/6_timing.rpt"
