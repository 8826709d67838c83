CI_LEVELS := part top
CI_BENCH_GROUPS := lock,design,bench,coverage,mutants
CI_CORES := 4
# the top's mutant runs are the longest step of CI, so its bench gets the cores that the layout steps leave
CI_BENCH_CORES_part := 4
CI_BENCH_CORES_top := 7
CI_SIGNOFF := $(BUILD)/signoff
CI_LOGS := $(CI_SIGNOFF)/ci_steps
CI_STEPS := ci-bench ci-flow equivalence-part $(addprefix ci-early-,$(CI_LEVELS)) check-model check-probes

# lanes
# a step listed here as STEP:EARLIER runs after EARLIER in its lane, because it reads what EARLIER builds or
# to hold the lane to four cores; every other step of CI_STEPS starts a lane, and the lanes run side by side
CI_AFTER := equivalence-part:ci-flow ci-early-part:equivalence-part ci-early-top:ci-early-part check-model:ci-early-top \
	check-probes:check-model
ci_earlier = $(word 2,$(subst :, ,$(filter $(1):%,$(CI_AFTER))))
ci_lane = $(1) $(foreach step,$(CI_STEPS),$(if $(filter $(1),$(call ci_earlier,$(step))),$(call ci_lane,$(step))))
CI_LANES = $(foreach step,$(CI_STEPS),$(if $(filter $(CI_STEPS),$(call ci_earlier,$(step))),,"$(strip $(call ci_lane,$(step)))"))

include tools/equivalence.mk

.PHONY: ci ci-bench $(addprefix ci-bench-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS))

# every step runs even after one fails, so a single run shows all that is broken; each step's output is held
# in its own log and shown whole once every lane has ended
ci:
	@mkdir -p $(CI_LOGS); \
	rm -f $(CI_LOGS)/*; \
	begin=$$(date +%s); \
	for lane in $(CI_LANES); do \
		for step in $$lane; do \
			start=$$(date +%s); \
			echo "-- $$step started at $$(( start - begin )) s"; \
			$(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; \
			echo $$? > $(CI_LOGS)/$$step.status; \
			echo "$$(( start - begin )) $$(( $$(date +%s) - begin ))" > $(CI_LOGS)/$$step.time; \
			echo "-- $$step ended at $$(( $$(date +%s) - begin )) s"; \
		done & \
	done; \
	wait; \
	failed=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		cat $(CI_LOGS)/$$step.log; \
		read start end < $(CI_LOGS)/$$step.time; \
		echo "== $$step: $$(( end - start )) s, from $$start s to $$end s"; \
		[ "$$(cat $(CI_LOGS)/$$step.status)" = 0 ] || failed="$$failed $$step"; \
	done; \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: all steps passed"

# testbench and design checks, both levels side by side since the mutant runs take most of the time
ci-bench:
	@mkdir -p $(CI_SIGNOFF)
	@status=0; pids=""; \
	for level in $(CI_LEVELS); do \
		$(MAKE) --no-print-directory ci-bench-$$level > $(CI_SIGNOFF)/ci_$${level}_bench.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(CI_LEVELS); do echo "-- $$level"; cat $(CI_SIGNOFF)/ci_$${level}_bench.log; done; \
	exit $$status

$(addprefix ci-bench-,$(CI_LEVELS)): ci-bench-%:
	signoff run -j $(CI_BENCH_CORES_$*) signoff/hcl_$*.toml --only $(CI_BENCH_GROUPS) --out $(CI_SIGNOFF)/ci_$*_bench

# constraints and taps before routing
ci-early-part: $(PART)/2_place.def
	signoff run -j $(CI_CORES) signoff/hcl_part.toml --early $(PART)/2_place.def --out $(CI_SIGNOFF)/ci_part_early

# the partition's timing views come from its routed layout, which CI does not build, so the top is judged
# with the partition by its ports alone unless $(PART) holds them
ci-early-top: $(TOP)/synth.v
	signoff run -j $(CI_CORES) signoff/hcl_top.toml --early $(TOP)/synth.v -D part=$(PART) --out $(CI_SIGNOFF)/ci_top_early
