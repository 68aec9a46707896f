LANE_RTL := rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_mux_scan.sv \
            rtl/clock_invert.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/pcs_lane.sv
LANE_BUILD := $(BUILD)/lane_rtl

.PHONY: lane-lint lane-synth formal-fifo

lane-lint:
	for depth in 6 8 10 12; do \
	  verilator --lint-only -Wall --top-module pcs_lane -GFIFO_DEPTH=$$depth $(LANE_RTL) || exit 1; \
	done

lane-synth:
	mkdir -p $(LANE_BUILD)/synth
	yosys -q -l $(LANE_BUILD)/synth/yosys.log \
	  -p "read_slang $(LANE_RTL); synth -top pcs_lane -flatten; tee -o $(LANE_BUILD)/synth/stat.txt stat"

formal-fifo:
	mkdir -p $(LANE_BUILD)/formal
	cd tests/formal && sby -f --sequential --prefix $(abspath $(LANE_BUILD))/formal/fifo_gray fifo_gray.sby
