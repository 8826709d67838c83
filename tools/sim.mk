SIMULATOR := poppy
SIM_SEED ?= 1
SIM_TIMEOUT := 900
NETLIST_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call netlist_sim,RUN,BENCH,NETLISTS,PLUSARGS[,random])
# registers start unknown, or at random values with a fifth argument; the cells' timing checks are off, since
# the netlist runs without delays
netlist_sim = mkdir -p $(CHECKS) && \
	for file in $(3); do test -r $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done && \
	printf '%s\n' -DFUNCTIONAL $(NETLIST_MODELS) $(3) tests/netlist/hcl_scan_flush.sv tests/netlist/$(2).sv \
		> $(CHECKS)/$(1).f && \
	{ timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(CHECKS)/$(1).f --top $(2) --seed $(SIM_SEED) -nospecify \
		--threads $(THREADS) $(if $(5),-initreg random:$(SIM_SEED)) $(4) > $(CHECKS)/$(1).log 2>&1; \
	status=$$?; grep -E '^(scan flush|reset check|bist|[a-z]+: passed)' $(CHECKS)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q ': passed$$' $(CHECKS)/$(1).log; then \
		grep -E '^(FAIL|ERROR|FATAL)' $(CHECKS)/$(1).log || tail -3 $(CHECKS)/$(1).log; \
		echo "$(1): FAIL (exit $$status)"; exit 1; fi; }

# RTL runs: the reference model's self-check and the testbench with its probes inside the design
# RTL_DIR and MODEL_PKG can name patched copies, so that a check can be seen to fail on a bad design or model
RTL_DIR ?= rtl
MODEL_PKG ?= tb/hcl_model_pkg.sv
SIM_OUT ?= $(BUILD)/sim
BENCH_PLUSARGS ?= +test=directed
BENCH_FILES = -DHCL_PROBES -DFUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(patsubst rtl/%,$(RTL_DIR)/%,$(TOP_RTL)) $(MODEL_PKG) tb/hcl_tb.sv

BIST_START_FILES = -DFUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(patsubst rtl/%,$(RTL_DIR)/%,$(TOP_RTL)) $(MODEL_PKG) tests/hcl_bist_start_tb.sv

# $(call rtl_sim,RUN,BENCH,FILES,PLUSARGS)
# the benches report mismatches without $error, so a run passes only on BENCH PASS as its last verdict
rtl_sim = mkdir -p $(SIM_OUT) && \
	for file in $(filter-out -D%,$(3)); do test -r $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done && \
	printf '%s\n' $(3) > $(SIM_OUT)/$(1).f && \
	{ timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(SIM_OUT)/$(1).f --top $(2) --seed $(SIM_SEED) \
		--threads $(THREADS) $(4) > $(SIM_OUT)/$(1).log 2>&1; \
	status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_OUT)/$(1).log | tail -1); \
	grep -E '^(model check|mismatch|  )' $(SIM_OUT)/$(1).log | head -30; \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
		echo "$${verdict:-no verdict}"; echo "$(1): FAIL (exit $$status)"; exit 1; fi; \
	echo "$(1): passed"; }

.PHONY: check-model check-probes bench-rtl bench-bist-start

check-model:
	@$(call rtl_sim,model,hcl_model_tb,$(MODEL_PKG) tb/hcl_model_tb.sv)

# the runs that reach the probes: border merge latency, stuck SRAM cells and preloaded upset counters
check-probes:
	@$(call rtl_sim,probes_directed,hcl_tb,$(BENCH_FILES),+test=directed)
	@$(call rtl_sim,probes_bist,hcl_tb,$(BENCH_FILES),+test=bist +seed=5)
	@$(call rtl_sim,probes_config,hcl_tb,$(BENCH_FILES),+test=config +seed=4)

bench-rtl:
	@$(call rtl_sim,bench,hcl_tb,$(BENCH_FILES),$(BENCH_PLUSARGS))

# BIST starts while ports still accept hits, one port at a time and four ports with serializer stalls
bench-bist-start:
	@$(call rtl_sim,bist_start_1,hcl_bist_start_tb,$(BIST_START_FILES),+seed=1 +ports=1)
	@$(call rtl_sim,bist_start_2,hcl_bist_start_tb,$(BIST_START_FILES),+seed=2 +ports=4 +stall=30)
