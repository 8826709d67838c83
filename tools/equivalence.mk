EQUIVALENCE := eqcheck
REFERENCE := gatesyn ref
EQUIVALENCE_BUDGET := 900
EQUIVALENCE_CLOCKS := clk ring_clk
EQUIVALENCE_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# the partition's synthesis also keeps its inner stages, which guide the check and leave the netlist unchanged
$(eval $(call stamp_rule,hcl_part_stages,tools/synth_stages.tcl))
$(PART)/synth.v: SYNTHESIS := $(SYNTHESIS) tools/synth_stages.tcl
$(PART)/synth.v: $(STAMPS)/hcl_part_stages

comma := ,
space := $(subst x, ,x)
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(1))))

# $(call equivalence,TOP,NETLIST,SCAN_OUTPUTS,FILES)
# the checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the real folder
# with its inputs one level down
equivalence = rm -rf $(BUILD)/$(1)/equivalence && mkdir -p $(BUILD)/$(1)/equivalence/inputs && \
	$(REFERENCE) --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix --remove-port ,$(3)) \
		--threads $(THREADS) --findings $(BUILD)/$(1)/equivalence/inputs/findings.txt \
		-o $(BUILD)/$(1)/equivalence/inputs/reference.v $(4) > $(BUILD)/$(1)/equivalence/reference.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/equivalence/reference.log; exit 1; } && \
	python3 scripts/drop_outputs.py $(2) $(BUILD)/$(1)/equivalence/inputs/netlist.v --top $(1) $(addprefix --port ,$(3)) && \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBRARIES@|$(call quoted_list,$(EQUIVALENCE_LIBS))|" \
		-e "s|@CLOCKS@|$(call quoted_list,$(EQUIVALENCE_CLOCKS))|" -e "s|@STAGES@|$$(readlink -f $(BUILD)/$(1)/stages)|" \
		-e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" \
		tools/equivalence.yaml > $(BUILD)/$(1)/equivalence/job.yaml && \
	cd $$(readlink -f $(BUILD)/$(1)/equivalence) && \
	{ $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { status=$$?; tail -8 run.log; echo "equivalence: $(1) exit $$status"; exit 1; }; } && \
	grep -o 'Verdict: .*' run.log | cut -c1-160

.PHONY: equivalence-part
equivalence-part: $(PART)/equivalence/passed

$(eval $(call stamp_rule,hcl_part_equivalence,$(PART_RTL) scripts/drop_outputs.py tools/equivalence.yaml \
	tools/equivalence.mk))
$(PART)/equivalence/passed: $(PART)/2_place.def $(STAMPS)/hcl_part_equivalence
	$(call equivalence,hcl_part,$(PART)/2_place.v,scan_out,$(PART_RTL))
	touch $@
