# the power revision, built as LEVEL=trencher_vr_p1
P1 = trencher_vr_p1
P1_MAKE = $(MAKE) --no-print-directory LEVEL=$(P1)

# the revision's copy of the m1-patched RTL, with its clock gates
P1_SOURCE = build/p1
P1_JSON = trencher_vr_p1/design.json
P1_PATCHES = trencher_vr_p1/sram_gates.patch trencher_vr_p1/register_gates.patch
P1_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(P1_JSON) 2>/dev/null)

.PHONY: p1 p1-source p1-spares p1-timing

p1-source: $(P1_RTL_FILES)

$(P1_SOURCE)/stamps/source: $(M1_RTL_FILES) FORCE
	$(call stamp,$(M1_RTL_FILES) $(P1_PATCHES))

$(P1_RTL_FILES) &: $(P1_SOURCE)/stamps/source
	@rm -rf $(P1_SOURCE)/source
	@mkdir -p $(P1_SOURCE)/source
	cp -r $(M1_SOURCE)/source/rtl $(P1_SOURCE)/source/
	@for patch in $(P1_PATCHES); do echo "patch $$patch"; patch -s -d $(P1_SOURCE)/source -p1 < $$patch || exit 1; done
	@touch $(P1_RTL_FILES)

# to GDS, with its pictures
p1:
	@$(P1_MAKE) finish gds picture

# through the spare stage, with placed timing in both modes
p1-spares:
	@$(P1_MAKE) build/$(P1)/place.odb
p1-timing:
	@$(P1_MAKE) timing

ifeq ($(LEVEL),$(P1))
ifneq ($(A1_PART),placed)
# synthesis to the stitched placement, in their own folder
$(A1_PLACED)/place.odb: FORCE
	@$(MAKE) --no-print-directory A1_PART=placed $@

# the spare stage of trencher_vr_a1
$(STAMPS)/spares: $(A1_PLACED)/place.odb $(ADDITIONAL_LIBS) FORCE
	$(call stamp,$< trencher_vr_a1/spares.tcl $(LAYOUT_INPUTS),$(SPARE_PITCH) $(SPARE_REACH) $(SPARE_LIMIT) $(MACRO_ROW_HALO) $(A1_REPEATER_SPAN) $(PORT_BUFFER_CELL))

$(BUILD)/place.odb: $(STAMPS)/spares
	$(call run,spares,env A1_PLACED_DB=$(A1_PLACED)/place.odb $(LAYOUT) trencher_vr_a1/spares.tcl)
	@head -n 5 $(REPORTS_DIR)/a1_spares.txt

.PHONY: check-floorplan-p1 global-route-p1 equivalence-p1

P1_CHECK_DEF ?= $(BUILD)/place.def
P1_CHECK_REPORT ?= $(REPORTS_DIR)/check_floorplan.txt
P1_FLOORPLAN_CHECK = env FLOORPLAN_DEF=$(A1_PLACED)/scan.def $(LAYOUT) scripts/check_floorplan.tcl

check-floorplan-p1: $(BUILD)/place.odb
	$(call run,check_floorplan,env PLACED_DEF=$(P1_CHECK_DEF) CHECK_REPORT=$(P1_CHECK_REPORT) $(P1_FLOORPLAN_CHECK))
	@cat $(P1_CHECK_REPORT)

# a global route of the tree stage's database with overflow and timing at ss
global-route-p1: $(BUILD)/cts.odb
	$(call run,judge_global_route,$(LAYOUT) trencher_vr_a1/global_route.tcl)
	@grep -h 'overflow' $(LOGS)/judge_global_route.log | tail -n 3
	@cat $(REPORTS_DIR)/judge_global_route.txt

# the placed netlist, spares and all, against the revision's RTL
equivalence-p1: $(BUILD)/place.odb
	$(call run,equivalence,env RESULTS_DIR=$(A1_PLACED) $(EQUIVALENCE) $(BUILD)/place.v $(BUILD)/equivalence)
# Port buffers: none may drive more than the worst port buffer of trencher_vr, at ss in shift.
P1_PORT_LIMIT = $(BUILD)/reports/port_buffers_base.txt
P1_PORT_CHECK = $(LAYOUT) scripts/check_port_buffers.tcl

$(P1_PORT_LIMIT): $(OUTLINE_DEF)
	@mkdir -p $(@D) $(LOGS)
	env CHECK_DEF=$(OUTLINE_DEF) CHECK_SDC=constraints/shift.sdc CHECK_REPORT=$@ $(P1_PORT_CHECK) \
		> $(LOGS)/port_buffers_base.log 2>&1 || { tail -n 20 $(LOGS)/port_buffers_base.log; exit 1; }

.PHONY: own-checks-p1 check-port-buffers-p1 test-check-clocks-p1

check-port-buffers-p1: $(FINAL).def $(P1_PORT_LIMIT)
	env CHECK_DEF=$(FINAL).def CHECK_SDC=constraints/shift.sdc CHECK_REPORT=$(REPORTS_DIR)/port_buffers.txt \
		PORT_LIMIT_REPORT=$(P1_PORT_LIMIT) $(P1_PORT_CHECK) > $(LOGS)/port_buffers.log 2>&1 \
		|| { cat $(REPORTS_DIR)/port_buffers.txt 2>/dev/null; tail -n 20 $(LOGS)/port_buffers.log; exit 1; }
	@tail -n 1 $(REPORTS_DIR)/port_buffers.txt

# the own checks of trencher_vr_a1 on the revision's routed layout
own-checks-p1: $(FINAL).def
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-p1 P1_CHECK_DEF=$(FINAL).def \
		P1_CHECK_REPORT=$(REPORTS_DIR)/check_floorplan_routed.txt || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	rm -rf $(CHECKS)/scan_shift; \
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(FINAL).v CHAIN_LIST=$(A1_PLACED)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xcheck CHECK_NETLIST=$(FINAL).v || status=1; \
	echo "check_spares: $(SPARE_CHECK) on $(FINAL).odb"; \
	env SPARE_LAYOUT=$(FINAL).odb CHECK_REPORT=$(REPORTS_DIR)/check_spares.txt $(SPARE_CHECK) \
		> $(LOGS)/check_spares.log 2>&1 || status=1; \
	cat $(REPORTS_DIR)/check_spares.txt 2>/dev/null || tail -n 30 $(LOGS)/check_spares.log; \
	$(MAKE) --no-print-directory check-port-buffers-p1 || status=1; \
	exit $$status

# The clock check must fail on the routed layout with one clock gate moved behind a leaf.
P1_TESTS = $(BUILD)/tests

test-check-clocks-p1: $(FINAL).def
	@mkdir -p $(P1_TESTS)
	env GATE_LAYOUT=$(FINAL).odb GATE_DEF=$(P1_TESTS)/gate_behind_leaf.def $(LAYOUT) tests/flow/gate_behind_leaf.tcl \
		> $(P1_TESTS)/gate_behind_leaf.log 2>&1 || { tail -n 20 $(P1_TESTS)/gate_behind_leaf.log; exit 1; }
	@grep '^gate_behind_leaf:' $(P1_TESTS)/gate_behind_leaf.log
	@if env CLOCK_MODE=func CHECK_DEF=$(P1_TESTS)/gate_behind_leaf.def CHECK_REPORT=$(P1_TESTS)/gate_behind_leaf.txt \
		CHECK_SPEF=$(P1_TESTS)/gate_behind_leaf.spef $(CLOCK_CHECK) > $(P1_TESTS)/gate_behind_leaf_check.log 2>&1; then \
		echo "check_clocks passed a clock gate behind a leaf"; exit 1; fi
	@grep -q '^FAIL gates/' $(P1_TESTS)/gate_behind_leaf.txt || { echo "gate_behind_leaf: no gates failure"; exit 1; }
	@grep '^FAIL gates/' $(P1_TESTS)/gate_behind_leaf.txt
	@echo "check_clocks fails on a clock gate behind a leaf, as it must"
endif
endif

# the project's own checks of the routed layout, and the clock check's failing input
.PHONY: p1-own-checks p1-test-check-clocks
p1-own-checks:
	@$(P1_MAKE) own-checks-p1
p1-test-check-clocks:
	@$(P1_MAKE) test-check-clocks-p1

# CI: through the spare stage with its floorplan check, sign-off's early checks on that DEF and
# the equivalence of its placed netlist with the revision's RTL; and sign-off's function checks
.PHONY: ci-p1 p1-function
ci-p1:
	@$(P1_MAKE) check-floorplan-p1 early equivalence-p1

p1-function: p1-source
	signoff run signoff/trencher_vr_p1.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_p1

# the derivative's floorplan, whose die the revision keeps
.PHONY: p1-outline
p1-outline:
	@$(MAKE) --no-print-directory LEVEL=trencher_vr_a1 A1_PART=placed build/trencher_vr_a1/placed/floorplan.odb
