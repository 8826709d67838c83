SYNTHESIS := gatesyn
LAYOUT := laypnr
SIGNOFF := signoff
THREADS := 4

# $(call synthesize,TOP,BLACK_BOXES,FILES)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(BUILD)/$(1) constraints/$(1).sdc $(2) $(3) \
	> $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }

# $(call layout,LEVEL,STAGE[,LOG])
layout = LEVEL=$(1) RESULTS=$(BUILD)/$(1) PART_RESULTS=$(BUILD)/hcl_part \
	$(LAYOUT) -threads $(THREADS) -exit flow/$(2).tcl \
	> $(BUILD)/$(1)/$(or $(3),$(2)).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(or $(3),$(2)).log; exit 1; }
