# Top testbench, built with Verilator and run from the project root as the
# bench check of signoff runs it, with +period_ns of the first clock last

BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_RUNS := workload ppm skew resets prbs markers murphi counters locks spacing clears reset_pulse
BENCH_SOURCES := tb/pcs_tb_pkg.sv tb/far_end_port.sv tb/tx_monitor_port.sv tb/pcs_tgc_tb.sv
BENCH_RTL = rtl/macros/fakeregfile_128x64.sv $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_BINARY := $(BENCH_DIR)/obj/Vpcs_tgc_tb

.PHONY: bench bench-one bench-build bench-timed bench-lane

bench-build:
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --timescale 1ns/1ps \
	  --top-module pcs_tgc_tb -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL
bench: bench-build
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf "%-10s %6.1f s  %s\n" $$run $$seconds $$result; \
	  grep "^FIGURE" $(BENCH_DIR)/$$run.log || true; \
	done; \
	printf "total      %6.1f s\n" $$total; \
	[ $$failed -eq 0 ]

bench-one: bench-build
	$(BENCH_BINARY) +test=$(TEST) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/$(TEST).log
	@grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1 | grep -qx "BENCH PASS"

# The reset_pulse run on a build whose core reset pipe registers switch
# 30 ps after their clock edge. In a zero-delay build a tx_clk register
# sees the pipe's new value at an edge that tx_clk shares with core_clk,
# which hides a core reset that misses the tx_clk domain.
BENCH_TIMED_DIR := $(BUILD)/bench_timed
BENCH_CLOCK_TO_Q := 0.03

bench-timed:
	@mkdir -p $(BENCH_TIMED_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --timescale 1ns/1ps +define+TGC_CLOCK_TO_Q=$(BENCH_CLOCK_TO_Q) \
	  --top-module pcs_tgc_tb -Mdir $(BENCH_TIMED_DIR)/obj $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_TIMED_DIR)/build.log 2>&1 || { tail -20 $(BENCH_TIMED_DIR)/build.log; exit 1; }
	$(BENCH_TIMED_DIR)/obj/Vpcs_tgc_tb +test=reset_pulse +period_ns=$(BENCH_PERIOD) > $(BENCH_TIMED_DIR)/reset_pulse.log 2>&1; \
	grep -v '^- ' $(BENCH_TIMED_DIR)/reset_pulse.log | tail -1; \
	[ "$$(grep -v '^- ' $(BENCH_TIMED_DIR)/reset_pulse.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_TIMED_DIR)/reset_pulse.log

# The partition's own bench, on pcs_lane alone: the receive queue at its
# ports through lock, lock loss and AM_SPACING restarts. Signoff runs it as
# the partition's extra bench for coverage and mutants.
BENCH_LANE_DIR := $(BUILD)/bench_lane
BENCH_LANE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pcs_lane.json'))['files']))")
BENCH_LANE_SOURCES := tb/pcs_tb_pkg.sv tb/far_end_port.sv tb/pcs_lane_tb.sv

bench-lane:
	@mkdir -p $(BENCH_LANE_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --timescale 1ns/1ps \
	  --top-module pcs_lane_tb -Mdir $(BENCH_LANE_DIR)/obj $(BENCH_LANE_RTL) $(BENCH_LANE_SOURCES) \
	  > $(BENCH_LANE_DIR)/build.log 2>&1 || { tail -20 $(BENCH_LANE_DIR)/build.log; exit 1; }
	$(BENCH_LANE_DIR)/obj/Vpcs_lane_tb +test=queue +period_ns=$(BENCH_PERIOD) > $(BENCH_LANE_DIR)/queue.log 2>&1; \
	grep -m 5 "BENCH FAIL" $(BENCH_LANE_DIR)/queue.log; grep -v '^- ' $(BENCH_LANE_DIR)/queue.log | tail -1; \
	[ "$$(grep -v '^- ' $(BENCH_LANE_DIR)/queue.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_LANE_DIR)/queue.log
