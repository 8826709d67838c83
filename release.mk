RELEASE_STEPS := signoff-part signoff-top signoff-views own-checks
RELEASE_LOGS := $(BUILD)/release
SIGNOFF_CORES := 8
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := hcl_part hcl_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: signoff signoff-part signoff-top signoff-views release release-part release-top handoff

# whole sign-off runs
# every step runs even after one fails, so a single run gives the verdict of every level; a step without a
# verdict line fails, except in a dry run
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff:
	@mkdir -p $(RELEASE_LOGS); \
	for step in $(RELEASE_STEPS); do \
		echo "== $$step"; \
		{ $(MAKE) --no-print-directory $$step 2>&1; echo $$? > $(RELEASE_LOGS)/$$step.status; } \
			| tee $(RELEASE_LOGS)/$$step.log; \
	done; \
	echo "== verdicts"; \
	failed=""; \
	for step in $(RELEASE_STEPS); do \
		status=$$(cat $(RELEASE_LOGS)/$$step.status); \
		verdict=$$(grep -E '^(SIGNOFF [A-Z]+ |own checks: |views: )' $(RELEASE_LOGS)/$$step.log | tail -1); \
		echo "$$step: $${verdict:-no verdict (exit $$status), see $(RELEASE_LOGS)/$$step.log}"; \
		if [ "$$status" != 0 ] || [ -z "$${verdict}$(dry_run)" ]; then failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: no level failed"

# each run writes its figures to runs/signoff.csv, against which a release run and CI compare theirs
signoff-part: route-part views-part gds-part
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/hcl_part.toml --record --out $(BUILD)/signoff/hcl_part

# the top reads the partition's views and gds as a macro
signoff-top: route-top gds-top views-part gds-part
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/hcl_top.toml -D part=$(PART) --record --out $(BUILD)/signoff/hcl_top

# the top's views for the chip, and their check, once the top is routed
signoff-views: views-top
	@$(MAKE) --no-print-directory check-views-top

# release runs, after make signoff has written the record of the same layouts; an open item fails them
release: release-part release-top

release-part:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/hcl_part.toml --release --out $(BUILD)/signoff/hcl_part_release

release-top:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/hcl_top.toml -D part=$(PART) --release --out $(BUILD)/signoff/hcl_top_release

# handoff
HANDOFF_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(BUILD)/signoff/$(level)/parasitics/$(corner).spef))
HANDOFF_INPUTS := $(TOP)/6_final_merged.gds $(PART)/6_final.gds $(PART)/hcl_part.lef \
	$(foreach corner,slow typ fast,$(PART)/hcl_part_$(corner).lib) $(TOP_VIEWS) \
	$(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/6_final.odb $(BUILD)/$(level)/6_final.def \
	$(BUILD)/signoff/$(level)/report.json) $(HANDOFF_SPEFS) $(CHECKS)/metal_density.txt
# each check's log with the files that it read, which must be older than the log
HANDOFF_CHECKS := $(CHECKS)/scan_part.log:$(PART_NETLIST) $(CHECKS)/scan_top.log:$(PART_NETLIST):$(TOP)/6_final.v \
	$(CHECKS)/reset_part.log:$(PART_NETLIST) $(CHECKS)/reset_top.log:$(PART_NETLIST):$(TOP)/6_final.v \
	$(CHECKS)/bist_top.log:$(PART_NETLIST):$(TOP)/6_final.v $(CHECKS)/bist_top_fault.log:$(PART_NETLIST):$(TOP)/6_final.v \
	$(CHECKS)/views_top.log:$(TOP)/hcl_top.lef:$(TOP)/hcl_top_slow.lib:$(TOP)/hcl_top_typ.lib:$(TOP)/hcl_top_fast.lib:$(TOP)/6_final.def
# every stage that the handoff reads from, with what it built last
HANDOFF_STAMPS := $(foreach level,$(HANDOFF_LEVELS),$(foreach stage,synth floorplan place cts grt route final,\
	--stamp $(STAMPS)/$(level)_$(stage)=$(BUILD)/$(level)/6_final.odb)) \
	--stamp $(STAMPS)/hcl_part_views=$(PART)/hcl_part_slow.lib --stamp $(STAMPS)/hcl_top_views=$(TOP)/hcl_top_slow.lib \
	--stamp $(STAMPS)/stream=$(TOP)/6_final.gds \
	--stamp $(STAMPS)/fill=$(TOP)/6_final_merged.gds

# $(call handoff_layout,LEVEL,SCRIPT,LOG,ENVIRONMENT)
handoff_layout = LEVEL=$(1) RESULTS=$(BUILD)/$(1) PART_RESULTS=$(PART) $(4) \
	$(LAYOUT) -threads $(THREADS) -exit flow/$(2).tcl > $(RELEASE_LOGS)/$(3).log 2>&1 \
	|| { tail -20 $(RELEASE_LOGS)/$(3).log; echo "handoff: FAIL, flow/$(2).tcl on $(1)"; exit 1; }

# never starts a build or a check: it packs what the last runs left, and fails on any missing piece, on a check
# that did not pass or is older than what it read, and on an extraction from a sign-off run that judged another
# layout than the level's (its exported DEF compared by content, lines in any order, header lines aside, since a
# rebuild rewrites identical files)
handoff:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
		test -r $$file || { echo "handoff: FAIL, $$file is missing"; missing=1; }; \
	done; \
	for level in $(HANDOFF_LEVELS); do \
		judged=$$(grep -v -e '^#' -e 'generated-by' $(BUILD)/signoff/$$level/layout/final.def 2>/dev/null | LC_ALL=C sort | md5sum); \
		built=$$(grep -v -e '^#' -e 'generated-by' $(BUILD)/$$level/6_final.def 2>/dev/null | LC_ALL=C sort | md5sum); \
		test -r $(BUILD)/signoff/$$level/layout/final.def && test "$$judged" = "$$built" || \
			{ echo "handoff: FAIL, the sign-off run in $(BUILD)/signoff/$$level judged another layout than $(BUILD)/$$level/6_final.def"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(RELEASE_LOGS)
	@$(PYTHON_EXE) scripts/handoff_checks.py $(HANDOFF) $(HANDOFF_CHECKS)

	cp $(TOP)/6_final_merged.gds $(HANDOFF)/hcl_top.gds
	cp $(PART)/6_final.gds $(HANDOFF)/hcl_part.gds
	cp $(PART)/hcl_part.lef $(PART)/hcl_part_slow.lib $(PART)/hcl_part_typ.lib $(PART)/hcl_part_fast.lib $(HANDOFF)/
	cp $(TOP_VIEWS) $(HANDOFF)/
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
		cp $(BUILD)/signoff/$(level)/parasitics/$(corner).spef $(HANDOFF)/$(level)_$(corner).spef$(newline)))

	$(foreach level,$(HANDOFF_LEVELS),@$(call handoff_layout,$(level),handoff_netlists,handoff_netlists_$(level),\
		NETLIST=$(HANDOFF)/$(level).v SUPPLY_NETLIST=$(HANDOFF)/$(level)_supply.v)$(newline))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
		@$(call handoff_layout,$(level),handoff_sdc,handoff_sdc_$(level)_$(mode),SIGNOFF_MODE=$(mode) \
		SPEF=$(BUILD)/signoff/$(level)/parasitics/slow_1p08V_125C.spef SDC=$(HANDOFF)/$(level)_$(mode).sdc)$(newline)))

	@$(PYTHON_EXE) scripts/spare_map.py $(HANDOFF)/spare_map.csv $(PART)/6_final.def $(TOP)/6_final.def \
		--lef $(PART)/hcl_part.lef > $(RELEASE_LOGS)/handoff_spares.log; \
		status=$$?; cat $(RELEASE_LOGS)/handoff_spares.log; exit $$status
	@$(PYTHON_EXE) scripts/handoff_figures.py $(HANDOFF)/ir_density.csv $(foreach level,$(HANDOFF_LEVELS),\
		--run $(level)=$(BUILD)/signoff/$(level)) --density $(CHECKS)/metal_density.txt --gds $(TOP)/6_final_merged.gds

	@$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_STAMPS)

define newline


endef
