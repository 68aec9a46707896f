# CI: function sign-off at both levels, with coverage from the RTL freeze
# on, the placed partition, early constraint checks and the floorplan check

# The two function runs go side by side, 7 cores each
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_JOBS ?= 7

# The function checks run beside the flow steps, which share stages among
# themselves and so run in order
CI_FLOW_STEPS := model-test formal-fifo ci-flow ci-early-lane ci-early-tgc \
                 check-floorplan check-floorplan-selftest

.PHONY: ci ci-function ci-function-lane ci-function-tgc

ci:
	@status=0; \
	scripts/ci_steps.sh ci-function & function=$$!; \
	scripts/ci_steps.sh $(CI_FLOW_STEPS) || status=1; \
	wait $$function || status=1; \
	exit $$status

ci-function:
	$(MAKE) --no-print-directory -j 2 ci-function-lane ci-function-tgc

ci-function-lane:
	signoff run signoff/pcs_lane.toml -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/ci/function_lane

ci-function-tgc:
	signoff run signoff/pcs_tgc.toml -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/ci/function_tgc
