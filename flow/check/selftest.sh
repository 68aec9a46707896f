#!/usr/bin/env bash
# Each bad input must make the floorplan check fail on the expected line.
set -uo pipefail

flow=$1
out=$2
mkdir -p "$out"
failed=0

# Each check session spends most of its time reading the Liberty, so the
# cases run side by side, SELFTEST_JOBS at a time. Every case writes its
# lines and status to files, which are printed in the order started.
jobs=${SELFTEST_JOBS:-1}
cases=()
start_case() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  cases+=("$name")
  rm -f "$out/$name.status"
  { "$@"; echo $? > "$out/$name.status"; } > "$out/$name.result" 2>&1 &
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if env "$@" openroad -exit -no_init flow/check/floorplan_check.tcl > "$out/$name.log" 2>&1; then
    echo "selftest $name: the check passed a bad input"
    return 1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "selftest $name: failed as expected: $(grep "$pattern" "$out/$name.log" | head -n 1)"
  else
    echo "selftest $name: failed, but not on '$pattern'"
    tail -n 5 "$out/$name.log"
    return 1
  fi
}

# Mangled pin map: core_clk moved to the west edge
mangled_pin_map() {
  sed 's/^core_clk,E,/core_clk,W,/' flow/pins/pcs_lane.csv > "$out/pcs_lane_mangled.csv"
  expect_failure mangled_pin_map "^FAIL pcs_lane  pins .*core_clk on E, map says W" \
    CHECK_LEVEL=pcs_lane CHECK_DB="$flow/pcs_lane/3_place.odb" CHECK_PINS="$out/pcs_lane_mangled.csv"
}
start_case mangled_pin_map mangled_pin_map

# A clock gate's test enable on its clock net in a copy of the partition
gate_enable() {
  SOURCE_DB="$flow/pcs_lane/3_place.odb" MOVED_DB="$out/pcs_lane_gate_enable.odb" \
    openroad -exit -no_init flow/check/move_gate_enable.tcl > "$out/move_gate_enable.log" 2>&1 || {
    echo "selftest: could not write the copy with a moved test enable"
    return 1
  }
  expect_failure gate_enable "^FAIL pcs_lane  scan .*has no scan_en on SE" \
    CHECK_LEVEL=pcs_lane CHECK_DB="$out/pcs_lane_gate_enable.odb" CHECK_PINS=flow/pins/pcs_lane.csv
}
start_case gate_enable gate_enable

# Copies of the placed partition, each with one scan fault
mangled_chain() {
  local fault=$1 pattern=$2
  SOURCE_DB="$flow/pcs_lane/3_place.odb" MANGLED_DB="$out/pcs_lane_$fault.odb" FAULT=$fault \
    FIRST_STAGE='*_sync.stage1$*' KEPT_OUT='u_clock_mux.tx_clear_n$*' openroad -exit -no_init flow/check/mangle_chains.tcl > "$out/mangle_$fault.log" 2>&1 || {
    echo "selftest: could not write the copy with fault $fault"
    tail -n 5 "$out/mangle_$fault.log"
    return 1
  }
  expect_failure "chain_$fault" "$pattern" \
    CHECK_LEVEL=pcs_lane CHECK_DB="$out/pcs_lane_$fault.odb" CHECK_PINS=flow/pins/pcs_lane.csv
}
start_case chain_unswapped mangled_chain unswapped "^FAIL pcs_lane  scan .*, not its scan twin"
start_case chain_kept_out mangled_chain kept_out "^FAIL pcs_lane  scan .*kept out of scan but drives no clock"
start_case chain_enable mangled_chain enable "^FAIL pcs_lane  scan .*scan flop .* has no scan_en on SE"
start_case chain_broken mangled_chain broken "^FAIL pcs_lane  chains .*chain 0 breaks"
start_case chain_skipped mangled_chain skipped "^FAIL pcs_lane  coverage .*1 scan flops on no chain"
start_case chain_unbalanced mangled_chain unbalanced "^FAIL pcs_lane  balance "
start_case chain_lockup mangled_chain lockup "^FAIL pcs_lane  lockups .*0 lockups from"
start_case chain_first_stage mangled_chain first_stage "^FAIL pcs_lane  chain_ends .*ends on synchronizer first stage"
start_case chain_first_stage_lockup mangled_chain first_stage_lockup \
  "^FAIL pcs_lane  chain_ends .*leaves synchronizer first stage .* through scan_chain0_lockup1"
start_case chain_receive_end mangled_chain receive_end "^FAIL pcs_lane  chain_ends .*ends on .*, a rx_clk flop"

# Rotated bank in a copy of the top floorplan
rotated_bank() {
  SOURCE_DB="$flow/pcs_tgc/2_floorplan.odb" ROTATED_DB="$out/pcs_tgc_rotated.odb" \
    openroad -exit -no_init flow/check/rotate_bank.tcl > "$out/rotate_bank.log" 2>&1 || {
    echo "selftest: could not write the rotated copy"
    return 1
  }
  expect_failure rotated_bank "^FAIL pcs_tgc   macros .*is R180, not R0" \
    CHECK_LEVEL=pcs_tgc CHECK_DB="$out/pcs_tgc_rotated.odb" CHECK_PINS=flow/pins/pcs_tgc.csv
}
start_case rotated_bank rotated_bank

wait
for name in "${cases[@]}"; do
  cat "$out/$name.result"
  [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ] || failed=1
done
exit $failed
