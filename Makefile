BUILD := build
include tools/flow.mk

PACKAGES := rtl/hcl_pkg.sv $(filter-out rtl/hcl_pkg.sv,$(wildcard rtl/hcl_*_pkg.sv))
PART_RTL ?= $(PACKAGES) $(filter-out $(PACKAGES) rtl/hcl_top.sv,$(wildcard rtl/hcl_*.sv))
TOP_RTL ?= $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/hcl_*.sv))
PART := $(BUILD)/hcl_part
TOP := $(BUILD)/hcl_top
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

COMMON_FLOW := flow/read.tcl flow/repair_targets.tcl flow/scan_twins.tcl flow/tracks.tcl
TREE_FLOW := $(COMMON_FLOW) flow/constraints_after_tree.tcl flow/report_timing.tcl flow/port_buffers.tcl
level_flow = flow/settings_$(1).tcl constraints/$(1).sdc
# $(call top_only,LEVEL,FILES): files that only the top's stages read
top_only = $(if $(filter hcl_top,$(1)),$(2))

# content stamps
# the checkout is laid anew each session while build/ stays, so a stage follows a hash of its sources, which is
# rewritten only when they change, and never their dates
STAMPS := $(BUILD)/stamps
define stamp_rule
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp_rule,hcl_part_synth,$(PART_RTL) constraints/hcl_part.sdc tools/synth.tcl))
$(eval $(call stamp_rule,hcl_top_synth,$(TOP_RTL) constraints/hcl_top.sdc tools/synth.tcl))
$(foreach level,hcl_part hcl_top,$(eval $(call stamp_rule,$(level)_floorplan,$(call level_flow,$(level)) \
	$(COMMON_FLOW) flow/floorplan.tcl flow/scan_swap.tcl flow/floorplan_$(level).tcl flow/pins_$(level).tcl \
	flow/pin_places_$(level).tcl flow/grid_$(level).tcl flow/cut_window.tcl $(call top_only,$(level),flow/sram_ties.tcl))))
$(foreach level,hcl_part hcl_top,$(eval $(call stamp_rule,$(level)_place,$(call level_flow,$(level)) \
	$(COMMON_FLOW) flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl $(call top_only,$(level),flow/bist_stages.tcl \
	flow/fifo_read_registers.tcl flow/reset_root.tcl))))
$(foreach level,hcl_part hcl_top,$(eval $(call stamp_rule,$(level)_cts,$(call level_flow,$(level)) \
	$(TREE_FLOW) flow/cts.tcl flow/spares.tcl $(call top_only,$(level),flow/align_partition_clocks.tcl))))
$(foreach level,hcl_part hcl_top,$(eval $(call stamp_rule,$(level)_grt,$(call level_flow,$(level)) \
	$(TREE_FLOW) flow/grt.tcl flow/decap.tcl flow/block_antennas.tcl)))
$(foreach level,hcl_part hcl_top,$(eval $(call stamp_rule,$(level)_route,$(call level_flow,$(level)) \
	$(TREE_FLOW) flow/route.tcl)))
$(foreach level,hcl_part hcl_top,$(eval $(call stamp_rule,$(level)_final,$(call level_flow,$(level)) \
	$(TREE_FLOW) flow/final.tcl flow/cut_resistance.tcl flow/decap.tcl $(call top_only,$(level),\
	flow/align_partition_clocks.tcl flow/scaled_spef.tcl flow/eco.tcl tools/hooks/route_repair.tcl))))
$(eval $(call stamp_rule,hcl_part_views,$(call level_flow,hcl_part) $(COMMON_FLOW) flow/views.tcl \
	flow/scaled_spef.tcl flow/abstract_obstructions.tcl flow/cut_window.tcl))
$(eval $(call stamp_rule,stream,scripts/stream_gds.py))
$(eval $(call stamp_rule,fill,scripts/fill_gds.py))
$(eval $(call stamp_rule,image,flow/image.tcl))
$(foreach level,hcl_part hcl_top,$(eval $(call stamp_rule,$(level)_check,scripts/check_floorplan.tcl \
	scripts/check_layout.tcl $(call level_flow,$(level)) flow/scan_twins.tcl)))

.PHONY: FORCE all synth-part floorplan-part place-part route-part views-part gds-part check-part check-part-layout
.PHONY: synth-top floorplan-top place-top route-top gds-top check-top check-top-layout check-top-density ci-flow
.PHONY: clean-part clean-top
FORCE:

all: route-part views-part gds-part check-part check-part-layout route-top gds-top check-top check-top-layout

# layout stages after placement, alike at both levels
define stages
$(BUILD)/$(1)/3_cts.odb $(BUILD)/$(1)/3_cts.def &: $(BUILD)/$(1)/2_place.odb $(STAMPS)/$(1)_cts
	$$(call layout,$(1),cts)

$(BUILD)/$(1)/4_grt.odb $(BUILD)/$(1)/4_grt.def &: $(BUILD)/$(1)/3_cts.odb $(STAMPS)/$(1)_grt
	$$(call layout,$(1),grt)

$(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_route.def &: $(BUILD)/$(1)/4_grt.odb $(STAMPS)/$(1)_route
	$$(call layout,$(1),route)

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef &: \
		$(BUILD)/$(1)/5_route.odb $(STAMPS)/$(1)_final
	$$(call layout,$(1),final)
endef
$(eval $(call stages,hcl_part))
$(eval $(call stages,hcl_top))

# the top's routed repairs also read views timed with the kit's own cell Liberty
KIT_VIEWS := $(PART)/hcl_part_slow_kit.lib $(PART)/hcl_part_fast_kit.lib
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(KIT_VIEWS)

# partition
synth-part: $(PART)/synth.v
floorplan-part: $(PART)/1_floorplan.odb
place-part: $(PART)/2_place.odb $(PART)/2_place.png
route-part: $(PART)/6_final.def $(PART)/6_final.png
views-part: $(PART)/hcl_part.lef $(PART)/hcl_part_clock_latency.txt $(PART)/hcl_part_slow.lib $(PART)/hcl_part_typ.lib $(PART)/hcl_part_fast.lib \
	$(KIT_VIEWS)
gds-part: $(PART)/6_final.gds
check-part: $(PART)/2_place.def $(STAMPS)/hcl_part_check
	$(call check,hcl_part,2_place,check_floorplan)
check-part-layout: $(PART)/6_final.def $(STAMPS)/hcl_part_check
	$(call check,hcl_part,6_final,check_floorplan)
	$(call check,hcl_part,6_final,check_layout)

$(PART)/synth.v: $(STAMPS)/hcl_part_synth
	@mkdir -p $(PART)
	$(call synthesize,hcl_part,none,$(PART_RTL))

$(PART)/1_floorplan.odb: $(PART)/synth.v $(STAMPS)/hcl_part_floorplan
	$(call layout,hcl_part,floorplan)

$(PART)/2_place.odb $(PART)/2_place.def &: $(PART)/1_floorplan.odb $(STAMPS)/hcl_part_place
	$(call layout,hcl_part,place)

# timing views, one corner a session
$(PART)/hcl_part_slow.lib $(PART)/hcl_part.lef $(PART)/hcl_part_clock_latency.txt &: $(PART)/6_final.odb $(PART)/6_final.spef $(STAMPS)/hcl_part_views
	CORNER=slow $(call layout,hcl_part,views,views_slow)

$(PART)/hcl_part_%.lib: $(PART)/6_final.odb $(PART)/6_final.spef $(STAMPS)/hcl_part_views
	CORNER=$* $(call layout,hcl_part,views,views_$*)

# top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/2_place.odb $(TOP)/2_place.png
route-top: $(TOP)/6_final.def $(TOP)/6_final.png
gds-top: $(TOP)/6_final_merged.gds
check-top: $(TOP)/2_place.def $(STAMPS)/hcl_top_check
	$(call check,hcl_top,2_place,check_floorplan)
check-top-layout: $(TOP)/6_final.def $(STAMPS)/hcl_top_check
	$(call check,hcl_top,6_final,check_floorplan)
	$(call check,hcl_top,6_final,check_layout)

$(TOP)/synth.v: $(STAMPS)/hcl_top_synth
	@mkdir -p $(TOP)
	$(call synthesize,hcl_top,hcl_part,$(TOP_RTL))

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(PART)/hcl_part.lef $(PART)/hcl_part_clock_latency.txt $(PART)/hcl_part_slow.lib $(PART)/hcl_part_typ.lib \
		$(PART)/hcl_part_fast.lib $(STAMPS)/hcl_top_floorplan
	$(call layout,hcl_top,floorplan)

$(TOP)/2_place.odb $(TOP)/2_place.def &: $(TOP)/1_floorplan.odb $(STAMPS)/hcl_top_place
	$(call layout,hcl_top,place)

# the top's own abstract and timing views, for the chip, one corner a session
$(eval $(call stamp_rule,hcl_top_views,$(call level_flow,hcl_top) $(COMMON_FLOW) flow/views_top.tcl \
	flow/read_top_view.tcl flow/scaled_spef.tcl flow/abstract_obstructions.tcl flow/cut_window.tcl))
TOP_VIEWS := $(TOP)/hcl_top.lef $(TOP)/hcl_top_slow.lib $(TOP)/hcl_top_typ.lib $(TOP)/hcl_top_fast.lib
.PHONY: views-top check-views-top
views-top: $(TOP_VIEWS)

$(TOP)/hcl_top_slow.lib $(TOP)/hcl_top.lef &: $(TOP)/6_final.odb $(TOP)/6_final.spef $(PART)/hcl_part_slow.lib \
		$(STAMPS)/hcl_top_views
	CORNER=slow $(call layout,hcl_top,views_top,views_slow)

$(TOP)/hcl_top_typ.lib $(TOP)/hcl_top_fast.lib: $(TOP)/hcl_top_%.lib: $(TOP)/6_final.odb $(TOP)/6_final.spef \
		$(PART)/hcl_part_%.lib $(STAMPS)/hcl_top_views
	CORNER=$* $(call layout,hcl_top,views_top,views_$*)

# the views against the top's DEF and netlist, and against its own timing of a few ports at each corner
check-views-top:
	$(foreach corner,slow typ fast,@$(call layout_script,views_top_$(corner),port_timing,LEVEL=hcl_top RESULTS=$(TOP) \
		PART_RESULTS=$(PART) CORNER=$(corner) REPORT=$(CHECKS)/views_top_$(corner).tsv,port timing)$(newline))
	@$(PYTHON_EXE) scripts/check_views.py --lef $(TOP)/hcl_top.lef --def $(TOP)/6_final.def --netlist $(TOP)/6_final.v \
		--module hcl_top $(foreach corner,slow typ fast,--liberty $(corner)=$(TOP)/hcl_top_$(corner).lib \
		--timing $(corner)=$(CHECKS)/views_top_$(corner).tsv) > $(CHECKS)/views_top.log; \
		status=$$?; cat $(CHECKS)/views_top.log; exit $$status

# gds: the kit's cells and srams by KLayout, and at the top the partition's gds and fill
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/$(SRAM).lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
# the sram's layout calls bit-cell frames that are empty by design
EMPTY_CELLS := ^RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
stream = klayout -zz -r scripts/stream_gds.py -rd def=$(1) -rd lefs="$(2)" -rd gds="$(3)" \
	-rd map=$(PLATFORM)/sg13g2.map -rd allow_empty='$(EMPTY_CELLS)' -rd out=$(4)

fill = klayout -zz -r scripts/fill_gds.py -rd input=$(1) -rd output=$(2) -rd layers="$(3)" -rd blocks="$(4)"

# the partition's own metal fill stays in its gds, so the top fills its metals only outside it
$(PART)/6_final_unfilled.gds: $(PART)/6_final.def $(STAMPS)/stream
	$(call stream,$<,$(CELL_LEFS),$(CELL_GDS),$@) > $(PART)/gds.log 2>&1 || { tail -5 $(PART)/gds.log; exit 1; }

$(PART)/6_final.gds: $(PART)/6_final_unfilled.gds $(STAMPS)/fill
	$(call fill,$<,$@,Metal1 Metal2 Metal3 Metal4 Metal5) > $(PART)/fill.log 2>&1 || { tail -5 $(PART)/fill.log; exit 1; }

$(TOP)/6_final.gds: $(TOP)/6_final.def $(PART)/6_final.gds $(PART)/hcl_part.lef $(STAMPS)/stream
	$(call stream,$<,$(CELL_LEFS) $(PART)/hcl_part.lef,$(PART)/6_final.gds $(CELL_GDS),$@) \
		> $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; exit 1; }

$(TOP)/6_final_merged.gds: $(TOP)/6_final.gds $(STAMPS)/fill
	$(call fill,$<,$@,Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2,hcl_part) \
		> $(TOP)/fill.log 2>&1 || { tail -5 $(TOP)/fill.log; exit 1; }

# pictures and checks run in OpenROAD itself, which reads the DEF
%/2_place.png: %/2_place.def $(STAMPS)/image
	$(call picture,$*,2_place)
%/6_final.png: %/6_final.def $(STAMPS)/image
	$(call picture,$*,6_final)

picture = LEVEL=$(notdir $(1)) RESULTS=$(1) PART_RESULTS=$(PART) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	openroad -threads $(THREADS) -no_init -exit flow/image.tcl > $(1)/image_$(2).log 2>&1

check = LEVEL=$(1) RESULTS=$(BUILD)/$(1) PART_RESULTS=$(PART) STAGE=$(2) \
	openroad -threads $(THREADS) -no_init -exit scripts/$(3).tcl > $(BUILD)/$(1)/$(3).log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|check_)' $(BUILD)/$(1)/$(3).log; exit $$status

# the kit's density deck on the merged gds; it takes about half an hour
DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
check-top-density: $(TOP)/6_final_merged.gds
	klayout -b -r $(DECKS)/density.drc -rd input=$< -rd topcell=hcl_top -rd report=$(TOP)/density.lyrdb \
		-rd log=$(TOP)/density.log -rd threads=$(THREADS) > $(TOP)/density.out 2>&1
	@grep -E "Density % =" $(TOP)/density.out | sed 's/.*: //'
	@count=$$(grep -c "<item>" $(TOP)/density.lyrdb); echo "density: $$count markers"; test $$count -eq 0

ci-flow: place-part check-part

# a proposal of pin places for a new outline: the floorplan with the pins planned, written out as the fixed table
plan-pins-%: $(BUILD)/%/synth.v FORCE
	@mkdir -p $(BUILD)/plan_$*
	cp $(BUILD)/$*/synth.v $(BUILD)/$*/synchronizers.txt $(BUILD)/plan_$*/
	LEVEL=$* RESULTS=$(BUILD)/plan_$* PART_RESULTS=$(PART) PLAN_PINS=1 $(LAYOUT) -threads $(THREADS) \
		-exit flow/floorplan.tcl > $(BUILD)/plan_$*/floorplan.log 2>&1
	LEVEL=$* RESULTS=$(BUILD)/plan_$* OUT=flow/pin_places_$*.tcl $(LAYOUT) -threads $(THREADS) -exit flow/write_pin_places.tcl

clean-part:
	rm -rf $(PART) $(STAMPS)/hcl_part_*

clean-top:
	rm -rf $(TOP) $(STAMPS)/hcl_top_*

-include ci.mk
-include checks.mk
-include release.mk

# the README's picture, drawn by flow/image.tcl from the routed top
doc/images/hcl_top_layout.png: $(TOP)/6_final.png
	cp $< $@

# the top's global route over its capacity, drawn from the stage's congestion report
doc/images/hcl_top_congestion.png: $(TOP)/4_grt.def scripts/congestion_map.py
	$(PYTHON_EXE) scripts/congestion_map.py $(TOP)/4_grt_congestion.rpt $< $(KIT)/sg13g2_sram/lef/$(SRAM).lef \
		$(PART)/hcl_part.lef --top 300 --scale 4 --out $@
