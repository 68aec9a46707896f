#!/usr/bin/env bash
# Each report script must fail on the expected line for a bad input. The
# inputs come in the environment, as mk/report.mk gives them to the
# reports themselves.
set -uo pipefail

out=$REPORT_DIR/selftest
mkdir -p "$out"
failed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "selftest $name: the script passed a bad input"
    failed=1
  elif grep -qE "$pattern" "$out/$name.log"; then
    echo "selftest $name: failed as expected: $(grep -E "$pattern" "$out/$name.log" | head -n 1)"
  else
    echo "selftest $name: failed, but not on '$pattern'"
    tail -n 5 "$out/$name.log"
    failed=1
  fi
}

level() {
  env DESIGN=pcs_lane SDC=constraints/pcs_lane/func.sdc REPORT_LEVEL=pcs_lane REPORT_MODE=func \
    REPORT_DB="$LANE_DB" REPORT_PARASITICS="$LANE_PARASITICS" "$@"
}
flat() {
  env REPORT_MODE=func REPORT_CORNER=SS REPORT_TOP_NETLIST="$TOP_NETLIST" REPORT_LANE_NETLIST="$LANE_NETLIST" \
    REPORT_TOP_SPEF="$TOP_SPEF_SS" REPORT_LANE_SPEF="$LANE_SPEF_SS" REPORT_PATHS="$out/flat_paths.rpt" "$@"
}

# CLOCK INSERTION AND SKEW
expect_failure clock_missing_spef "^FAIL pcs_lane func .*parasitics .*cannot read" \
  level REPORT_PARASITICS="$out/missing.spef" openroad -exit -no_init flow/report/clock_tree.tcl
expect_failure clock_partition_skew "^FAIL pcs_lane func .*pcs_lane core_clk skew .*\(limit 5\)" \
  level REPORT_LIMIT_SKEW_PARTITION=5 openroad -exit -no_init flow/report/clock_tree.tcl
expect_failure clock_insertion "^FAIL pcs_lane func .*core_clk insertion .*\(limit 50\)" \
  level REPORT_LIMIT_INSERTION_CORE=50 openroad -exit -no_init flow/report/clock_tree.tcl
expect_failure clock_loose_limit "would loosen the limit" \
  level REPORT_LIMIT_SKEW_PARTITION=200 openroad -exit -no_init flow/report/clock_tree.tcl

# FLAT TIMING
# The partition's SPEF cut after its first half of nets leaves the rest of
# the drivers without parasitics.
awk '/^\*D_NET/ { nets++ } END { print nets }' "$LANE_SPEF_SS" > "$out/net_count"
awk -v half="$(( $(cat "$out/net_count") / 2 ))" '/^\*D_NET/ { nets++ } nets <= half' "$LANE_SPEF_SS" \
  > "$out/pcs_lane_half.spef"
expect_failure flat_missing_spef "^FAIL flat func SS .*partition parasitics .*cannot read" \
  flat REPORT_LANE_SPEF="$out/missing.spef" sta -no_init -exit flow/report/flat_timing.tcl
expect_failure flat_half_spef "^FAIL flat func SS .*parasitics +[1-9][0-9]* drivers with loads without parasitics" \
  flat REPORT_LANE_SPEF="$out/pcs_lane_half.spef" sta -no_init -exit flow/report/flat_timing.tcl
expect_failure flat_slack_margin "^FAIL flat func SS .*setup slack .*\(limit \+100000.0\)" \
  flat REPORT_LIMIT_SLACK=100000 sta -no_init -exit flow/report/flat_timing.tcl

# HOLD BUFFERS, SLVT AND UTILIZATION
for mutation in hold slvt; do
  env SOURCE_DB="$LANE_DB" MUTATION=$mutation MUTATED_DB="$out/pcs_lane_$mutation.odb" \
    openroad -exit -no_init flow/report/mutate.tcl > "$out/mutate_$mutation.log" 2>&1 || {
    echo "selftest: could not write the $mutation copy"
    exit 1
  }
done
expect_failure cells_hold "^FAIL pcs_lane .*hold buffer area" \
  env REPORT_LEVEL=pcs_lane REPORT_DB="$out/pcs_lane_hold.odb" openroad -exit -no_init flow/report/cell_area.tcl
expect_failure cells_slvt "^FAIL pcs_lane .*SLVT share of cells" \
  env REPORT_LEVEL=pcs_lane REPORT_DB="$out/pcs_lane_slvt.odb" openroad -exit -no_init flow/report/cell_area.tcl
expect_failure cells_utilization "^FAIL pcs_lane .*utilization .*of the rows \(limits 58 to 40%\)" \
  env REPORT_LEVEL=pcs_lane REPORT_DB="$LANE_DB" REPORT_LIMIT_UTILIZATION_HIGH=40 \
  openroad -exit -no_init flow/report/cell_area.tcl
expect_failure cells_missing_db "^FAIL pcs_lane .*database .*cannot read" \
  env REPORT_LEVEL=pcs_lane REPORT_DB="$out/missing.odb" openroad -exit -no_init flow/report/cell_area.tcl

# TRANSMIT LATENCY
# Copies of the workload log: a port over the limit, a lane that differs,
# and no FIGURE line
sed -E 's/^port 1: transmit latency [0-9.]+ /port 1: transmit latency 17.00 /' "$WORKLOAD_LOG" > "$out/workload_slow.log"
sed -E 's/^(FIGURE max_tx_latency_cycles .*)$/BENCH FAIL 1 port 0 lane 7: transmit latency 6.00 core cycles, lane 0 has 5.00\n\1/' \
  "$WORKLOAD_LOG" > "$out/workload_unequal.log"
grep -v '^FIGURE max_tx_latency_cycles' "$WORKLOAD_LOG" > "$out/workload_no_figure.log"
expect_failure latency_limit "^FAIL workload +port 1 latency +17.00" \
  python3 flow/report/tx_latency.py "$out/workload_slow.log"
expect_failure latency_unequal "^FAIL workload +port 0 equal on 20 lanes" \
  python3 flow/report/tx_latency.py "$out/workload_unequal.log"
expect_failure latency_no_figure "^FAIL workload +max_tx_latency_cycles +0 FIGURE lines" \
  python3 flow/report/tx_latency.py "$out/workload_no_figure.log"
expect_failure latency_missing_log "^FAIL workload +workload log +cannot read" \
  python3 flow/report/tx_latency.py "$out/missing.log"

exit $failed
