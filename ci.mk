CI_LEVELS := part top
CI_BENCH_GROUPS := lock,design,bench,coverage,mutants
CI_CORES := 4
CI_SIGNOFF := $(BUILD)/signoff
CI_STEPS := ci-bench ci-flow equivalence-part $(addprefix ci-early-,$(CI_LEVELS))

include tools/equivalence.mk

.PHONY: ci ci-bench $(addprefix ci-bench-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS))

# every step runs even after one fails, so a single run shows all that is broken
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
		echo "== $$step: $$(( $$(date +%s) - start )) s"; \
	done; \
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
	signoff run -j $(CI_CORES) signoff/hcl_$*.toml --only $(CI_BENCH_GROUPS) --out $(CI_SIGNOFF)/ci_$*_bench

# constraints and taps before routing
ci-early-part: $(PART)/2_place.def
	signoff run -j $(CI_CORES) signoff/hcl_part.toml --early $(PART)/2_place.def --out $(CI_SIGNOFF)/ci_part_early

# the partition's timing views come from its routed layout, which CI does not build, so the top is judged
# with the partition by its ports alone unless $(PART) holds them
ci-early-top: $(TOP)/synth.v
	signoff run -j $(CI_CORES) signoff/hcl_top.toml --early $(TOP)/synth.v -D part=$(PART) --out $(CI_SIGNOFF)/ci_top_early
