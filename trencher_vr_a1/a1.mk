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

# CI: through the spare stage with its floorplan check and the check's failing inputs, sign-off's
# early checks on that DEF and the equivalence of its placed netlist with the m1-patched RTL,
# then on to the final DEF, which check-released reads
.PHONY: ci-a1 a1-own-checks
ci-a1:
	@$(A1_MAKE) check-floorplan-a1 early equivalence-a1 test-check-floorplan-a1 finish

# the final DEF and netlist, which check-released holds to release 1.4
.PHONY: a1-final
a1-final:
	@$(A1_MAKE) finish

# the project's own checks of the routed layout, with their failing inputs
a1-own-checks:
	@$(A1_MAKE) own-checks-a1

ifeq ($(LEVEL),$(A1))
ifneq ($(A1_PART),placed)
# synthesis to the stitched placement, in their own folder
$(A1_PLACED)/place.odb: FORCE
	@$(MAKE) --no-print-directory A1_PART=placed $@

# f1's spare cluster kinds, ties and protection on f1's lattice, after placement and scan
# stitching, legalised there, ahead of the clock tree
$(STAMPS)/spares: $(A1_PLACED)/place.odb $(ADDITIONAL_LIBS) FORCE
	$(call stamp,$< trencher_vr_a1/spares.tcl $(LAYOUT_INPUTS),$(SPARE_PITCH) $(SPARE_REACH) $(SPARE_LIMIT) $(MACRO_ROW_HALO) $(A1_REPEATER_SPAN) $(PORT_BUFFER_CELL))

$(BUILD)/place.odb: $(STAMPS)/spares
	$(call run,spares,env A1_PLACED_DB=$(A1_PLACED)/place.odb $(LAYOUT) trencher_vr_a1/spares.tcl)
	@head -n 5 $(REPORTS_DIR)/a1_spares.txt

# the floorplan check against the base revision's notch and pins, on the spare stage's DEF
# unless another is given
A1_CHECK_DEF ?= $(BUILD)/place.def
A1_CHECK_REPORT ?= $(REPORTS_DIR)/check_floorplan.txt
A1_FLOORPLAN_CHECK = env FLOORPLAN_DEF=$(A1_PLACED)/scan.def $(LAYOUT) scripts/check_floorplan.tcl

.PHONY: check-floorplan-a1 global-route-a1 equivalence-a1 test-check-floorplan-a1

# a global route of the tree stage's database with overflow and timing at ss, to judge the
# floorplan before the route stage
global-route-a1: $(BUILD)/cts.odb
	$(call run,judge_global_route,$(LAYOUT) trencher_vr_a1/global_route.tcl)
	@grep -h 'overflow' $(LOGS)/judge_global_route.log | tail -n 3
	@cat $(REPORTS_DIR)/judge_global_route.txt

check-floorplan-a1: $(BUILD)/place.odb
	$(call run,check_floorplan,env PLACED_DEF=$(A1_CHECK_DEF) CHECK_REPORT=$(A1_CHECK_REPORT) $(A1_FLOORPLAN_CHECK))
	@cat $(A1_CHECK_REPORT)

# the placed netlist, spares and all, against the m1-patched RTL, whose synthesis stages lie in
# the placed folder
equivalence-a1: $(BUILD)/place.odb
	$(call run,equivalence,env RESULTS_DIR=$(A1_PLACED) $(EQUIVALENCE) $(BUILD)/place.v $(BUILD)/equivalence)

# The floorplan check must fail on the spare stage's DEF with two north pins swapped, and with
# the notch's obstructions 10 um narrower.
A1_TESTS = $(BUILD)/tests

test-check-floorplan-a1: $(BUILD)/place.odb
	@mkdir -p $(A1_TESTS)
	tclsh eco/swap_pins.tcl $(BUILD)/place.def 'ring_in_data[11]' 'ring_in_data[12]' $(A1_TESTS)/swapped_pins.def
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		narrow, count = re.subn(r"(- LAYER met\d RECT \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 10000), text); \
		assert count == 5, count; open(sys.argv[2], "w").write(narrow)' $(BUILD)/place.def $(A1_TESTS)/narrow_notch.def
	@for case in swapped_pins:pins/order_north narrow_notch:notch/base; do \
		name=$${case%%:*}; item=$${case#*:}; \
		if env PLACED_DEF=$(A1_TESTS)/$$name.def CHECK_REPORT=$(A1_TESTS)/$$name.txt $(A1_FLOORPLAN_CHECK) \
			> $(A1_TESTS)/$$name.log 2>&1; then \
			echo "check_floorplan passed $$name"; exit 1; fi; \
		grep -q "^FAIL $$item" $(A1_TESTS)/$$name.txt || { echo "$$name: no $$item failure"; exit 1; }; \
		grep '^FAIL' $(A1_TESTS)/$$name.txt; \
	done
	@echo "check_floorplan fails on both against the base's pins and notch, as it must"

# Port buffers: none may drive more than the worst port buffer of trencher_vr, at ss in shift.
A1_PORT_LIMIT = $(BUILD)/reports/port_buffers_base.txt
A1_PORT_CHECK = $(LAYOUT) scripts/check_port_buffers.tcl

$(A1_PORT_LIMIT): $(OUTLINE_DEF)
	@mkdir -p $(@D) $(LOGS)
	env CHECK_DEF=$(OUTLINE_DEF) CHECK_SDC=constraints/shift.sdc CHECK_REPORT=$@ $(A1_PORT_CHECK) \
		> $(LOGS)/port_buffers_base.log 2>&1 || { tail -n 20 $(LOGS)/port_buffers_base.log; exit 1; }

.PHONY: own-checks-a1 check-port-buffers-a1 test-own-checks-a1

check-port-buffers-a1: $(FINAL).def $(A1_PORT_LIMIT)
	env CHECK_DEF=$(FINAL).def CHECK_SDC=constraints/shift.sdc CHECK_REPORT=$(REPORTS_DIR)/port_buffers.txt \
		PORT_LIMIT_REPORT=$(A1_PORT_LIMIT) $(A1_PORT_CHECK) > $(LOGS)/port_buffers.log 2>&1 \
		|| { cat $(REPORTS_DIR)/port_buffers.txt 2>/dev/null; tail -n 20 $(LOGS)/port_buffers.log; exit 1; }
	@tail -n 1 $(REPORTS_DIR)/port_buffers.txt

own-checks-a1: $(FINAL).def
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-a1 A1_CHECK_DEF=$(FINAL).def \
		A1_CHECK_REPORT=$(REPORTS_DIR)/check_floorplan_routed.txt || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	rm -rf $(CHECKS)/scan_shift; \
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(FINAL).v CHAIN_LIST=$(A1_PLACED)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xcheck CHECK_NETLIST=$(FINAL).v || status=1; \
	echo "check_spares: $(SPARE_CHECK) on $(FINAL).odb"; \
	env SPARE_LAYOUT=$(FINAL).odb CHECK_REPORT=$(REPORTS_DIR)/check_spares.txt $(SPARE_CHECK) \
		> $(LOGS)/check_spares.log 2>&1 || status=1; \
	cat $(REPORTS_DIR)/check_spares.txt 2>/dev/null || tail -n 30 $(LOGS)/check_spares.log; \
	$(MAKE) --no-print-directory check-port-buffers-a1 || status=1; \
	exit $$status

# The spare check must fail without the cluster whose loss leaves a register farthest out, and
# the port buffer check against a limit of 20 fF.
test-own-checks-a1: $(FINAL).def $(A1_PORT_LIMIT)
	@mkdir -p $(A1_TESTS)
	env SPARE_LAYOUT=$(FINAL).odb DROPPED_LAYOUT=$(A1_TESTS)/dropped_cluster.odb \
		$(LAYOUT) tests/f1/drop_cluster.tcl > $(A1_TESTS)/drop_cluster.log 2>&1 || { tail -n 20 $(A1_TESTS)/drop_cluster.log; exit 1; }
	@grep '^drop_cluster:' $(A1_TESTS)/drop_cluster.log
	@if env SPARE_LAYOUT=$(A1_TESTS)/dropped_cluster.odb CHECK_REPORT=$(A1_TESTS)/dropped_cluster.txt \
		$(SPARE_CHECK) > $(A1_TESTS)/dropped_cluster.log 2>&1; then \
		echo "check_spares passed a layout without one cluster"; exit 1; fi
	@grep -q '^FAIL distance ' $(A1_TESTS)/dropped_cluster.txt || { echo "dropped_cluster: no distance failure"; exit 1; }
	@grep '^FAIL' $(A1_TESTS)/dropped_cluster.txt
	@rm -f $(A1_TESTS)/dropped_cluster.odb
	@sed -E 's/( cap_ff )[0-9.]+/\120.0/' $(A1_PORT_LIMIT) > $(A1_TESTS)/port_limit_light.txt
	@if env CHECK_DEF=$(FINAL).def CHECK_SDC=constraints/shift.sdc CHECK_REPORT=$(A1_TESTS)/port_buffers_light.txt \
		PORT_LIMIT_REPORT=$(A1_TESTS)/port_limit_light.txt $(A1_PORT_CHECK) > $(A1_TESTS)/port_buffers_light.log 2>&1; then \
		echo "check_port_buffers passed a limit of 20 fF"; exit 1; fi
	@grep -m 3 '^FAIL' $(A1_TESTS)/port_buffers_light.txt
	@echo "check_spares and check_port_buffers fail on their damaged inputs, as they must"
endif
endif
