# PORT RTL CHECKS

PORT_RTL := rtl/pcs_port.sv $(sort $(wildcard rtl/port_*.sv)) rtl/deskew_ram.sv \
            rtl/macros/fakeregfile_128x64.sv

.PHONY: lint-port synth-port-smoke

lint-port:
	verilator --lint-only -Wall --top-module pcs_port $(PORT_RTL)

# Generic synthesis of one port, with the banks as black boxes
synth-port-smoke:
	mkdir -p $(BUILD)/port_rtl
	yosys -q -l $(BUILD)/port_rtl/synth_smoke.log -p "read_slang --ignore-assertions $(PORT_RTL) \
	  --top pcs_port --blackboxed-module fakeregfile_128x64; \
	  hierarchy -check -top pcs_port; synth -top pcs_port; check -assert; \
	  tee -o $(BUILD)/port_rtl/synth_smoke.stat stat"
	grep -m1 ' cells$$' $(BUILD)/port_rtl/synth_smoke.stat
