# SIGN-OFF RUN
# Both levels from a clean checkout to GDS, the sign-off command at each
# level (the partition first, since the top's run asks for its pass), then
# the project's own scripts and the hand-off views with their trial. Every
# part runs and the target fails if any did.
#
# Two jobs at a time: the partition's flow beside the top's placement, then
# the partition's sign-off run (SIGNOFF_LANE_JOBS) beside the top's tree,
# route and ECO. Each part writes its exit status, so that a failed part
# stops none of the others.

SIGNOFF_OUT := $(BUILD)/signoff
# The own checks read the final databases and netlists of this build: the
# scan flush of each level, and the four-state run of the synthesized and
# final netlists. The transmit latency reads the bench's workload run.
OWN_CHECKS ?= workload report scan-shift-final four-state-final handoff handoff-trial
SIGNOFF_LANE_JOBS ?= 4

.PHONY: signoff signoff-lane signoff-tgc signoff-own signoff-parts
.PHONY: signoff-lane-status signoff-tgc-status signoff-own-status

signoff:
	@rm -f $(SIGNOFF_OUT)/pcs_lane.status $(SIGNOFF_OUT)/pcs_tgc.status $(SIGNOFF_OUT)/own.status
	@$(MAKE) --no-print-directory -j 2 signoff-parts || true
	@status=0; \
	for part in pcs_lane pcs_tgc own; do \
	  if [ ! -s $(SIGNOFF_OUT)/$$part.status ]; then \
	    echo "signoff: $$part did not run"; status=1; \
	  elif [ "$$(cat $(SIGNOFF_OUT)/$$part.status)" != 0 ]; then \
	    echo "signoff: $$part failed (exit $$(cat $(SIGNOFF_OUT)/$$part.status))"; status=1; \
	  else \
	    echo "signoff: $$part passed"; \
	  fi; \
	done; \
	exit $$status

signoff-parts: signoff-lane-status signoff-tgc-status signoff-own-status

signoff-lane-status: flow-lane
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory signoff-lane SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS); echo $$? > $(SIGNOFF_OUT)/pcs_lane.status

signoff-tgc-status: flow-tgc signoff-lane-status
	@$(MAKE) --no-print-directory signoff-tgc; echo $$? > $(SIGNOFF_OUT)/pcs_tgc.status

signoff-own-status: signoff-tgc-status
	@$(MAKE) --no-print-directory signoff-own; echo $$? > $(SIGNOFF_OUT)/own.status

SIGNOFF_JOBS ?= $(THREADS)
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-lane:
	signoff run signoff/pcs_lane.toml -j $(SIGNOFF_JOBS) -D flow=$(FLOW_OUT) --out $(SIGNOFF_OUT)/pcs_lane $(SIGNOFF_FLAGS)

signoff-tgc:
	signoff run signoff/pcs_tgc.toml -j $(SIGNOFF_JOBS) -D flow=$(FLOW_OUT) -D lane_views=$(FLOW_OUT)/pcs_lane \
	  --out $(SIGNOFF_OUT)/pcs_tgc $(SIGNOFF_FLAGS)

.PHONY: workload scan-shift-final four-state-final
workload:
	@$(MAKE) --no-print-directory bench-one TEST=workload > /dev/null

scan-shift-final:
	@$(MAKE) --no-print-directory scan-shift LEVEL=pcs_lane DB=$(FLOW_OUT)/pcs_lane/6_final.odb
	@$(MAKE) --no-print-directory scan-shift LEVEL=pcs_tgc DB=$(FLOW_OUT)/pcs_tgc/6_final.odb \
	  DFT_LANE_DB=$(FLOW_OUT)/pcs_lane/6_final.odb

four-state-final:
	@$(MAKE) --no-print-directory four-state
	@$(MAKE) --no-print-directory four-state VIEW=netlist FOUR_STATE_LANE_NETLIST=$(FLOW_OUT)/pcs_lane/6_final.v \
	  FOUR_STATE_TGC_NETLIST=$(FLOW_OUT)/pcs_tgc/6_final.v

# Each check runs all its parts (-k): at the release run of c959ce6 the
# clock report's failure stopped 'report' before its flat timing, cell and
# latency parts
signoff-own:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) -k --no-print-directory $$check || status=1; done; \
	exit $$status
