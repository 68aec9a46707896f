# Each stage reruns only when the content of its inputs changes, which
# flow/lib/run_stage.sh decides from hashes, not file dates.
FLOW_OUT := $(BUILD)/flow
RTL_DIR ?= rtl
STAGE := flow/lib/run_stage.sh

# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must not use them
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The flow times func with scan_en free (flow.sdc), the partition's tree
# in loopback too. A stage hashes every constraint file of its level,
# since the top file sources the others.
SDC_pcs_lane ?= constraints/pcs_lane/flow.sdc
SDC_pcs_tgc ?= constraints/pcs_tgc/flow.sdc
LOOPBACK_SDC_pcs_lane ?= constraints/pcs_lane/loopback.sdc
sdc_files = $(sort $(SDC_$(1)) $(wildcard constraints/$(1)/*.sdc))

# The partition's timing views, one for each corner, as sign-off names them
LANE_LEF := $(FLOW_OUT)/pcs_lane/pcs_lane.lef
LANE_CORNERS := SS TT FF
LANE_VIEWS := $(foreach corner,$(LANE_CORNERS),$(FLOW_OUT)/pcs_lane/pcs_lane_$(corner).lib)
LANE_EARLY_VIEWS := $(FLOW_OUT)/pcs_lane/early
LANE_EARLY_LIBS := $(foreach corner,$(LANE_CORNERS),$(LANE_EARLY_VIEWS)/pcs_lane_$(corner).lib)
LANE_INSERTION := $(FLOW_OUT)/pcs_lane/insertion.tcl
LANE_LOOPBACK_INSERTION := $(FLOW_OUT)/pcs_lane/insertion_loopback.tcl

synth_env = env DESIGN=$(1) OUT_DIR=$(FLOW_OUT)/$(1) RTL_DIR=$(RTL_DIR) DONT_USE_CELLS='$(DONT_USE_CELLS)'
flow_env = $(synth_env) THREADS=$(THREADS) SDC=$(SDC_$(1)) LANE_LEF=$(LANE_LEF) LANE_VIEWS=$(LANE_EARLY_VIEWS)
openroad_stage = $(call flow_env,$(1)) $(3) openroad -exit -no_init -threads $(THREADS) $(2)
flow_lib := flow/lib/kit.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/clock_gates.tcl

.PHONY: flow flow-lane flow-tgc ci-flow check-floorplan check-floorplan-selftest pin-maps
.PHONY: $(foreach design,pcs_lane pcs_tgc,$(foreach stage,synth floorplan place detail cts image,$(design)-$(stage)))
.PHONY: pcs_tgc-eco-late pcs_tgc-clock-eco pcs_tgc-scan-eco pcs_lane-abstract pcs_lane-insertion pcs_lane-model pcs_lane-early-model pcs_lane-loopback $(LANE_CORNERS:%=pcs_lane-model-%) $(LANE_CORNERS:%=pcs_lane-early-model-%)
.PHONY: ci-early-lane ci-early-tgc pcs_tgc-early
.PHONY: $(foreach design,pcs_lane pcs_tgc,$(foreach stage,repair hold grt route eco final timing gds,$(design)-$(stage))) pcs_lane-hold-shift pcs_tgc-hold-shift

flow: flow-lane flow-tgc
flow-lane: pcs_lane-gds pcs_lane-model pcs_lane-image pcs_lane-loopback pcs_lane-timing
flow-tgc: pcs_tgc-gds pcs_tgc-image pcs_tgc-timing

pin-maps:
	python3 flow/pins/make_pin_maps.py

# SYNTHESIS
pcs_lane-synth pcs_tgc-synth: %-synth:
	@mkdir -p $(FLOW_OUT)/$*
	@$(STAGE) $(FLOW_OUT)/$*/1_synth.v $(FLOW_OUT)/$*/1_synth.log \
	  flow/lib/synth.tcl flow/lib/kit.tcl flow/$*/setup.tcl \
	  $(RTL_DIR)/$*.sv @$(FLOW_OUT)/$*/synth_sources.txt -- \
	  $(call synth_env,$*) yosys -q -c flow/lib/synth.tcl
	@head -n 7 $(FLOW_OUT)/$*/synth_stat.txt

# FLOORPLAN, PINS AND POWER GRID
pcs_lane-floorplan: pcs_lane-synth
pcs_tgc-floorplan: pcs_tgc-synth pcs_lane-abstract
pcs_lane-floorplan pcs_tgc-floorplan: %-floorplan:
	@$(STAGE) $(FLOW_OUT)/$*/2_floorplan.odb $(FLOW_OUT)/$*/2_floorplan.log \
	  flow/lib/floorplan.tcl flow/lib/pins.tcl $(flow_lib) flow/$*/setup.tcl flow/$*/floorplan.tcl \
	  flow/pins/$*.csv $(if $(filter pcs_lane,$*),$(call sdc_files,$*),$(LANE_LEF)) $(FLOW_OUT)/$*/1_synth.v -- \
	  $(call openroad_stage,$*,flow/lib/floorplan.tcl)

pcs_lane-abstract: pcs_lane-floorplan
	@$(STAGE) $(LANE_LEF) $(FLOW_OUT)/pcs_lane/abstract.log \
	  flow/lib/abstract.tcl $(flow_lib) flow/pcs_lane/setup.tcl \
	  $(FLOW_OUT)/pcs_lane/2_floorplan.odb -- \
	  $(call openroad_stage,pcs_lane,flow/lib/abstract.tcl)

# PLACEMENT
pcs_lane-place: pcs_lane-floorplan
pcs_tgc-place: pcs_tgc-floorplan pcs_lane-early-model
pcs_lane-place pcs_tgc-place: %-place:
	@$(STAGE) $(FLOW_OUT)/$*/3_place.odb $(FLOW_OUT)/$*/3_place.log \
	  flow/lib/place.tcl $(flow_lib) flow/$*/setup.tcl flow/$*/place_repair.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/2_floorplan.odb $(if $(filter pcs_tgc,$*),$(LANE_EARLY_LIBS)) -- \
	  $(call openroad_stage,$*,flow/lib/place.tcl)

pcs_lane-detail pcs_tgc-detail: %-detail: %-place
	@$(STAGE) $(FLOW_OUT)/$*/4_detail.odb $(FLOW_OUT)/$*/4_detail.log \
	  flow/lib/detail.tcl $(flow_lib) flow/$*/setup.tcl flow/$*/place_repair.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/3_place.odb $(if $(filter pcs_tgc,$*),$(LANE_EARLY_LIBS)) -- \
	  $(call openroad_stage,$*,flow/lib/detail.tcl)
	@cat $(FLOW_OUT)/$*/4_detail_slack.rpt

# CLOCK TREE
# Insertion and skew are measured in func at the tree stage, and in
# loopback for the partition, whose receive registers then run on tx_clk.
# The top's tree is built to the routed partition's own insertion.
pcs_tgc-cts: pcs_lane-insertion
pcs_lane-cts pcs_tgc-cts: %-cts: %-detail
	@$(STAGE) $(FLOW_OUT)/$*/5_cts.odb $(FLOW_OUT)/$*/5_cts.log \
	  flow/lib/cts.tcl $(flow_lib) flow/$*/setup.tcl flow/$*/clock.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/4_detail.odb $(if $(filter pcs_tgc,$*),$(LANE_EARLY_LIBS) $(LANE_INSERTION) $(LANE_LOOPBACK_INSERTION)) -- \
	  $(call openroad_stage,$*,flow/lib/cts.tcl,$(if $(filter pcs_tgc,$*),LANE_INSERTION=$(LANE_INSERTION) LANE_LOOPBACK_INSERTION=$(LANE_LOOPBACK_INSERTION)))
	@grep -E '^Clock|latency$$|skew$$' $(FLOW_OUT)/$*/5_cts_latency.rpt

pcs_lane-loopback: pcs_lane-cts
	@$(STAGE) $(FLOW_OUT)/pcs_lane/5_cts_loopback.slack $(FLOW_OUT)/pcs_lane/5_cts_loopback.log \
	  flow/lib/clock_report.tcl $(flow_lib) $(call sdc_files,pcs_lane) $(LOOPBACK_SDC_pcs_lane) $(FLOW_OUT)/pcs_lane/5_cts.odb -- \
	  $(call openroad_stage,pcs_lane,flow/lib/clock_report.tcl,SDC=$(LOOPBACK_SDC_pcs_lane) REPORT=$(FLOW_OUT)/pcs_lane/5_cts_loopback)
	@grep -E '^Clock|latency$$|skew$$' $(FLOW_OUT)/pcs_lane/5_cts_loopback.latency

# REPAIR AFTER THE TREE, GLOBAL AND DETAILED ROUTE
# Each stage starts from the database of the one before and saves its own.
pcs_lane-repair pcs_tgc-repair: %-repair: %-cts
	@$(STAGE) $(FLOW_OUT)/$*/5_repair.odb $(FLOW_OUT)/$*/5_repair.log \
	  flow/lib/repair.tcl $(flow_lib) flow/$*/setup.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/5_cts.odb $(if $(filter pcs_tgc,$*),$(LANE_EARLY_LIBS)) -- \
	  $(call openroad_stage,$*,flow/lib/repair.tcl)
	@cat $(FLOW_OUT)/$*/5_repair_slack.rpt

# From hold repair on, the top reads the routed partition's views, whose
# inputs already carry the partition's own hold repair. Against the views
# from the partition's tree, the top repaired hold at the partition pins
# that the partition repairs inside (a scan_in hold time of 124 ps at FF).
pcs_tgc-hold: pcs_lane-model
final_views = $(if $(filter pcs_tgc,$(1)),LANE_VIEWS=$(FLOW_OUT)/pcs_lane)
pcs_lane-hold pcs_tgc-hold: %-hold: %-repair
	@$(STAGE) $(FLOW_OUT)/$*/5_hold.odb $(FLOW_OUT)/$*/5_hold.log \
	  flow/lib/hold.tcl $(flow_lib) flow/$*/setup.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/5_repair.odb $(if $(filter pcs_tgc,$*),$(LANE_VIEWS)) -- \
	  $(call openroad_stage,$*,flow/lib/hold.tcl,$(call final_views,$*))
	@grep -E 'hold repair added|^worst slack' $(FLOW_OUT)/$*/5_hold.log

# Hold is repaired in shift too, in a session of its own
pcs_lane-hold-shift pcs_tgc-hold-shift: %-hold-shift: %-hold
	@$(STAGE) $(FLOW_OUT)/$*/5_hold_shift.odb $(FLOW_OUT)/$*/5_hold_shift.log \
	  flow/lib/hold_modes.tcl $(flow_lib) flow/$*/setup.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/5_hold.odb $(if $(filter pcs_tgc,$*),$(LANE_VIEWS)) -- \
	  $(call openroad_stage,$*,flow/lib/hold_modes.tcl,HOLD_INPUT=5_hold.odb HOLD_OUTPUT=5_hold_shift.odb HOLD_MODE_SDC=constraints/$*/shift.sdc $(call final_views,$*))
	@grep -E 'hold repair in|^worst slack' $(FLOW_OUT)/$*/5_hold_shift.log

pcs_lane-grt pcs_tgc-grt: %-grt: %-hold-shift
	@$(STAGE) $(FLOW_OUT)/$*/6_grt.odb $(FLOW_OUT)/$*/6_grt.log \
	  flow/lib/global_route.tcl $(flow_lib) flow/$*/setup.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/5_hold_shift.odb $(if $(filter pcs_tgc,$*),$(LANE_VIEWS)) -- \
	  $(call openroad_stage,$*,flow/lib/global_route.tcl,GRT_INPUT=5_hold_shift.odb $(call final_views,$*))
	@grep -E 'overflow|^worst slack' $(FLOW_OUT)/$*/6_grt.log | tail -n 3

# The top's detailed route, over two hours on 8 threads and run with nothing
# beside it, takes TOP_ROUTE_THREADS of the machine's 15 cores, and so do
# the top's ECO rounds, each a full pass of the router.
TOP_ROUTE_THREADS ?= 12
top_route_stage = $(call synth_env,pcs_tgc) THREADS=$(TOP_ROUTE_THREADS) SDC=$(SDC_pcs_tgc) LANE_LEF=$(LANE_LEF) \
  LANE_VIEWS=$(LANE_EARLY_VIEWS) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/lib/detail_route.tcl
pcs_lane-route pcs_tgc-route: %-route: %-grt
	@$(STAGE) $(FLOW_OUT)/$*/6_route.odb $(FLOW_OUT)/$*/6_route.log \
	  flow/lib/detail_route.tcl flow/lib/reroute.tcl $(flow_lib) flow/$*/setup.tcl \
	  $(FLOW_OUT)/$*/6_grt.odb $(if $(filter pcs_tgc,$*),$(LANE_LEF)) -- \
	  $(if $(filter pcs_tgc,$*),$(call top_route_stage),$(call openroad_stage,$*,flow/lib/detail_route.tcl))

# ECO ON THE ROUTED DATABASE
# Rounds of repair in each mode on extracted parasitics, each routed
# incrementally (flow/NAME/eco.tcl lists them)
eco_files := flow/lib/eco.sh flow/lib/eco.tcl flow/lib/reroute.tcl flow/lib/extract.tcl flow/lib/via_resistance.tcl
pcs_lane-eco pcs_tgc-eco: %-eco: %-route
	@$(STAGE) $(FLOW_OUT)/$*/6_eco.odb $(FLOW_OUT)/$*/6_eco.log \
	  $(eco_files) $(flow_lib) flow/$*/setup.tcl flow/$*/eco.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/6_route.odb $(if $(filter pcs_tgc,$*),$(LANE_VIEWS)) -- \
	  $(call flow_env,$*) $(if $(filter pcs_tgc,$*),THREADS=$(TOP_ROUTE_THREADS) )LANE_VIEWS=$(FLOW_OUT)/pcs_lane flow/lib/eco.sh
	@grep -E '^ECO|^worst' $(FLOW_OUT)/$*/6_eco.log

# LAST ECO ROUND
# The top has one more round after the ECO stage, in a stage of its own
# (flow/pcs_tgc/eco_late.tcl), so that a change to it leaves the stage's
# rounds as they are
pcs_tgc-eco-late: pcs_tgc-eco
	@$(STAGE) $(FLOW_OUT)/pcs_tgc/6_eco_late.odb $(FLOW_OUT)/pcs_tgc/6_eco_late_stage.log \
	  flow/lib/eco_late.sh flow/lib/eco_late.tcl flow/lib/reroute.tcl $(eco_files) $(flow_lib) flow/pcs_tgc/setup.tcl \
	  flow/pcs_tgc/eco.tcl flow/pcs_tgc/eco_late.tcl $(call sdc_files,pcs_tgc) \
	  $(FLOW_OUT)/pcs_tgc/6_eco.odb $(LANE_VIEWS) -- \
	  $(call flow_env,pcs_tgc) THREADS=$(TOP_ROUTE_THREADS) LANE_VIEWS=$(FLOW_OUT)/pcs_lane flow/lib/eco_late.sh
	@grep -E '^ECO|^worst' $(FLOW_OUT)/pcs_tgc/6_eco_late.log

# CLOCK WINDOW ECO
# At the top, slower threshold voltages on the core_clk tree above its
# earliest sinks, on the routed database of the last ECO round, in a stage
# of its own (flow/pcs_tgc/clock_eco.tcl)
pcs_tgc-clock-eco: pcs_tgc-eco-late
	@$(STAGE) $(FLOW_OUT)/pcs_tgc/6_clock_eco.odb $(FLOW_OUT)/pcs_tgc/6_clock_eco_stage.log \
	  flow/lib/clock_eco.sh flow/lib/clock_eco.tcl flow/lib/extract.tcl flow/lib/via_resistance.tcl $(flow_lib) \
	  flow/pcs_tgc/setup.tcl flow/pcs_tgc/clock_eco.tcl $(call sdc_files,pcs_tgc) \
	  $(FLOW_OUT)/pcs_tgc/6_eco_late.odb $(LANE_VIEWS) -- \
	  $(call flow_env,pcs_tgc) LANE_VIEWS=$(FLOW_OUT)/pcs_lane CLOCK_ECO_INPUT=6_eco_late.odb \
	  CLOCK_ECO_OUTPUT=6_clock_eco.odb flow/lib/clock_eco.sh
	@grep -E '^CLOCK ECO' $(FLOW_OUT)/pcs_tgc/6_clock_eco.log

# SCAN CLOCK ECO
# At the top, threshold voltages on the cells that carry scan_clk alone to
# the tx_clk mux, and one more cell ahead of its scan input, on the routed
# database of the clock window ECO, in a stage of its own
# (flow/pcs_tgc/scan_eco.tcl)
pcs_tgc-scan-eco: pcs_tgc-clock-eco
	@$(STAGE) $(FLOW_OUT)/pcs_tgc/6_scan_eco.odb $(FLOW_OUT)/pcs_tgc/6_scan_eco_stage.log \
	  flow/lib/scan_eco.sh flow/lib/scan_eco.tcl flow/lib/reroute.tcl flow/lib/extract.tcl flow/lib/via_resistance.tcl $(flow_lib) \
	  flow/pcs_tgc/setup.tcl flow/pcs_tgc/scan_eco.tcl $(call sdc_files,pcs_tgc) \
	  $(FLOW_OUT)/pcs_tgc/6_clock_eco.odb $(LANE_VIEWS) -- \
	  $(call flow_env,pcs_tgc) THREADS=$(TOP_ROUTE_THREADS) LANE_VIEWS=$(FLOW_OUT)/pcs_lane SCAN_ECO_INPUT=6_clock_eco.odb \
	  SCAN_ECO_OUTPUT=6_scan_eco.odb flow/lib/scan_eco.sh
	@grep -E '^SCAN ECO' $(FLOW_OUT)/pcs_tgc/6_scan_eco.log

# FINAL VIEWS: SPEF, NETLIST, DEF AND GDS
eco_output = $(if $(filter pcs_tgc,$(1)),6_scan_eco.odb,6_eco.odb)
pcs_lane-final: pcs_lane-eco
pcs_tgc-final: pcs_tgc-scan-eco
pcs_lane-final pcs_tgc-final: %-final:
	@$(STAGE) $(FLOW_OUT)/$*/6_final.odb $(FLOW_OUT)/$*/6_final.log \
	  flow/lib/final.tcl flow/lib/via_resistance.tcl $(flow_lib) flow/$*/setup.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/$(call eco_output,$*) $(if $(filter pcs_tgc,$*),$(LANE_VIEWS)) -- \
	  $(call openroad_stage,$*,flow/lib/final.tcl,LANE_VIEWS=$(FLOW_OUT)/pcs_lane$(if $(filter pcs_tgc,$*), FINAL_INPUT=6_scan_eco.odb))
	@cat $(FLOW_OUT)/$*/6_final_slack.rpt

# TIMING OF THE FINAL DATABASE
# Every mode at SS, TT and FF, each in a session of its own on the final
# SPEF, as sign-off times them
pcs_tgc-timing: pcs_lane-model
pcs_lane-timing pcs_tgc-timing: %-timing: %-final
	@$(STAGE) $(FLOW_OUT)/$*/6_timing.rpt $(FLOW_OUT)/$*/6_timing.log \
	  flow/lib/timing.sh flow/lib/timing.tcl $(flow_lib) flow/$*/setup.tcl $(call sdc_files,$*) \
	  $(FLOW_OUT)/$*/6_final.odb $(FLOW_OUT)/$*/6_final.spef $(if $(filter pcs_tgc,$*),$(LANE_VIEWS)) -- \
	  $(call flow_env,$*) LANE_VIEWS=$(FLOW_OUT)/pcs_lane flow/lib/timing.sh
	@cat $(FLOW_OUT)/$*/6_timing.rpt

KIT_GDS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_LEFS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
BANK_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
pcs_tgc-gds: pcs_lane-gds
pcs_tgc-final: pcs_lane-model
pcs_lane-gds pcs_tgc-gds: %-gds: %-final
	@$(STAGE) $(FLOW_OUT)/$*/6_final.gds $(FLOW_OUT)/$*/6_gds.log \
	  flow/lib/gds.sh flow/lib/gds_dates.py $(FLOW_OUT)/$*/6_final.def $(if $(filter pcs_tgc,$*),$(FLOW_OUT)/pcs_lane/6_final.gds) -- \
	  flow/lib/gds.sh $(FLOW_OUT)/$* $* $(KIT_LEFS) $(if $(filter pcs_tgc,$*),$(BANK_LEF) $(LANE_LEF)) -- \
	  $(KIT_GDS) $(if $(filter pcs_tgc,$*),$(FLOW_OUT)/pcs_lane/6_final.gds)

# PARTITION INSERTION
pcs_lane-insertion: pcs_lane-final
	@$(STAGE) $(LANE_INSERTION) $(FLOW_OUT)/pcs_lane/insertion.log \
	  flow/lib/insertion.tcl $(flow_lib) flow/pcs_lane/setup.tcl $(call sdc_files,pcs_lane) \
	  $(FLOW_OUT)/pcs_lane/6_final.odb $(FLOW_OUT)/pcs_lane/6_final.spef -- \
	  $(call openroad_stage,pcs_lane,flow/lib/insertion.tcl,INSERTION_MODE=func)
	@$(STAGE) $(LANE_LOOPBACK_INSERTION) $(FLOW_OUT)/pcs_lane/insertion_loopback.log \
	  flow/lib/insertion.tcl $(flow_lib) flow/pcs_lane/setup.tcl $(call sdc_files,pcs_lane) \
	  $(FLOW_OUT)/pcs_lane/6_final.odb $(FLOW_OUT)/pcs_lane/6_final.spef -- \
	  $(call openroad_stage,pcs_lane,flow/lib/insertion.tcl,INSERTION_MODE=loopback)
	@cat $(LANE_INSERTION) $(LANE_LOOPBACK_INSERTION)

# TIMING VIEWS
# Each corner in a session of its own. The top's placement, tree and repair
# read early views from the partition's built tree, so that they need not
# wait for its route. The top's final timing and sign-off read the views
# from the routed partition with its extracted parasitics.
pcs_lane-model: $(LANE_CORNERS:%=pcs_lane-model-%)
pcs_lane-early-model: $(LANE_CORNERS:%=pcs_lane-early-model-%)
$(LANE_CORNERS:%=pcs_lane-model-%): pcs_lane-model-%: pcs_lane-final
	@$(STAGE) $(FLOW_OUT)/pcs_lane/pcs_lane_$*.lib $(FLOW_OUT)/pcs_lane/model_$*.log \
	  flow/lib/model.tcl $(flow_lib) flow/pcs_lane/setup.tcl $(call sdc_files,pcs_lane) \
	  $(FLOW_OUT)/pcs_lane/6_final.odb $(FLOW_OUT)/pcs_lane/6_final.spef -- \
	  $(call openroad_stage,pcs_lane,flow/lib/model.tcl,CORNER=$* SDC_FOR_VIEWS=1 MODEL_STAGE=6_final VIEWS_DIR=$(FLOW_OUT)/pcs_lane)
$(LANE_CORNERS:%=pcs_lane-early-model-%): pcs_lane-early-model-%: pcs_lane-cts
	@mkdir -p $(LANE_EARLY_VIEWS)
	@$(STAGE) $(LANE_EARLY_VIEWS)/pcs_lane_$*.lib $(LANE_EARLY_VIEWS)/model_$*.log \
	  flow/lib/model.tcl $(flow_lib) flow/pcs_lane/setup.tcl $(call sdc_files,pcs_lane) \
	  $(FLOW_OUT)/pcs_lane/5_cts.odb -- \
	  $(call openroad_stage,pcs_lane,flow/lib/model.tcl,CORNER=$* SDC_FOR_VIEWS=1 MODEL_STAGE=5_cts VIEWS_DIR=$(LANE_EARLY_VIEWS))

# LAYOUT PICTURES
# The placed cells by unit, from the final database, and the GDS as drawn
pcs_lane-image pcs_tgc-image: %-image: %-gds
	@$(STAGE) $(FLOW_OUT)/$*/layout.png $(FLOW_OUT)/$*/image.log \
	  flow/lib/image.tcl $(flow_lib) $(FLOW_OUT)/$*/6_final.odb -- \
	  $(call openroad_stage,$*,flow/lib/image.tcl,STAGE_DB=6_final.odb)
	@$(STAGE) $(FLOW_OUT)/$*/gds.png $(FLOW_OUT)/$*/gds_image.log \
	  flow/lib/gds_image.py $(FLOW_OUT)/$*/6_final.gds -- \
	  klayout -zz -rd gds=$(FLOW_OUT)/$*/6_final.gds -rd png=$(FLOW_OUT)/$*/gds.png \
	    -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd width=$(if $(filter pcs_lane,$*),2400,1400) \
	    -r flow/lib/gds_image.py

# CI
# The partition through global placement, with its checks: constraints that
# match nothing, unconstrained endpoints, legal placement and a connected
# supply.
ci-flow: pcs_lane-place

# Early sign-off of both levels' constraints. The top is judged on its
# synthesized netlist without the partition's views, because building them
# needs the partition's tree and takes longer than CI allows. Paths into the
# partitions are then judged by pcs_tgc-early and the whole run.
EARLY_JOBS ?= $(THREADS)

ci-early-lane: ci-flow
	signoff run signoff/pcs_lane.toml -j $(EARLY_JOBS) -D flow=$(FLOW_OUT) \
	  --early $(FLOW_OUT)/pcs_lane/3_place.odb --out $(BUILD)/ci/early_lane

ci-early-tgc: pcs_tgc-synth pcs_lane-abstract
	signoff run signoff/pcs_tgc.toml -j $(EARLY_JOBS) -D flow=$(FLOW_OUT) -D lane_views=$(BUILD)/ci/no_views \
	  --early $(FLOW_OUT)/pcs_tgc/1_synth.v --out $(BUILD)/ci/early_tgc

pcs_tgc-early: pcs_tgc-synth pcs_lane-abstract pcs_lane-model
	signoff run signoff/pcs_tgc.toml -j $(EARLY_JOBS) -D flow=$(FLOW_OUT) -D lane_views=$(FLOW_OUT)/pcs_lane \
	  --early $(FLOW_OUT)/pcs_tgc/1_synth.v --out $(FLOW_OUT)/pcs_tgc/early

check_env = env RTL_DIR=$(RTL_DIR) DONT_USE_CELLS='$(DONT_USE_CELLS)' OUT_DIR=$(FLOW_OUT)/check

check-floorplan: pcs_lane-place pcs_tgc-floorplan
	@set -o pipefail; status=0; \
	$(check_env) CHECK_LEVEL=pcs_lane CHECK_DB=$(FLOW_OUT)/pcs_lane/3_place.odb CHECK_PINS=flow/pins/pcs_lane.csv \
	  openroad -exit -no_init flow/check/floorplan_check.tcl | grep -E '^(PASS|FAIL|floorplan)' || status=1; \
	$(check_env) CHECK_LEVEL=pcs_tgc CHECK_DB=$(FLOW_OUT)/pcs_tgc/2_floorplan.odb CHECK_PINS=flow/pins/pcs_tgc.csv \
	  openroad -exit -no_init flow/check/floorplan_check.tcl | grep -E '^(PASS|FAIL|floorplan)' || status=1; \
	exit $$status

SELFTEST_JOBS ?= 1

check-floorplan-selftest: pcs_lane-place pcs_tgc-floorplan
	@$(check_env) SELFTEST_JOBS=$(SELFTEST_JOBS) flow/check/selftest.sh $(FLOW_OUT) $(FLOW_OUT)/selftest
