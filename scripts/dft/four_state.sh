#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: four_state.sh pcs_lane|pcs_tgc rtl|netlist VARIANT OUT_DIR"
  exit 1
fi

level=$1
view=$2
variant=$3
out=$4
mkdir -p "$out"
name=${level}_${view}_${variant}
timeout_seconds=${FOUR_STATE_TIMEOUT:-1800}

json_files() {
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1"
}

require() {
  for file in "$@"; do
    [ -f "$file" ] || { echo "four-state $name: missing $file"; exit 1; }
  done
}

# SOURCES
# The forced register is LANE_CTRL.TX_PRBS of the partition (lane 0 at the
# top). In a netlist it is the state of the flop named after it.
case $level in
  pcs_lane) bench=tb/dft/four_state_lane_tb.sv; prefix=u_dut ;;
  pcs_tgc)  bench=tb/dft/four_state_tgc_tb.sv; prefix=u_dut.u_lane0 ;;
  *) echo "four-state: unknown level $level"; exit 1 ;;
esac

# The top's tx clock divider has no reset and is started at 0 and at 1 in
# two runs (see the testbench).
divider=()
case $view in
  rtl)
    if [ "$level" = pcs_lane ]; then
      sources=$(json_files designs/pcs_lane.json)
    else
      sources="rtl/macros/fakeregfile_128x64.sv $(json_files design.json)"
      divider=("-DDIVIDER_REGISTER=u_dut.u_clocks.tx_divider")
    fi
    register="$prefix.u_config.tx_prbs"
    ;;
  netlist)
    require "$CELL_MODELS" "$LANE_NETLIST"
    sources="$CELL_MODELS tb/dft/cells/asap7_icg.v $LANE_NETLIST"
    if [ "$level" = pcs_tgc ]; then
      require "$TGC_NETLIST"
      sources="$sources rtl/macros/fakeregfile_128x64.sv $TGC_NETLIST"
      divider_flop=$(grep -oE '\\u_clocks\.tx_divider\$[A-Za-z0-9_]+ ' "$TGC_NETLIST" | head -n 1 || true)
      [ -n "$divider_flop" ] || { echo "four-state $name: no tx_divider flop in $TGC_NETLIST"; exit 1; }
      divider=("-DDIVIDER_REGISTER=u_dut.$divider_flop.IQN" -DDIVIDER_INVERTED)
    fi
    flop=$(grep -oE '\\tx_prbs\$[A-Za-z0-9_]+ ' "$LANE_NETLIST" | head -n 1 || true)
    [ -n "$flop" ] || { echo "four-state $name: no tx_prbs flop in $LANE_NETLIST"; exit 1; }
    register="$prefix.$flop.IQN"
    ;;
  *) echo "four-state: unknown view $view"; exit 1 ;;
esac
require $sources

# BUILD AND RUN
# FOUR_STATE_ORIGIN=1 dumps the netlist's top-level nets and, on a failure,
# names the registers behind each unknown output.
dump=()
origin=0
if [ "${FOUR_STATE_ORIGIN:-0}" = 1 ] && [ "$view" = netlist ]; then
  dump=("-DDUMP_VCD=\"$out/$name.vcd\"")
  origin=1
fi
start=$(date +%s)
if ! iverilog -g2012 -o "$out/$name.vvp" -s "$(basename "$bench" .sv)" \
     "-DX_REGISTER=$register" "${divider[@]}" "${dump[@]}" "$bench" $sources > "$out/$name.build.log" 2>&1; then
  grep -v -E 'sorry: constant selects|cannot be synthesized' "$out/$name.build.log" | tail -n 20
  echo "four-state $name: iverilog failed"
  exit 1
fi
built=$(( $(date +%s) - start ))

phases=(none)
if [ "$level" = pcs_tgc ]; then
  phases=(0 1)
fi
failed=0
for phase in "${phases[@]}"; do
  run=$name
  [ "$phase" = none ] || run=${name}_divider$phase
  log=$out/$run.log
  start=$(date +%s)
  status=0
  timeout "$timeout_seconds" vvp -n "$out/$name.vvp" "+variant=$variant" "+divider=$phase" "+vcd=$out/$run.vcd" \
    > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  grep -E '^(FAIL|- )' "$log" | grep -v 'never unknown' || true
  if [ $status -ne 0 ]; then
    echo "four-state $run: simulator ended with status $status after $seconds s"
    failed=1
    continue
  fi
  if [ "$(tail -n 2 "$log" | grep -c '^FOUR-STATE PASS$')" -eq 1 ] && ! grep -q '^FAIL' "$log"; then
    echo "four-state $run: PASS in $seconds s (built in $built s)"
    continue
  fi
  echo "four-state $run: FAIL in $seconds s (built in $built s)"
  failed=1
  if [ $origin = 1 ]; then
    outputs=$(sed -n 's/^FAIL [0-9]* ps: \([a-z_0-9]*\).* unknown .*/\1/p' "$log" | sort -u)
    end_time=$(sed -n 's/.*\$finish called at \([0-9]*\) .*/\1/p' "$log")
    netlists=(--netlist "$LANE_NETLIST")
    if [ "$level" = pcs_tgc ]; then
      netlists+=(--netlist "$TGC_NETLIST" --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib")
    fi
    [ -z "$outputs" ] || python3 scripts/dft/x_origin.py --top "$level" "${netlists[@]}" --vcd "$out/$run.vcd" \
      --json "$out/$name.json" --time "$end_time" $outputs
  fi
done
exit $failed
