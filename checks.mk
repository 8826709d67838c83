CHECKS := $(BUILD)/checks
PART_SIGNOFF ?= $(BUILD)/signoff/hcl_part
TOP_SIGNOFF ?= $(BUILD)/signoff/hcl_top
PYTHON_EXE ?= python3
PART_NETLIST := $(PART)/6_final.v
TOP_NETLISTS := $(PART)/6_final.v $(TOP)/6_final.v

include tools/sim.mk
include tools/analysis.mk

FLAT_RUNS := func-slow func-fast shift-slow shift-fast func-slow_kit func-fast_kit shift-slow_kit shift-fast_kit
OWN_CHECKS := check-scan-part check-scan-top check-reset-part check-reset-top check-bist \
	$(addprefix check-flat-timing-,$(FLAT_RUNS)) check-ir check-layout-part check-layout-top check-metal-density

.PHONY: own-checks check-scan check-reset check-flat-timing check-layout-figures $(OWN_CHECKS)

# these read what the flow and the sign-off runs left in build/ and never start a build, so a check whose input
# is missing fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# scan shift through every chain of the final netlists
check-scan: check-scan-part check-scan-top

check-scan-part:
	@$(call netlist_sim,scan_part,hcl_part_netlist_tb,$(PART_NETLIST),+test=scan +chains=$(PART)/scan_chains.txt)

check-scan-top:
	@$(call netlist_sim,scan_top,hcl_top_netlist_tb,$(TOP_NETLISTS),+test=scan \
		+part_chains=$(PART)/scan_chains.txt +top_chains=$(TOP)/scan_chains.txt)

# control outputs known after both resets, from unknown registers
check-reset: check-reset-part check-reset-top

check-reset-part:
	@$(call netlist_sim,reset_part,hcl_part_netlist_tb,$(PART_NETLIST),+test=reset)

check-reset-top:
	@$(call netlist_sim,reset_top,hcl_top_netlist_tb,$(TOP_NETLISTS),+test=reset)

# memory test over the register ring, clean and with one stuck sram cell that it must report
# registers start at random values, as in silicon
check-bist:
	@$(call netlist_sim,bist_top,hcl_top_netlist_tb,$(TOP_NETLISTS),+test=bist,random)
	@$(call netlist_sim,bist_top_fault,hcl_top_netlist_tb,$(TOP_NETLISTS),+test=bist +fault +expect_fault,random)

# timing across both levels, each partition copy with its own parasitics
# a sign-off run's extraction is read where that run judged this very layout (its exported DEF has the level's
# lines, in any order, header lines aside), else the flow's; file dates can't tell, since a rebuild rewrites
# identical files
signoff_corner = $(if $(filter slow%,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
layout_digest = $(shell grep -v -e '^\#' -e 'generated-by' $(1) 2>/dev/null | LC_ALL=C sort | md5sum | cut -d' ' -f1)
same_layout = $(and $(wildcard $(1)),$(wildcard $(2)),$(filter $(call layout_digest,$(1)),$(call layout_digest,$(2))))
parasitics = $(if $(and $(wildcard $(1)/parasitics/$(3).spef),$(call same_layout,$(1)/layout/final.def,$(2)/6_final.def)),$(1)/parasitics/$(3).spef,$(2)/6_final.spef)
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

$(addprefix check-flat-timing-,$(FLAT_RUNS)): check-flat-timing-%:
	@$(call layout_script,flat_timing_$*,flat_timing,MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
		TOP_NETLIST=$(TOP)/6_final.v PART_NETLIST=$(PART_NETLIST) \
		TOP_SPEF=$(call parasitics,$(TOP_SIGNOFF),$(TOP),$(call signoff_corner,$(call flat_corner,$*))) \
		PART_SPEF=$(call parasitics,$(PART_SIGNOFF),$(PART),$(call signoff_corner,$(call flat_corner,$*))) REPORT_DIR=$(CHECKS)/flat_timing,flat timing)

# static drop of both levels together
check-ir:
	@python3 scripts/ir_sum.py $(PART_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# decap share, empty sites and spare reach come from the layout check, utilization and density from here
check-layout-figures: check-layout-part check-layout-top check-metal-density

check-layout-part check-layout-top: check-layout-%:
	@test -r $(BUILD)/hcl_$*/6_final.def || { echo "layout check: FAIL, $(BUILD)/hcl_$*/6_final.def is missing"; exit 1; }
	@$(call check,hcl_$*,6_final,check_layout)
	@$(call layout_script,utilization_$*,plan_utilization,LEVEL=hcl_$* RESULTS=$(BUILD)/hcl_$*,utilization)

check-metal-density:
	@mkdir -p $(CHECKS)
	@timeout 1800 $(PYTHON_EXE) scripts/metal_density.py $(TOP)/6_final_merged.gds --threads $(THREADS) \
		--report $(CHECKS)/metal_density.txt || { echo "metal density: FAIL (exit $$?)"; exit 1; }
