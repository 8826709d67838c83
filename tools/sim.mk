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
