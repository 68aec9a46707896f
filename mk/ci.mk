# CI: function sign-off at both levels, with coverage from the RTL freeze
# on, mutants and the planted faults, the placed partition, early
# constraint checks and the floorplan check

# The two function runs go side by side with the flow steps. The top's
# mutant runs wait about ten minutes for its proof model, which takes one
# core, so the partition's run and the flow steps are niced and give way to
# that model where they compete for cores. The jobs add up to a little more
# than the machine's 15 cores, because the partition's mutant runs start
# about eight minutes before the top's.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants,faults
CI_FUNCTION_JOBS_LANE ?= 7
CI_FUNCTION_JOBS_TGC ?= 9
CI_NICENESS ?= 5

# The flow steps go to one make, CI_FLOW_JOBS at a time, which builds each
# stage that they share once and starts a step when its stages are ready
CI_FLOW_STEPS := model-test formal-fifo ci-flow ci-early-lane ci-early-tgc \
                 check-floorplan check-floorplan-selftest bench-timed
CI_FLOW_JOBS ?= 3
CI_EARLY_JOBS ?= 2
CI_SELFTEST_JOBS ?= 2
CI_LOGS ?= $(BUILD)/ci

.PHONY: ci ci-function ci-function-lane ci-function-tgc $(CI_FLOW_STEPS:%=ci-step-%)

ci:
	@status=0; \
	export CI_LOGS=$(CI_LOGS) EARLY_JOBS=$(CI_EARLY_JOBS) SELFTEST_JOBS=$(CI_SELFTEST_JOBS); \
	scripts/ci_steps.sh ci-function & function=$$!; \
	nice -n $(CI_NICENESS) scripts/ci_steps.sh -j $(CI_FLOW_JOBS) $(CI_FLOW_STEPS) || status=1; \
	wait $$function || status=1; \
	exit $$status

# Each step's stages, so that no two steps build one stage at the same time.
# A stage that a step needs and that is missing here is built by the step's
# own make, which is correct but may run beside another step's.
ci-step-ci-flow ci-step-ci-early-lane: pcs_lane-place
ci-step-ci-early-tgc: pcs_tgc-synth pcs_lane-abstract
ci-step-check-floorplan ci-step-check-floorplan-selftest: pcs_lane-place pcs_tgc-floorplan

$(CI_FLOW_STEPS:%=ci-step-%): ci-step-%:
	@scripts/ci_steps.sh --record $*

ci-function:
	$(MAKE) --no-print-directory -j 2 ci-function-lane ci-function-tgc

ci-function-lane:
	nice -n $(CI_NICENESS) signoff run signoff/pcs_lane.toml -j $(CI_FUNCTION_JOBS_LANE) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/ci/function_lane

ci-function-tgc:
	signoff run signoff/pcs_tgc.toml -j $(CI_FUNCTION_JOBS_TGC) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/ci/function_tgc
