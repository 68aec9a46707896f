#!/usr/bin/env bash
set -euo pipefail

# OUTPUT LOG INPUT... -- COMMAND...
# COMMAND runs unless OUTPUT exists and the content of every INPUT, the
# command line and the tool versions hash to the value stored beside OUTPUT.
# An INPUT written @FILE stands for the files listed in FILE.
output=$1
log=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Hashed again after the run, since the run may write a list that it reads
input_hash() {
  local files=() input list file
  for input in "${inputs[@]}"; do
    if [[ $input == @* ]]; then
      list=${input#@}
      [ -f "$list" ] && mapfile -t -O "${#files[@]}" files < "$list"
    else
      files+=("$input")
    fi
  done
  {
    for file in "${files[@]}"; do
      if [ -f "$file" ]; then
        echo "$file $(sha256sum < "$file")"
      else
        echo "$file missing"
      fi
    done
    printf '%q ' "${command[@]}"
    echo
    yosys -V
    openroad -version
  } | sha256sum | cut -d' ' -f1
}

command=("$@")
stamp=$output.hash
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$(input_hash)" ]; then
  echo "up to date: $output"
  exit 0
fi

rm -f "$stamp"
echo "running: $output (log $log)"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  grep -v '^$' "$log" | tail -n 30
  echo "failed: $output, see $log"
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "failed: $output was not written, see $log"
  exit 1
fi
input_hash > "$stamp"
echo "done: $output in $(( $(date +%s) - start )) s"
