# CI: function sign-off at both levels, the placed partition, early
# constraint checks and the floorplan check

SIGNOFF_JOBS ?= $(THREADS)

CI_STEPS := ci-function-lane ci-function-tgc model-test formal-fifo \
            ci-flow ci-early-lane ci-early-tgc check-floorplan \
            check-floorplan-selftest

.PHONY: ci $(CI_STEPS)

ci:
	scripts/ci_steps.sh $(CI_STEPS)

ci-function-lane:
	signoff run signoff/pcs_lane.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/ci/function_lane

ci-function-tgc:
	signoff run signoff/pcs_tgc.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/ci/function_tgc

CI_FUNCTION_CHECKS ?= lock,design,bench
