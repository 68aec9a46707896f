#!/usr/bin/env bash
# Each bad input must make the floorplan check fail on the expected line.
set -uo pipefail

flow=$1
out=$2
mkdir -p "$out"
failed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if env "$@" openroad -exit -no_init flow/check/floorplan_check.tcl > "$out/$name.log" 2>&1; then
    echo "selftest $name: the check passed a bad input"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "selftest $name: failed as expected: $(grep "$pattern" "$out/$name.log" | head -n 1)"
  else
    echo "selftest $name: failed, but not on '$pattern'"
    tail -n 5 "$out/$name.log"
    failed=1
  fi
}

# Mangled pin map: core_clk moved to the west edge
sed 's/^core_clk,E,/core_clk,W,/' flow/pins/pcs_lane.csv > "$out/pcs_lane_mangled.csv"
expect_failure mangled_pin_map "^FAIL pcs_lane  pins .*core_clk on E, map says W" \
  CHECK_LEVEL=pcs_lane CHECK_DB="$flow/pcs_lane/3_place.odb" CHECK_PINS="$out/pcs_lane_mangled.csv"

# A clock gate's test enable on its clock net in a copy of the partition
SOURCE_DB="$flow/pcs_lane/3_place.odb" MOVED_DB="$out/pcs_lane_gate_enable.odb" \
  openroad -exit -no_init flow/check/move_gate_enable.tcl > "$out/move_gate_enable.log" 2>&1 || {
  echo "selftest: could not write the copy with a moved test enable"
  exit 1
}
expect_failure gate_enable "^FAIL pcs_lane  scan .*has no scan_en on SE" \
  CHECK_LEVEL=pcs_lane CHECK_DB="$out/pcs_lane_gate_enable.odb" CHECK_PINS=flow/pins/pcs_lane.csv

# Copies of the placed partition, each with one scan fault
mangled_chain() {
  local fault=$1 pattern=$2
  SOURCE_DB="$flow/pcs_lane/3_place.odb" MANGLED_DB="$out/pcs_lane_$fault.odb" FAULT=$fault \
    FIRST_STAGE='*_sync.stage1$*' KEPT_OUT='u_clock_mux.tx_clear_n$*' openroad -exit -no_init flow/check/mangle_chains.tcl > "$out/mangle_$fault.log" 2>&1 || {
    echo "selftest: could not write the copy with fault $fault"
    tail -n 5 "$out/mangle_$fault.log"
    failed=1
    return
  }
  expect_failure "chain_$fault" "$pattern" \
    CHECK_LEVEL=pcs_lane CHECK_DB="$out/pcs_lane_$fault.odb" CHECK_PINS=flow/pins/pcs_lane.csv
}
mangled_chain unswapped "^FAIL pcs_lane  scan .*, not its scan twin"
mangled_chain kept_out "^FAIL pcs_lane  scan .*kept out of scan but drives no clock"
mangled_chain enable "^FAIL pcs_lane  scan .*scan flop .* has no scan_en on SE"
mangled_chain broken "^FAIL pcs_lane  chains .*chain 0 breaks"
mangled_chain skipped "^FAIL pcs_lane  coverage .*1 scan flops on no chain"
mangled_chain unbalanced "^FAIL pcs_lane  balance "
mangled_chain lockup "^FAIL pcs_lane  lockups .*0 lockups from"
mangled_chain first_stage "^FAIL pcs_lane  chain_ends .*ends on synchronizer first stage"
mangled_chain first_stage_lockup "^FAIL pcs_lane  chain_ends .*leaves synchronizer first stage .* through scan_chain0_lockup1"
mangled_chain receive_end "^FAIL pcs_lane  chain_ends .*ends on .*, a rx_clk flop"

# Rotated bank in a copy of the top floorplan
SOURCE_DB="$flow/pcs_tgc/2_floorplan.odb" ROTATED_DB="$out/pcs_tgc_rotated.odb" \
  openroad -exit -no_init flow/check/rotate_bank.tcl > "$out/rotate_bank.log" 2>&1 || {
  echo "selftest: could not write the rotated copy"
  exit 1
}
expect_failure rotated_bank "^FAIL pcs_tgc   macros .*is R180, not R0" \
  CHECK_LEVEL=pcs_tgc CHECK_DB="$out/pcs_tgc_rotated.odb" CHECK_PINS=flow/pins/pcs_tgc.csv

exit $failed
