BUILD := build
include tools/flow.mk

PACKAGES := rtl/hcl_pkg.sv $(filter-out rtl/hcl_pkg.sv,$(wildcard rtl/hcl_*_pkg.sv))
PART_RTL ?= $(PACKAGES) $(filter-out $(PACKAGES) rtl/hcl_top.sv,$(wildcard rtl/hcl_*.sv))
TOP_RTL ?= $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/hcl_*.sv))
PART := $(BUILD)/hcl_part
TOP := $(BUILD)/hcl_top

COMMON_FLOW := flow/read.tcl flow/scan_twins.tcl flow/tracks.tcl
FLOORPLAN_FLOW := $(COMMON_FLOW) flow/floorplan.tcl flow/scan_swap.tcl
PLACE_FLOW := $(COMMON_FLOW) flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl
level_flow = flow/settings_$(1).tcl flow/floorplan_$(1).tcl flow/pins_$(1).tcl flow/grid_$(1).tcl

.PHONY: synth-part floorplan-part place-part views-part check-part
.PHONY: synth-top floorplan-top place-top check-top ci-flow clean-part clean-top

# partition
synth-part: $(PART)/synth.v
floorplan-part: $(PART)/1_floorplan.odb
place-part: $(PART)/2_place.odb $(PART)/2_place.png
views-part: $(PART)/hcl_part.lef
check-part: $(PART)/2_place.def scripts/check_floorplan.tcl
	$(call check,hcl_part,2_place)

$(PART)/synth.v: $(PART_RTL) constraints/hcl_part.sdc tools/synth.tcl
	@mkdir -p $(PART)
	$(call synthesize,hcl_part,none,$(PART_RTL))

$(PART)/1_floorplan.odb: $(PART)/synth.v constraints/hcl_part.sdc $(FLOORPLAN_FLOW) $(call level_flow,hcl_part)
	$(call layout,hcl_part,floorplan)

$(PART)/2_place.odb $(PART)/2_place.def &: $(PART)/1_floorplan.odb $(PLACE_FLOW)
	$(call layout,hcl_part,place)

$(PART)/hcl_part.lef: $(PART)/2_place.odb flow/views.tcl
	$(call layout,hcl_part,views)

# top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/2_place.odb $(TOP)/2_place.png
check-top: $(TOP)/2_place.def scripts/check_floorplan.tcl
	$(call check,hcl_top,2_place)

$(TOP)/synth.v: $(TOP_RTL) constraints/hcl_top.sdc tools/synth.tcl
	@mkdir -p $(TOP)
	$(call synthesize,hcl_top,hcl_part,$(TOP_RTL))

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(PART)/hcl_part.lef constraints/hcl_top.sdc $(FLOORPLAN_FLOW) $(call level_flow,hcl_top)
	$(call layout,hcl_top,floorplan)

$(TOP)/2_place.odb $(TOP)/2_place.def &: $(TOP)/1_floorplan.odb $(PLACE_FLOW)
	$(call layout,hcl_top,place)

# pictures and checks run in OpenROAD itself, which reads the DEF
%/2_place.png: %/2_place.def flow/image.tcl
	LEVEL=$(notdir $*) RESULTS=$* PART_RESULTS=$(PART) STAGE=2_place QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_init -exit flow/image.tcl > $*/image.log 2>&1

check = LEVEL=$(1) RESULTS=$(BUILD)/$(1) PART_RESULTS=$(PART) STAGE=$(2) \
	openroad -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/check.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/$(1)/check.log; exit $$status

ci-flow: place-part check-part

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)
