ECO_NAME = trencher_vr_eco
ECO_BUILD = build/$(ECO_NAME)
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_FINAL = $(ECO_BUILD)/final/$(ECO_NAME)
ECO_CONFIG = signoff/$(ECO_NAME).toml
export ECO_NAME
export ECO_START = $(FINAL).odb
export ECO_SDC = constraints/eco_func.sdc
ECO_INPUTS = eco/edit.tcl flow/corners.tcl $(LAYOUT_INPUTS) $(CORNER_FILES) $(SET_RC_TCL)

ECO_TARGETS = $(addprefix $(ECO_STAMPS)/,pins repair route finish gds) \
	$(ECO_BUILD)/pins.odb $(ECO_BUILD)/repair.odb $(ECO_BUILD)/route.odb $(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_FINAL).png \
	eco check-clocks-eco test-check-clocks-eco check-floorplan-eco test-check-floorplan-eco

# The ECO's stages write into its own folder. The variables are private, so that the base
# revision's stages that make runs first keep theirs.
$(ECO_TARGETS): private RESULTS_DIR = $(ECO_BUILD)
$(ECO_TARGETS): private REPORTS_DIR = $(ECO_BUILD)/reports
$(ECO_TARGETS): private LOGS = $(ECO_BUILD)/logs

.PHONY: eco check-clocks-eco test-check-clocks-eco check-floorplan-eco test-check-floorplan-eco early-eco signoff-eco

eco: $(ECO_FINAL).gds $(ECO_FINAL).png

# m_axi pins to the east edge of the lower leg, their buffers beside them
$(ECO_STAMPS)/pins: $(FINAL).def FORCE
	$(call stamp,$(ECO_START) eco/pins.tcl $(ECO_INPUTS),$(MACRO_CHANNEL) $(IO_PLACER_H) $(FILL_CELLS) $(DECAP_CELLS))

$(ECO_BUILD)/pins.odb: $(ECO_STAMPS)/pins
	$(call run,eco_pins,$(LAYOUT) eco/pins.tcl)
	@head -n 4 $(REPORTS_DIR)/eco_pins.txt

# repair of the port paths under the new budgets
$(ECO_STAMPS)/repair: $(ECO_BUILD)/pins.odb FORCE
	$(call stamp,$< eco/repair.tcl $(ECO_INPUTS) $(ECO_SDC),$(DONT_USE_CELLS) $(ROUTING_LAYER_ADJUSTMENTS) $(FILL_CELLS) $(DECAP_CELLS) \
		$(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(ECO_BUILD)/repair.odb: $(ECO_STAMPS)/repair
	$(call run,eco_repair,$(LAYOUT) eco/repair.tcl)
	@head -n 5 $(REPORTS_DIR)/eco_repair.txt

# wires of the changed nets
$(ECO_STAMPS)/route: $(ECO_BUILD)/repair.odb FORCE
	$(call stamp,$< eco/route.tcl $(ECO_INPUTS) $(ECO_SDC),$(ROUTING_LAYER_ADJUSTMENTS) $(DETAILED_ROUTE_END_ITERATION) \
		$(DIODE_CELL) $(DETAILED_ANTENNA_MARGIN) $(FILL_CELLS) $(DECAP_CELLS) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(ECO_BUILD)/route.odb: $(ECO_STAMPS)/route
	$(call run,eco_route,$(LAYOUT) eco/route.tcl)

# filler and decap, the final database, DEF, netlist, parasitics and timing
$(ECO_STAMPS)/finish: $(ECO_BUILD)/route.odb FORCE
	$(call stamp,$< eco/finish.tcl eco/channels.tcl $(ECO_INPUTS) $(ECO_SDC) $(RCX_RULES),$(FINISH_SETTINGS))

$(ECO_FINAL).def: $(ECO_STAMPS)/finish
	$(call run,eco_finish,$(LAYOUT) eco/finish.tcl)
	@head -n 3 $(REPORTS_DIR)/eco_final_timing.rpt

# GDS and picture
$(ECO_STAMPS)/gds: $(ECO_FINAL).def FORCE
	$(call stamp,$< scripts/merge_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SC_GDS) $(SRAM_GDS))

$(ECO_FINAL).gds: $(ECO_STAMPS)/gds
	$(call run,eco_gds,python3 scripts/merge_gds.py --def $(ECO_FINAL).def --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(SC_GDS) $(SRAM_GDS) --top $(DESIGN_NAME) --out $@)
	@tail -n 1 $(LOGS)/eco_gds.log

$(ECO_FINAL).png: $(ECO_FINAL).gds scripts/layout_picture.py
	$(call run,eco_picture,python3 scripts/layout_picture.py --gds $< --layers $(KLAYOUT_LAYERS) --out $@)

# clock figures of the ECO layout beside those of the base layout, in both modes
# The base layout is timed with the ECO's constraints too, so that only the layouts differ.
check-clocks-eco: $(FINAL).def $(ECO_FINAL).def
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@status=0; for mode in func shift; do \
		echo "check_clocks_eco_$$mode: $(CLOCK_CHECK)"; \
		rm -f $(REPORTS_DIR)/check_clocks_base_$$mode.txt $(REPORTS_DIR)/check_clocks_$$mode.txt; \
		env CLOCK_MODE=$$mode CLOCK_SDC=constraints/eco_$$mode.sdc CHECK_DEF=$(FINAL).def \
			CHECK_REPORT=$(REPORTS_DIR)/check_clocks_base_$$mode.txt CHECK_SPEF=$(REPORTS_DIR)/check_clocks_base_$$mode.spef \
			$(CLOCK_CHECK) > $(LOGS)/check_clocks_base_$$mode.log 2>&1 || status=1; \
		env CLOCK_MODE=$$mode CLOCK_SDC=constraints/eco_$$mode.sdc CHECK_DEF=$(ECO_FINAL).def \
			CLOCK_BASE_REPORT=$(REPORTS_DIR)/check_clocks_base_$$mode.txt \
			$(CLOCK_CHECK) > $(LOGS)/check_clocks_$$mode.log 2>&1 || status=1; \
		cat $(REPORTS_DIR)/check_clocks_$$mode.txt 2>/dev/null || tail -n 30 $(LOGS)/check_clocks_$$mode.log; \
	done; exit $$status

# The check must fail against the base's tree as placed, whose figures are estimated from the
# placement and lie further than the tolerance from the routed ones.
test-check-clocks-eco: $(FINAL).def $(ECO_FINAL).def
	@mkdir -p $(ECO_BUILD)/tests
	env CLOCK_MODE=func CLOCK_SDC=$(ECO_SDC) CHECK_DEF=$(BUILD)/cts.def CHECK_REPORT=$(ECO_BUILD)/tests/placed_tree.txt \
		$(CLOCK_CHECK) > $(ECO_BUILD)/tests/placed_tree.log 2>&1
	@if env CLOCK_MODE=func CLOCK_SDC=$(ECO_SDC) CHECK_DEF=$(ECO_FINAL).def CLOCK_BASE_REPORT=$(ECO_BUILD)/tests/placed_tree.txt \
		CHECK_REPORT=$(ECO_BUILD)/tests/against_placed_tree.txt CHECK_SPEF=$(ECO_BUILD)/tests/against_placed_tree.spef \
		$(CLOCK_CHECK) > $(ECO_BUILD)/tests/against_placed_tree.log 2>&1; then \
		echo "check_clocks passed the ECO layout against another tree"; exit 1; fi
	@grep -q '^FAIL base/' $(ECO_BUILD)/tests/against_placed_tree.txt || { echo "against_placed_tree: no base failure"; exit 1; }
	@grep '^FAIL' $(ECO_BUILD)/tests/against_placed_tree.txt
	@echo "check_clocks fails against the tree as placed, as it must"

# pin sides, pin order and the rest of the floorplan checks on the ECO layout
ECO_FLOORPLAN_CHECK = env PIN_REVISION=eco BASE_DEF=$(FINAL).def FLOORPLAN_DEF=$(BUILD)/scan.def $(LAYOUT) scripts/check_floorplan.tcl

check-floorplan-eco: $(FINAL).def $(ECO_FINAL).def
	$(call run,check_floorplan_eco,env PLACED_DEF=$(ECO_FINAL).def $(ECO_FLOORPLAN_CHECK))
	@cat $(REPORTS_DIR)/check_floorplan.txt

# The check must fail on the base's placed design, whose m_axi pins are on the south edge,
# on the ECO layout with two m_axi pins swapped, and on one with two s_axis pins swapped.
test-check-floorplan-eco: $(FINAL).def $(ECO_FINAL).def
	@mkdir -p $(ECO_BUILD)/tests
	tclsh eco/swap_pins.tcl $(ECO_FINAL).def 'm_axi_wdata[0]' 'm_axi_wdata[1]' $(ECO_BUILD)/tests/swapped_order.def
	tclsh eco/swap_pins.tcl $(ECO_FINAL).def 's_axis_tdata[0]' 's_axis_tdata[1]' $(ECO_BUILD)/tests/moved_pin.def
	@for case in $(BUILD)/place.def:pins/east_lower_leg $(ECO_BUILD)/tests/swapped_order.def:pins/m_axi_order \
		$(ECO_BUILD)/tests/moved_pin.def:pins/unchanged; do \
		def=$${case%%:*}; item=$${case#*:}; name=$$(basename $$def .def); \
		if env PLACED_DEF=$$def CHECK_REPORT=$(ECO_BUILD)/tests/$$name.txt \
			$(ECO_FLOORPLAN_CHECK) > $(ECO_BUILD)/tests/$$name.log 2>&1; then \
			echo "check_floorplan passed $$name"; exit 1; fi; \
		grep -q "^FAIL $$item" $(ECO_BUILD)/tests/$$name.txt || { echo "$$name: no $$item failure"; exit 1; }; \
		grep '^FAIL pins' $(ECO_BUILD)/tests/$$name.txt; \
	done
	@echo "check_floorplan fails on all three, as it must"

# sign-off's early checks of the ECO constraints, on the base's placed design, whose netlist
# the ECO keeps
early-eco: $(BUILD)/place.odb
	signoff run $(ECO_CONFIG) --early $(BUILD)/place.def

# sign-off of the ECO layout, then the project's own checks on it
signoff-eco: eco
	signoff run $(ECO_CONFIG)
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-eco || status=1; \
	$(MAKE) --no-print-directory check-clocks-eco || status=1; \
	exit $$status
