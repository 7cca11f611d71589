# the 90 MHz grade: the base revision's outline, pins, macros and grid at 11.1 ns
BUILD = build/trencher_vr_90
DESIGN_JSON = trencher_vr_90/design.json
CONSTRAINTS = trencher_vr_90/

# own copy of the RTL, with the grade's patches applied in name order
RTL_PATCHES = $(MEND_BASE_PATCHES) $(sort $(wildcard trencher_vr_90/*.patch))
BENCH_PATCHES = $(MEND_BENCH_PATCHES)
RTL_COPY = $(BUILD)/source

# floorplan
# The die and the pins, the clk pin as the base's tree placed it, and with them the macros and
# the grid are those of the base revision.
export OUTLINE_DEF = build/trencher_vr/final/trencher_vr.def

# clock tree and timing repair
# Repair aims 0.2 ns past zero in setup, which took the slow corner from +0.15 to +0.94 ns, and
# 0.15 ns in hold, which took the fast corner from -0.016 to +0.123 ns (runs grade-3 and grade-4).
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.15

# checks of the layout
# Pins, outline and macros against the base revision's layout.
export PIN_REVISION = grade
export BASE_DEF = $(OUTLINE_DEF)
# Port registers within 3% of the 11.1 ns period of the mean clock arrival.
export CLOCK_WINDOW_LIMIT = 0.33

$(OUTLINE_DEF): FORCE
	@$(MAKE) --no-print-directory LEVEL=$(DESIGN_NAME) build/$(DESIGN_NAME)/final/$(DESIGN_NAME).def

# The floorplan check must fail on the grade's placed design with two m_axi pins swapped, and
# with one SRAM turned by 90 degrees.
GRADE_TESTS = $(BUILD)/tests

test-check-floorplan-grade: $(BUILD)/place.odb
	@mkdir -p $(GRADE_TESTS)
	tclsh eco/swap_pins.tcl $(BUILD)/place.def 'm_axi_wdata[0]' 'm_axi_wdata[1]' $(GRADE_TESTS)/swapped_pins.def
	tclsh tests/flow/turn_macro.tcl $(BUILD)/place.def u_class $(GRADE_TESTS)/turned_macro.def
	@for case in swapped_pins:pins/unchanged turned_macro:macros/base; do \
		name=$${case%%:*}; item=$${case#*:}; \
		if env FLOORPLAN_DEF=$(BUILD)/scan.def PLACED_DEF=$(GRADE_TESTS)/$$name.def \
			CHECK_REPORT=$(GRADE_TESTS)/$$name.txt $(LAYOUT) scripts/check_floorplan.tcl \
			> $(GRADE_TESTS)/$$name.log 2>&1; then \
			echo "check_floorplan passed $$name"; exit 1; fi; \
		grep -q "^FAIL $$item" $(GRADE_TESTS)/$$name.txt || { echo "$$name: no $$item failure"; exit 1; }; \
		grep '^FAIL' $(GRADE_TESTS)/$$name.txt; \
	done
	@echo "check_floorplan fails on both against the base, as it must"

.PHONY: test-check-floorplan-grade
