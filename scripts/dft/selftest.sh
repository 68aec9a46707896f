#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: selftest.sh basic OUT_DIR | selftest.sh mutants OUT_DIR PARTITION_NETLIST"
  exit 1
fi
mode=$1
out=$2
mkdir -p "$out"
results=()
failed=0

# Each case runs with its output in its own log, and must end as expected.
expect() {
  local wanted=$1
  local name=$2
  shift 2
  local status=0
  "$@" > "$out/$name.out" 2>&1 || status=$?
  local got=pass
  [ $status -eq 0 ] || got=fail
  grep -E 'FAIL|PASS' "$out/$name.out" | grep -v -E '^chain .*PASS$' | tail -n 4 | sed "s/^/  $name: /"
  if [ "$got" = "$wanted" ]; then
    results+=("$(printf '%-28s %-5s as expected' "$name" "$got")")
  else
    results+=("$(printf '%-28s %-5s but should %s' "$name" "$got" "$wanted")")
    failed=$((failed + 1))
  fi
}

scan() {
  local name=$1
  local top=$2
  shift 2
  scripts/dft/scan_shift.sh "$name" "$top" "$out" "$@"
}

mutate() {
  python3 scripts/dft/netlist_mutate.py "$@" > /dev/null
}

case $mode in
  basic)
    # SCAN SHIFT, HAND-MADE CHAINS
    small=tests/cases/scan_chain_small.v
    expect pass small_clean scan small_clean scan_chain_small "$small"
    mutate "$small" "$out/small_cut.v" tie f2 SI 0
    expect fail small_cut_si scan small_cut_si scan_chain_small "$out/small_cut.v"
    mutate "$small" "$out/small_cross.v" swap f1 f5 SI
    expect fail small_si_across_chains scan small_si_across_chains scan_chain_small "$out/small_cross.v"
    mutate "$small" "$out/small_loop.v" swap f1 f4 SI
    expect fail small_si_within_chain scan small_si_within_chain scan_chain_small "$out/small_loop.v"
    mutate "$small" "$out/small_scan_en.v" tie f3 SE 0
    expect fail small_se_low scan small_se_low scan_chain_small "$out/small_scan_en.v"
    expect fail small_one_cycle_late env SHIFT_EXPECTATION=1 \
      scripts/dft/scan_shift.sh small_one_cycle_late scan_chain_small "$out" "$small"

    # FOUR-STATE, PARTITION RTL
    for variant in none hold_rx_reset hold_core_reset x_register; do
      wanted=fail
      [ $variant = none ] && wanted=pass
      expect $wanted four_state_$variant scripts/dft/four_state.sh pcs_lane rtl $variant "$out/four_state"
    done

    # FOUR-STATE, TOP RTL
    # Without a start value the divider gives no tx_clk in reset.
    expect pass four_state_top_none scripts/dft/four_state.sh pcs_tgc rtl none "$out/four_state"
    expect fail four_state_top_free_divider scripts/dft/four_state.sh pcs_tgc rtl free_divider "$out/four_state"
    ;;
  mutants)
    netlist=$3
    expect pass lane_clean scan lane_clean pcs_lane "$netlist"
    [ -f "$out/lane_clean.elements" ] || { echo "selftest: no chain elements from the clean run"; exit 1; }

    # Flops of the partition's own module, well inside each chain
    first=$(awk '$1 == 0 && $3 == "rise" && $2 >= 100 && $4 !~ /\// { print $4; exit }' "$out/lane_clean.elements")
    second=$(awk '$1 == 1 && $3 == "rise" && $2 >= 100 && $4 !~ /\// { print $4; exit }' "$out/lane_clean.elements")
    third=$(awk '$1 == 1 && $3 == "rise" && $2 >= 200 && $4 !~ /\// { print $4; exit }' "$out/lane_clean.elements")
    if [ -z "$first" ] || [ -z "$second" ] || [ -z "$third" ]; then
      echo "selftest: chains too short to pick flops from"
      exit 1
    fi
    mutate "$netlist" "$out/lane_cut.v" tie "$first" SI 0
    expect fail lane_cut_si scan lane_cut_si pcs_lane "$out/lane_cut.v"
    mutate "$netlist" "$out/lane_cross.v" swap "$first" "$second" SI
    expect fail lane_si_across_chains scan lane_si_across_chains pcs_lane "$out/lane_cross.v"
    mutate "$netlist" "$out/lane_scan_en.v" tie "$third" SE 0
    expect fail lane_se_low scan lane_se_low pcs_lane "$out/lane_scan_en.v"
    ;;
  *)
    echo "selftest: unknown mode $mode"
    exit 1
    ;;
esac

echo "selftest $mode:"
printf '  %s\n' "${results[@]}"
[ $failed -eq 0 ] && echo "selftest $mode: PASS" || { echo "selftest $mode: FAIL ($failed cases)"; exit 1; }
