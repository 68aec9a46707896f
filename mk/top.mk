# TOP RTL CHECKS

TOP_RTL := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv))

.PHONY: lint-top synth-top-smoke

lint-top:
	verilator --lint-only -Wall --top-module pcs_tgc $(TOP_RTL)

# Generic synthesis of the top, with the partitions and the macros as black boxes
synth-top-smoke:
	mkdir -p $(BUILD)/top_rtl
	yosys -q -l $(BUILD)/top_rtl/synth_smoke.log -p "read_slang $(TOP_RTL) --top pcs_tgc \
	  --blackboxed-module pcs_lane --blackboxed-module fakeregfile_128x64; \
	  hierarchy -check -top pcs_tgc; synth -top pcs_tgc; check -assert; tee -o $(BUILD)/top_rtl/synth_smoke.stat stat"
