#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: scan_shift.sh NAME TOP OUT_DIR NETLIST..."
  exit 1
fi
name=$1
top=$2
out=$3
shift 3
netlists=("$@")
threads=${THREADS:-2}
mkdir -p "$out"

for file in "${netlists[@]}" "$CELL_MODELS"; do
  [ -f "$file" ] || { echo "scan-shift $name: missing $file"; exit 1; }
done

# CHAINS
# Traced from each scan_in port through the netlist itself.
start=$(date +%s)
liberty=()
extra=()
defines=("-DSCAN_DUT=$top")
if [ "$top" = pcs_tgc ]; then
  liberty=(--liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib")
  extra=(--hierarchical tb/dft/scan_shift_hier.vlt rtl/macros/fakeregfile_128x64.sv)
  defines=(-DSCAN_TOP)
fi
netlist_args=()
for file in "${netlists[@]}"; do
  netlist_args+=(--netlist "$file")
done
if ! python3 scripts/dft/scan_chains.py --top "$top" "${netlist_args[@]}" "${liberty[@]}" \
     --expect "$out/$name.expect" --elements "$out/$name.elements" --json "$out/$name.json"; then
  echo "scan-shift $name: FAIL (chains)"
  exit 1
fi
traced=$(( $(date +%s) - start ))

# A deliberately wrong expectation, for the selftest
if [ -n "${SHIFT_EXPECTATION:-}" ]; then
  awk -v shift_by="$SHIFT_EXPECTATION" '{ $2 += shift_by; print }' "$out/$name.expect" > "$out/$name.expect.shifted"
  mv "$out/$name.expect.shifted" "$out/$name.expect"
  echo "scan-shift $name: expectations moved by $SHIFT_EXPECTATION cycles"
fi

# SIMULATION
# Verilator builds without C++ optimization, which halves the build and
# slows the short run little. The top builds its partition once as a
# hierarchical block, because flat it took over 16 minutes to convert.
start=$(date +%s)
if ! verilator --binary --timing --threads 1 -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
     --top-module scan_shift_tb "${defines[@]}" -Mdir "$out/obj_$name" \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     tb/dft/scan_shift_tb.sv "$CELL_MODELS" tb/dft/cells/asap7_icg.v "${extra[@]}" "${netlists[@]}" \
     > "$out/$name.build.log" 2>&1; then
  grep -E '%Error' "$out/$name.build.log" | head -n 20 || tail -n 20 "$out/$name.build.log"
  echo "scan-shift $name: FAIL (verilator build)"
  exit 1
fi
built=$(( $(date +%s) - start ))

status=0
timeout 600 "$out/obj_$name/Vscan_shift_tb" "+expect=$out/$name.expect" > "$out/$name.log" 2>&1 || status=$?
grep -E '^(chain|- shifting|SCAN)' "$out/$name.log" || true
echo "scan-shift $name: traced in $traced s, built in $built s"
if [ $status -ne 0 ]; then
  echo "scan-shift $name: FAIL (simulator ended with status $status)"
  exit 1
fi
if grep -q '^SCAN PASS$' "$out/$name.log" && ! grep -q 'FAIL' "$out/$name.log"; then
  echo "scan-shift $name: PASS"
else
  echo "scan-shift $name: FAIL"
  exit 1
fi
