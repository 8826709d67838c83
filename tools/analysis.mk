ANALYSIS_TIMEOUT := 1200

# $(call layout_script,RUN,SCRIPT,ENVIRONMENT,PATTERN)
# runs an OpenROAD script in the router, which reads its own databases
layout_script = mkdir -p $(CHECKS) && \
	{ $(3) timeout $(ANALYSIS_TIMEOUT) $(LAYOUT) -threads $(THREADS) -exit scripts/$(2).tcl \
		> $(CHECKS)/$(1).log 2>&1; \
	status=$$?; grep -E '^($(4))' $(CHECKS)/$(1).log || tail -5 $(CHECKS)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL (exit $$status)"; exit 1; fi; }
