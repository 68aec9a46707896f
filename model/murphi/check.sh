#!/bin/bash
set -u
if [ $# -lt 4 ]; then
  echo "usage: check.sh MODEL.m NAME pass|FAILURE_TEXT OUT_DIR [CONSTANT=VALUE ...]"
  exit 1
fi
source=$1
name=$2
expect=$3
out=$4
shift 4

mkdir -p "$out"
model="$out/$name.m"
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: [^;]*;" "$model" || { echo "$name: no constant $constant"; exit 1; }
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$model"
done

# A variant runs on one thread, so that its counterexample is the same on every run.
threads=1
[ "$expect" = pass ] && threads=2
rumur --threads $threads --deadlock-detection stuck --output "$out/$name.c" "$model" || exit 1
cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$out/$name.log" | tail -1)
python3 "$(dirname "$0")/trace.py" "$out/$name.log" > "$out/$name.trace"

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within 300 s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $(head -1 "$out/$name.trace") (trace in $out/$name.trace)"
  exit 1
fi
if [ "$status" -ne 0 ] && head -1 "$out/$name.trace" | grep -qF "$expect"; then
  echo "$name: counterexample as expected ($expect), $states in $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", got: $(head -1 "$out/$name.trace")"
exit 1
