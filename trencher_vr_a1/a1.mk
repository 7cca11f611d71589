# the area derivative, built as LEVEL=trencher_vr_a1
A1 = trencher_vr_a1
A1_MAKE = $(MAKE) --no-print-directory LEVEL=$(A1)

.PHONY: a1 a1-spares a1-timing a1-check-floorplan a1-global-route

# to GDS, with its pictures
a1:
	@$(A1_MAKE) finish gds picture

# through the spare stage, with placed timing in both modes
a1-spares:
	@$(A1_MAKE) build/$(A1)/place.odb
a1-timing:
	@$(A1_MAKE) timing
a1-check-floorplan:
	@$(A1_MAKE) check-floorplan-a1
a1-global-route:
	@$(A1_MAKE) global-route-a1

ifeq ($(LEVEL),$(A1))
ifneq ($(A1_PART),placed)
# synthesis to the stitched placement, in their own folder
$(A1_PLACED)/place.odb: FORCE
	@$(MAKE) --no-print-directory A1_PART=placed $@

# f1's spare cluster kinds, ties and protection on f1's lattice, after placement and scan
# stitching, legalised there, ahead of the clock tree
$(STAMPS)/spares: $(A1_PLACED)/place.odb $(ADDITIONAL_LIBS) FORCE
	$(call stamp,$< trencher_vr_a1/spares.tcl $(LAYOUT_INPUTS),$(SPARE_PITCH) $(SPARE_REACH) $(SPARE_LIMIT) $(MACRO_ROW_HALO))

$(BUILD)/place.odb: $(STAMPS)/spares
	$(call run,spares,env A1_PLACED_DB=$(A1_PLACED)/place.odb $(LAYOUT) trencher_vr_a1/spares.tcl)
	@head -n 5 $(REPORTS_DIR)/a1_spares.txt

# the floorplan check against the base revision's notch and pins, on the spare stage's DEF
# unless another is given
A1_CHECK_DEF ?= $(BUILD)/place.def
A1_CHECK_REPORT ?= $(REPORTS_DIR)/check_floorplan.txt
A1_FLOORPLAN_CHECK = env FLOORPLAN_DEF=$(A1_PLACED)/scan.def $(LAYOUT) scripts/check_floorplan.tcl

.PHONY: check-floorplan-a1 global-route-a1

# a global route of the tree stage's database with overflow and timing at ss, to judge the
# floorplan before the route stage
global-route-a1: $(BUILD)/cts.odb
	$(call run,judge_global_route,$(LAYOUT) trencher_vr_a1/global_route.tcl)
	@grep -h 'overflow' $(LOGS)/judge_global_route.log | tail -n 3
	@cat $(REPORTS_DIR)/judge_global_route.txt

check-floorplan-a1: $(BUILD)/place.odb
	$(call run,check_floorplan,env PLACED_DEF=$(A1_CHECK_DEF) CHECK_REPORT=$(A1_CHECK_REPORT) $(A1_FLOORPLAN_CHECK))
	@cat $(A1_CHECK_REPORT)
endif
endif
