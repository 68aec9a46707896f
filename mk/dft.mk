# Four-state reset check and scan shift flush, with their selftest

DFT_DIR = $(BUILD)/dft
DFT_CELLS = $(DFT_DIR)/cells/asap7_cells.v
DFT_THREADS = $(if $(filter 1,$(THREADS)),1,2)

.PHONY: dft-cells four-state scan-shift scan-shift-mutants dft-selftest

# CELL MODELS
# Written from the kit's Liberty at run time, never committed
dft-cells: $(DFT_CELLS)

$(DFT_CELLS): scripts/dft/cell_models.py
	python3 scripts/dft/cell_models.py $@

# FOUR-STATE
# Every level and view by default, or one of them with LEVEL and VIEW. The
# netlists are the synthesized ones unless given. FOUR_STATE_ORIGIN=1 names
# the registers behind each unknown netlist output.
FOUR_STATE_LEVELS = $(or $(LEVEL),pcs_lane pcs_tgc)
FOUR_STATE_VIEWS = $(or $(VIEW),rtl netlist)
FOUR_STATE_LANE_NETLIST ?= $(FLOW_OUT)/pcs_lane/1_synth.v
FOUR_STATE_TGC_NETLIST ?= $(FLOW_OUT)/pcs_tgc/1_synth.v
four_state_env = CELL_MODELS=$(DFT_CELLS) LANE_NETLIST=$(FOUR_STATE_LANE_NETLIST) TGC_NETLIST=$(FOUR_STATE_TGC_NETLIST)

# The synthesis stages rerun only when their inputs change.
four_state_synth = pcs_lane-synth $(if $(filter pcs_tgc,$(FOUR_STATE_LEVELS)),pcs_tgc-synth)

four-state: $(if $(filter netlist,$(FOUR_STATE_VIEWS)),$(DFT_CELLS) $(four_state_synth))
	@failed=0; \
	for level in $(FOUR_STATE_LEVELS); do \
	  for view in $(FOUR_STATE_VIEWS); do \
	    $(four_state_env) scripts/dft/four_state.sh $$level $$view none $(DFT_DIR)/four_state || failed=$$((failed + 1)); \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# SCAN SHIFT
# LEVEL is pcs_lane or pcs_tgc, DB the stitched database. The top also needs
# the partition's database, DFT_LANE_DB.
SCAN_LEVEL = $(or $(LEVEL),pcs_lane)
DB ?= $(FLOW_OUT)/$(SCAN_LEVEL)/3_place.odb
DFT_LANE_DB ?= $(FLOW_OUT)/pcs_lane/3_place.odb
SCAN_DIR = $(DFT_DIR)/scan_$(SCAN_LEVEL)
scan_netlists = $(SCAN_DIR)/pcs_lane.v $(if $(filter pcs_tgc,$(SCAN_LEVEL)),$(SCAN_DIR)/pcs_tgc.v)
write_netlist = DB=$(1) NETLIST=$(2) openroad -exit -no_init -threads $(DFT_THREADS) scripts/dft/write_netlist.tcl \
  > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }; grep WARNING $(2).log || true

scan-shift: $(DFT_CELLS)
	@mkdir -p $(SCAN_DIR)
	@$(call write_netlist,$(if $(filter pcs_tgc,$(SCAN_LEVEL)),$(DFT_LANE_DB),$(DB)),$(SCAN_DIR)/pcs_lane.v)
	@$(if $(filter pcs_tgc,$(SCAN_LEVEL)),$(call write_netlist,$(DB),$(SCAN_DIR)/pcs_tgc.v))
	@CELL_MODELS=$(DFT_CELLS) THREADS=$(DFT_THREADS) scripts/dft/scan_shift.sh $(SCAN_LEVEL) $(SCAN_LEVEL) $(SCAN_DIR) \
	  $(scan_netlists)

# Broken copies of the partition's stitched netlist must fail: a cut SI, SI
# swapped between the two chains and a flop whose SE is tied low.
scan-shift-mutants: $(DFT_CELLS)
	@mkdir -p $(DFT_DIR)/mutants
	@$(call write_netlist,$(DB),$(DFT_DIR)/mutants/pcs_lane.v)
	CELL_MODELS=$(DFT_CELLS) THREADS=$(DFT_THREADS) scripts/dft/selftest.sh mutants $(DFT_DIR)/mutants \
	  $(DFT_DIR)/mutants/pcs_lane.v

# SELFTEST
# The clean partition RTL and the hand-made chains must pass, each bad input
# must fail.
dft-selftest: $(DFT_CELLS)
	CELL_MODELS=$(DFT_CELLS) THREADS=$(DFT_THREADS) scripts/dft/selftest.sh basic $(DFT_DIR)/selftest
