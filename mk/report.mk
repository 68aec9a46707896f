# Measurements of the targets that sign-off does not judge, read from the
# final stage. REPORT_STAGE=cts reads the built trees with placement
# estimates instead, once report-dev-inputs has written their netlists and
# SPEF. Every input path can be set on the command line.

REPORT_DIR := $(BUILD)/report
REPORT_FLOW := $(BUILD)/flow
REPORT_STAGE ?= final
REPORT_RUN := flow/report/run.sh
WORKLOAD_LOG ?= $(BUILD)/bench/workload.log
FLAT_CORNERS := SS TT FF

ifeq ($(REPORT_STAGE),cts)
LANE_DB ?= $(REPORT_FLOW)/pcs_lane/5_cts.odb
TOP_DB ?= $(REPORT_FLOW)/pcs_tgc/5_cts.odb
LANE_NETLIST ?= $(REPORT_DIR)/dev/pcs_lane.v
TOP_NETLIST ?= $(REPORT_DIR)/dev/pcs_tgc.v
LANE_PARASITICS ?= estimate
TOP_PARASITICS ?= estimate
report_spef = $(REPORT_DIR)/dev/$(1).spef
else
LANE_DB ?= $(REPORT_FLOW)/pcs_lane/6_final.odb
TOP_DB ?= $(REPORT_FLOW)/pcs_tgc/6_final.odb
LANE_NETLIST ?= $(REPORT_FLOW)/pcs_lane/6_final.v
TOP_NETLIST ?= $(REPORT_FLOW)/pcs_tgc/6_final.v
LANE_PARASITICS ?= $(REPORT_FLOW)/pcs_lane/6_final.spef
TOP_PARASITICS ?= $(REPORT_FLOW)/pcs_tgc/6_final.spef
# The kit has one set of extraction rules, so one SPEF serves every corner
report_spef = $(REPORT_FLOW)/$(1)/6_final.spef
endif
$(foreach corner,$(FLAT_CORNERS),$(eval LANE_SPEF_$(corner) ?= $(call report_spef,pcs_lane,$(corner))))
$(foreach corner,$(FLAT_CORNERS),$(eval TOP_SPEF_$(corner) ?= $(call report_spef,pcs_tgc,$(corner))))
REPORT_LANE_LEF ?= $(REPORT_FLOW)/pcs_lane/pcs_lane.lef
REPORT_VIEWS ?= $(REPORT_FLOW)/pcs_lane

report_env = env RTL_DIR=$(RTL_DIR) OUT_DIR=$(REPORT_DIR) THREADS=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  LANE_LEF=$(REPORT_LANE_LEF) LANE_VIEWS=$(REPORT_VIEWS)
level_env = $(report_env) DESIGN=$(1) REPORT_LEVEL=$(1) REPORT_MODE=$(2) SDC=constraints/$(1)/$(2).sdc \
  REPORT_DB=$(if $(filter pcs_lane,$(1)),$(LANE_DB),$(TOP_DB)) \
  REPORT_PARASITICS=$(if $(filter pcs_lane,$(1)),$(LANE_PARASITICS),$(TOP_PARASITICS))
flat_env = $(report_env) REPORT_LEVEL=flat REPORT_MODE=$(1) REPORT_CORNER=$(2) \
  REPORT_TOP_NETLIST=$(TOP_NETLIST) REPORT_LANE_NETLIST=$(LANE_NETLIST) \
  REPORT_TOP_SPEF=$(TOP_SPEF_$(2)) REPORT_LANE_SPEF=$(LANE_SPEF_$(2))
openroad_report = openroad -exit -no_init -threads $(THREADS)
sta_report = sta -no_init -exit -threads $(THREADS)

.PHONY: report report-clocks report-flat report-cells report-latency report-selftest report-dev-inputs report-units

report: report-clocks report-flat report-cells report-latency

# CLOCK INSERTION AND SKEW
# Each level alone in func and loopback, then flat at SS
report-clocks:
	@status=0; \
	$(foreach level,pcs_lane pcs_tgc,$(foreach mode,func loopback, \
	  $(REPORT_RUN) $(REPORT_DIR)/clocks_$(level)_$(mode).log "$(level) $(mode)" \
	    $(call level_env,$(level),$(mode)) REPORT_SINKS=$(REPORT_DIR)/clocks_$(level)_$(mode).sinks \
	    $(openroad_report) flow/report/clock_tree.tcl || status=1;)) \
	$(foreach mode,func loopback, \
	  $(REPORT_RUN) $(REPORT_DIR)/clocks_flat_$(mode).log "flat $(mode) SS" \
	    $(call flat_env,$(mode),SS) REPORT_SINKS=$(REPORT_DIR)/clocks_flat_$(mode).sinks \
	    $(sta_report) flow/report/clock_tree.tcl || status=1;) \
	exit $$status

# FLAT TIMING
# One session for each mode and corner
report-flat:
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,func loopback shift, \
	  $(REPORT_RUN) $(REPORT_DIR)/flat_$(mode)_$(corner).log "flat $(mode) $(corner)" \
	    $(call flat_env,$(mode),$(corner)) REPORT_PATHS=$(REPORT_DIR)/flat_$(mode)_$(corner).paths \
	    $(sta_report) flow/report/flat_timing.tcl || status=1;)) \
	exit $$status

# HOLD BUFFERS, SLVT SHARE AND UTILIZATION
report-cells:
	@status=0; \
	$(REPORT_RUN) $(REPORT_DIR)/cells_pcs_lane.log pcs_lane $(report_env) REPORT_LEVEL=pcs_lane REPORT_DB=$(LANE_DB) \
	  $(openroad_report) flow/report/cell_area.tcl || status=1; \
	$(REPORT_RUN) $(REPORT_DIR)/cells_pcs_tgc.log pcs_tgc $(report_env) REPORT_LEVEL=pcs_tgc REPORT_DB=$(TOP_DB) \
	  $(openroad_report) flow/report/cell_area.tcl || status=1; \
	exit $$status

# TRANSMIT LATENCY
report-latency:
	@$(REPORT_RUN) $(REPORT_DIR)/latency.log workload python3 flow/report/tx_latency.py $(WORKLOAD_LOG)

report-selftest:
	@$(report_env) REPORT_DIR=$(REPORT_DIR) LANE_DB=$(LANE_DB) LANE_PARASITICS=$(LANE_PARASITICS) \
	  TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) TOP_SPEF_SS=$(TOP_SPEF_SS) LANE_SPEF_SS=$(LANE_SPEF_SS) \
	  WORKLOAD_LOG=$(WORKLOAD_LOG) flow/report/selftest.sh

# DEVELOPMENT INPUTS
# Netlists and placement-estimate SPEF of the built trees, for REPORT_STAGE=cts
report-dev-inputs:
	@mkdir -p $(REPORT_DIR)/dev
	@for level in pcs_lane pcs_tgc; do \
	  $(report_env) DESIGN=$$level SDC=constraints/$$level/func.sdc REPORT_DB=$(REPORT_FLOW)/$$level/5_cts.odb \
	    REPORT_DEV_DIR=$(REPORT_DIR)/dev \
	    $(openroad_report) flow/report/dev_inputs.tcl > $(REPORT_DIR)/dev/$$level.log 2>&1 \
	    || { tail -n 5 $(REPORT_DIR)/dev/$$level.log; exit 1; }; \
	  echo "written: $(REPORT_DIR)/dev/$$level.v and .spef"; \
	done

# CELLS BY RTL MODULE
# Synthesis of one level with every module kept, one row for each module
UNITS_LEVEL ?= pcs_tgc
report-units:
	@mkdir -p $(REPORT_DIR)/units_$(UNITS_LEVEL)
	@env DESIGN=$(UNITS_LEVEL) OUT_DIR=$(REPORT_DIR)/units_$(UNITS_LEVEL) RTL_DIR=$(RTL_DIR) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' YOSYS_MAX_THREADS=$(THREADS) \
	  yosys -q -l $(REPORT_DIR)/units_$(UNITS_LEVEL)/synth_units.log -c flow/report/synth_units.tcl
	@cat $(REPORT_DIR)/units_$(UNITS_LEVEL)/synth_units.txt
