RELEASE_STEPS := signoff-part signoff-top own-checks
RELEASE_LOGS := $(BUILD)/release
SIGNOFF_CORES := 8

.PHONY: signoff signoff-part signoff-top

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
		verdict=$$(grep -E '^(SIGNOFF [A-Z]+ |own checks: )' $(RELEASE_LOGS)/$$step.log | tail -1); \
		echo "$$step: $${verdict:-no verdict (exit $$status), see $(RELEASE_LOGS)/$$step.log}"; \
		if [ "$$status" != 0 ] || [ -z "$${verdict}$(dry_run)" ]; then failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: no level failed"

signoff-part: route-part views-part gds-part
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/hcl_part.toml --out $(BUILD)/signoff/hcl_part

# the top reads the partition's views and gds as a macro
signoff-top: route-top gds-top views-part gds-part
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/hcl_top.toml -D part=$(PART) --out $(BUILD)/signoff/hcl_top
