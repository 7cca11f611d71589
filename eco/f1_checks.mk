# spare cells, scan chains and clocks of the f1 levels
F1_LEVEL ?= trencher_vr_f1
F1_START_trencher_vr_f1 ?= $(DESIGN_NAME)
F1_START_trencher_vr_eco_f1 ?= $(ECO_NAME)
F1_CONSTRAINTS_trencher_vr_f1 ?= constraints/
F1_CONSTRAINTS_trencher_vr_eco_f1 ?= constraints/eco_
F1_START ?= $(F1_START_$(F1_LEVEL))
F1_CONSTRAINTS ?= $(F1_CONSTRAINTS_$(F1_LEVEL))
F1_FINAL ?= build/$(F1_LEVEL)/final/$(F1_LEVEL)
F1_START_DEF ?= build/$(F1_START)/final/$(F1_START).def

F1_TESTS = build/$(F1_LEVEL)/tests
F1_CHAIN_LIST = build/$(F1_LEVEL)/scan_chains.txt
SPARE_CHECK = $(LAYOUT) scripts/check_spares.tcl

# The only new clock sinks are the registers that synthesis of the patched RTL adds, as the
# cone report lists them.
F1_REGISTERS = $(BUILD)/reports/f1_cones.txt

# every pin, the outline and the macros against the start layout
F1_FLOORPLAN_ENV_trencher_vr_f1 = PIN_REVISION=f1 BASE_DEF=$(F1_START_DEF)
F1_FLOORPLAN_ENV_trencher_vr_eco_f1 = PIN_REVISION=eco_f1 BASE_DEF=$(F1_START_DEF)
F1_FLOORPLAN_CHECK = env FLOORPLAN_DEF=$(BUILD)/scan.def $(F1_FLOORPLAN_ENV_$(F1_LEVEL)) $(LAYOUT) scripts/check_floorplan.tcl

# clock figures in func mode against those of the start layout
F1_CLOCK_CHECK = env CLOCK_MODE=func CLOCK_SDC=$(F1_CONSTRAINTS)func.sdc CLOCK_BASE_REPORT=$(F1_TESTS)/start_clocks.txt \
	CLOCK_NEW_SINKS="$$(sed -n 's/^new \([^ ]*\) .*/\1/p' $(F1_REGISTERS))" $(CLOCK_CHECK)

.PHONY: check-spares test-check-spares test-spare-clocked

# clusters, tie nets, dont_touch, reach and share of the spare cells in the final database
check-spares: $(F1_FINAL).def
	@mkdir -p build/$(F1_LEVEL)/reports build/$(F1_LEVEL)/logs
	@echo "check_spares: $(SPARE_CHECK) on $(F1_FINAL).odb"
	@status=0; env SPARE_LAYOUT=$(F1_FINAL).odb CHECK_REPORT=build/$(F1_LEVEL)/reports/check_spares.txt \
		$(SPARE_CHECK) > build/$(F1_LEVEL)/logs/check_spares.log 2>&1 || status=1; \
	cat build/$(F1_LEVEL)/reports/check_spares.txt 2>/dev/null || tail -n 30 build/$(F1_LEVEL)/logs/check_spares.log; exit $$status

# The check must fail on a copy of the final database without the cluster whose loss leaves a
# register farthest from a spare cell, beyond 250 um.
test-check-spares: $(F1_FINAL).def
	@mkdir -p $(F1_TESTS)
	env SPARE_LAYOUT=$(F1_FINAL).odb DROPPED_LAYOUT=$(F1_TESTS)/dropped_cluster.odb \
		$(LAYOUT) tests/f1/drop_cluster.tcl > $(F1_TESTS)/drop_cluster.log 2>&1 || { tail -n 20 $(F1_TESTS)/drop_cluster.log; exit 1; }
	@grep '^drop_cluster:' $(F1_TESTS)/drop_cluster.log
	@if env SPARE_LAYOUT=$(F1_TESTS)/dropped_cluster.odb CHECK_REPORT=$(F1_TESTS)/dropped_cluster.txt \
		$(SPARE_CHECK) > $(F1_TESTS)/dropped_cluster.log 2>&1; then \
		echo "check_spares passed a layout without one cluster"; exit 1; fi
	@grep -q '^FAIL distance ' $(F1_TESTS)/dropped_cluster.txt || { echo "dropped_cluster: no distance failure"; exit 1; }
	@grep '^FAIL' $(F1_TESTS)/dropped_cluster.txt
	@rm -f $(F1_TESTS)/dropped_cluster.odb
	@echo "check_spares fails without one cluster, as it must"

# The scan shift, the floorplan check's chain items and the clock check must pass on the final
# layout, and fail on a copy whose first spare flop has its clock pin on the leaf net of the
# nearest register of clk.
test-spare-clocked: $(F1_FINAL).def
	@mkdir -p $(F1_TESTS)
	@grep '^new ' $(F1_REGISTERS) || { echo "no new registers in $(F1_REGISTERS)"; exit 1; }
	env SPARE_LAYOUT=$(F1_FINAL).odb CLOCKED_DEF=$(F1_TESTS)/clocked_spare.def CLOCKED_NETLIST=$(F1_TESTS)/clocked_spare.v \
		$(LAYOUT) tests/f1/clock_spare.tcl > $(F1_TESTS)/clock_spare.log 2>&1 || { tail -n 20 $(F1_TESTS)/clock_spare.log; exit 1; }
	@grep '^clock_spare:' $(F1_TESTS)/clock_spare.log
	env CLOCK_MODE=func CLOCK_SDC=$(F1_CONSTRAINTS)func.sdc CHECK_DEF=$(F1_START_DEF) CHECK_REPORT=$(F1_TESTS)/start_clocks.txt \
		CHECK_SPEF=$(F1_TESTS)/start_clocks.spef $(CLOCK_CHECK) > $(F1_TESTS)/start_clocks.log 2>&1 \
		|| { tail -n 20 $(F1_TESTS)/start_clocks.log; exit 1; }
	@rm -rf $(F1_TESTS)/shift_final $(F1_TESTS)/shift_clocked
	python3 scripts/scan_shift.py $(F1_FINAL).v $(F1_CHAIN_LIST) $(F1_TESTS)/shift_final > $(F1_TESTS)/shift_final.txt 2>&1 \
		|| { cat $(F1_TESTS)/shift_final.txt; echo "the scan shift fails on the final netlist"; exit 1; }
	env PLACED_DEF=$(F1_FINAL).def CHECK_REPORT=$(F1_TESTS)/floorplan_final.txt $(F1_FLOORPLAN_CHECK) > $(F1_TESTS)/floorplan_final.log 2>&1 || true
	@if grep '^FAIL scan' $(F1_TESTS)/floorplan_final.txt || ! grep -q '^PASS scan/coverage' $(F1_TESTS)/floorplan_final.txt; then \
		echo "the floorplan check's chain items fail on the final layout"; exit 1; fi
	env CHECK_DEF=$(F1_FINAL).def CHECK_REPORT=$(F1_TESTS)/clocks_final.txt CHECK_SPEF=$(F1_TESTS)/clocks_final.spef \
		$(F1_CLOCK_CHECK) > $(F1_TESTS)/clocks_final.log 2>&1 \
		|| { cat $(F1_TESTS)/clocks_final.txt 2>/dev/null || tail -n 20 $(F1_TESTS)/clocks_final.log; echo "the clock check fails on the final layout"; exit 1; }
	@spare=$$(sed -n 's|^clock_spare: \([^/]*\)/CLK .*|\1|p' $(F1_TESTS)/clock_spare.log); \
	if python3 scripts/scan_shift.py $(F1_TESTS)/clocked_spare.v $(F1_CHAIN_LIST) $(F1_TESTS)/shift_clocked \
		> $(F1_TESTS)/shift_clocked.txt 2>&1; then \
		echo "the scan shift passed a clocked spare flop outside the chains"; exit 1; fi; \
	grep -q "^not on any chain: 1, such as $$spare\$$" $(F1_TESTS)/shift_clocked.txt || { echo "shift_clocked: $$spare not named"; exit 1; }; \
	grep '^not on any chain' $(F1_TESTS)/shift_clocked.txt; \
	if env PLACED_DEF=$(F1_TESTS)/clocked_spare.def CHECK_REPORT=$(F1_TESTS)/floorplan_clocked.txt $(F1_FLOORPLAN_CHECK) \
		> $(F1_TESTS)/floorplan_clocked.log 2>&1; then \
		echo "the floorplan check passed a clocked spare flop outside the chains"; exit 1; fi; \
	grep -q "^FAIL scan/coverage .* $$spare\$$" $(F1_TESTS)/floorplan_clocked.txt || { echo "floorplan_clocked: no coverage failure"; exit 1; }; \
	grep '^FAIL scan' $(F1_TESTS)/floorplan_clocked.txt; \
	if env CHECK_DEF=$(F1_TESTS)/clocked_spare.def CHECK_REPORT=$(F1_TESTS)/clocks_clocked.txt CHECK_SPEF=$(F1_TESTS)/clocks_clocked.spef \
		$(F1_CLOCK_CHECK) > $(F1_TESTS)/clocks_clocked.log 2>&1; then \
		echo "the clock check passed a clocked spare flop"; exit 1; fi; \
	grep -q '^FAIL sinks/clk ' $(F1_TESTS)/clocks_clocked.txt || { echo "clocks_clocked: no sink failure on clk"; exit 1; }; \
	grep '^FAIL' $(F1_TESTS)/clocks_clocked.txt
	@echo "the scan, floorplan and clock checks fail on a clocked spare flop, as they must"

# The floorplan check must fail against the start on the final layout with two m_axi pins
# swapped, and with one SRAM turned by 90 degrees.
.PHONY: test-check-floorplan-f1

test-check-floorplan-f1: $(F1_FINAL).def
	@mkdir -p $(F1_TESTS)
	tclsh eco/swap_pins.tcl $(F1_FINAL).def 'm_axi_wdata[0]' 'm_axi_wdata[1]' $(F1_TESTS)/swapped_pins.def
	tclsh tests/flow/turn_macro.tcl $(F1_FINAL).def u_class $(F1_TESTS)/turned_macro.def
	@for case in swapped_pins:pins/unchanged turned_macro:macros/base; do \
		name=$${case%%:*}; item=$${case#*:}; \
		if env PLACED_DEF=$(F1_TESTS)/$$name.def CHECK_REPORT=$(F1_TESTS)/$$name.txt $(F1_FLOORPLAN_CHECK) \
			> $(F1_TESTS)/$$name.log 2>&1; then \
			echo "check_floorplan passed $$name"; exit 1; fi; \
		grep -q "^FAIL $$item" $(F1_TESTS)/$$name.txt || { echo "$$name: no $$item failure"; exit 1; }; \
		grep '^FAIL' $(F1_TESTS)/$$name.txt; \
	done
	@rm -f $(F1_TESTS)/swapped_pins.def $(F1_TESTS)/turned_macro.def
	@echo "check_floorplan fails on both against the start, as it must"
