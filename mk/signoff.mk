# SIGN-OFF RUN
# Both levels from a clean checkout to GDS, the sign-off command at each
# level (the partition first, since the top's run asks for its pass), then
# the project's own scripts. Every part runs and the target fails if any did.

SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS ?= report scan-shift four-state

.PHONY: signoff signoff-lane signoff-tgc signoff-own

signoff: flow-lane flow-tgc
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-tgc || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-lane:
	signoff run signoff/pcs_lane.toml -j $(THREADS) -D flow=$(FLOW_OUT) --out $(SIGNOFF_OUT)/pcs_lane

signoff-tgc:
	signoff run signoff/pcs_tgc.toml -j $(THREADS) -D flow=$(FLOW_OUT) -D lane_views=$(FLOW_OUT)/pcs_lane \
	  --out $(SIGNOFF_OUT)/pcs_tgc

signoff-own:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
