# HAND-OFF VIEWS
# What chip integration takes of each level, all from the routed databases
# of one build. Without HANDOFF_COMMIT the flow is first brought up to date
# with this checkout, and the manifest names its commit. With it, the build
# in $(FLOW_OUT) is taken as it stands, as built from that commit, and the
# manifest also names the checkout that wrote the constraints, pin maps and
# scan tables, which should be the same.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR).logs
HANDOFF_COMMIT ?=
HANDOFF_MODES := func loopback shift
HANDOFF_LEVELS := pcs_lane pcs_tgc

handoff_checkout = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)
handoff_commit = $(or $(HANDOFF_COMMIT),$(handoff_checkout))
handoff_sources = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(FLOW_OUT)/$(level)/6_final.,odb gds v spef)) \
  $(LANE_LEF) $(LANE_VIEWS)
handoff_env = $(call synth_env,$(1)) THREADS=$(THREADS) LANE_LEF=$(LANE_LEF) LANE_VIEWS=$(FLOW_OUT)/pcs_lane \
  HANDOFF_DIR=$(HANDOFF_DIR)/$(1)
handoff_session = $(call handoff_env,$(1)) $(3) openroad -exit -no_init -threads $(THREADS) $(2) \
  > $(HANDOFF_LOGS)/$(4).log 2>&1 || { grep -v '^$$' $(HANDOFF_LOGS)/$(4).log | tail -n 5; exit 1; }

.PHONY: handoff

handoff: $(if $(HANDOFF_COMMIT),,pcs_lane-gds pcs_lane-model pcs_tgc-gds)
	@missing=0; \
	for file in $(handoff_sources); do [ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; done; \
	[ $$missing -eq 0 ]
	@rm -rf $(HANDOFF_DIR)/manifest.tsv $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS)) $(HANDOFF_LOGS)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS)) $(HANDOFF_LOGS)
	@sha256sum $(handoff_sources) > $(HANDOFF_LOGS)/sources.sha256

# Layout, netlist with scan, parasitics and the partition's abstract, as built
	@for level in $(HANDOFF_LEVELS); do \
	  for view in gds v spef; do cp $(FLOW_OUT)/$$level/6_final.$$view $(HANDOFF_DIR)/$$level/$$level.$$view; done; \
	done
	@cp $(LANE_LEF) $(LANE_VIEWS) $(HANDOFF_DIR)/pcs_lane/

# The top's GDS is streamed with the partition's, and the banks have none
	@for level in $(HANDOFF_LEVELS); do \
	  klayout -zz -rd gds=$(HANDOFF_DIR)/$$level/$$level.gds -rd top=$$level -rd 'empty=fakeregfile_*' \
	    -r flow/handoff/gds_check.py || exit 1; \
	done

# LVS netlist, pin map and scan chains; the top's chains read the partition's
	@echo "handoff: netlists, pin maps and scan chains"
	@$(call handoff_session,pcs_lane,flow/handoff/views.tcl,SDC=constraints/pcs_lane/func.sdc HANDOFF_PINS=flow/pins/pcs_lane.csv,views_pcs_lane)
	@$(call handoff_session,pcs_tgc,flow/handoff/views.tcl,SDC=constraints/pcs_tgc/func.sdc HANDOFF_PINS=flow/pins/pcs_tgc.csv \
	  HANDOFF_LANE_SCAN=$(HANDOFF_DIR)/pcs_lane/pcs_lane_scan.txt,views_pcs_tgc)

# Constraints of each mode, one session each
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  echo "handoff: $(level) $(mode) constraints"; \
	  $(call handoff_session,$(level),flow/handoff/sdc.tcl,SDC=constraints/$(level)/$(mode).sdc HANDOFF_MODE=$(mode),sdc_$(level)_$(mode));))

# The sessions read the build in place for several minutes, so a flow
# running in it meanwhile would mix two builds in one set
	@sha256sum --check --quiet $(HANDOFF_LOGS)/sources.sha256 || \
	  { echo "handoff: $(FLOW_OUT) changed during the hand-off, so the set is not of one build"; exit 1; }

	@python3 flow/handoff/manifest.py $(HANDOFF_DIR) --commit $(handoff_commit) --checkout $(handoff_checkout) \
	  --build $(FLOW_OUT)

# HAND-OFF TRIAL
# The top as chip integration would time it: a plain sta session per mode
# and corner that reads only the hand-off set and the kit's own Liberty,
# its SEQ files edited as the integration notes say. Four sessions run at
# once, one thread each.
HANDOFF_TRIAL_DIR ?= $(HANDOFF_DIR).trial
HANDOFF_CORNERS := SS TT FF
HANDOFF_TRIAL_SESSIONS := 4

.PHONY: handoff-trial

handoff-trial:
	@rm -rf $(HANDOFF_TRIAL_DIR)
	@mkdir -p $(HANDOFF_TRIAL_DIR)
	@awk -F '\t' '$$1 !~ /^#/ && $$1 != "file" { print $$6 "  " $$1 }' $(HANDOFF_DIR)/manifest.tsv | \
	  (cd $(HANDOFF_DIR) && sha256sum --check --quiet --strict) || { echo "handoff-trial: the set differs from its manifest"; exit 1; }
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done | \
	  xargs -P $(HANDOFF_TRIAL_SESSIONS) -n 2 sh -c 'HANDOFF_DIR=$(HANDOFF_DIR) TRIAL_WORK=$(HANDOFF_TRIAL_DIR) TRIAL_MODE=$$0 TRIAL_CORNER=$$1 \
	    sta -no_init -no_splash -exit -threads 1 flow/handoff/trial.tcl > $(HANDOFF_TRIAL_DIR)/$$0_$$1.log 2>&1; \
	    echo $$? > $(HANDOFF_TRIAL_DIR)/$$0_$$1.status' || true

# A session passes only with exit status 0 and its closing line, so that a
# crash after the last report still fails
	@failed=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_TRIAL_DIR)/$${mode}_$$corner.log; \
	  status=$$(cat $(HANDOFF_TRIAL_DIR)/$${mode}_$$corner.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ] && grep -q "^TRIAL $$mode " $$log; then \
	    grep "^TRIAL $$mode " $$log; \
	  else \
	    echo "handoff-trial: $$mode $$corner failed, exit status $$status"; grep -v '^$$' $$log | tail -n 3; failed=1; \
	  fi; \
	done; done; \
	[ $$failed -eq 0 ]
