# the power revision, built as LEVEL=trencher_vr_p1
P1 = trencher_vr_p1
P1_MAKE = $(MAKE) --no-print-directory LEVEL=$(P1)

# the revision's copy of the m1-patched RTL, with its clock gates
P1_SOURCE = build/p1
P1_JSON = trencher_vr_p1/design.json
P1_PATCHES = trencher_vr_p1/sram_gates.patch trencher_vr_p1/register_gates.patch
P1_BENCH_PATCHES = trencher_vr_p1/bench_port_clocks.patch
P1_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(P1_JSON) 2>/dev/null)
# Sign-off's bench may not reach inside the design, so the monitor runs in a copy of its own.
P1_BENCH_FILES = $(addprefix $(P1_SOURCE)/source/tb/,port_clock_monitor.sv stream_source.sv axi_write_slave.sv ring_master.sv trencher_vr_tb.sv)

.PHONY: p1 p1-source p1-spares p1-timing

p1-source: $(P1_RTL_FILES) $(P1_BENCH_FILES)

$(P1_SOURCE)/stamps/source: FORCE
	$(call stamp,$(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(M1_PATCHES) $(P1_PATCHES) $(MEND_M1_PATCHES) \
		$(MEND_BENCH_PATCHES) $(P1_BENCH_PATCHES))

# the revision's RTL is the m1-patched copy with its clock gates and the mend, and the port clock
# check's bench the m1 bench with the mend and the SRAM port clock monitor
$(P1_RTL_FILES) $(P1_BENCH_FILES) &: $(P1_SOURCE)/stamps/source
	@rm -rf $(P1_SOURCE)/source
	@mkdir -p $(P1_SOURCE)/source
	cp --parents $(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(P1_SOURCE)/source
	@for patch in $(M1_PATCHES) $(P1_PATCHES) $(MEND_M1_PATCHES) $(MEND_BENCH_PATCHES) $(P1_BENCH_PATCHES); do \
		echo "patch $$patch"; patch -s -d $(P1_SOURCE)/source -p1 < $$patch || exit 1; done
	@touch $(P1_RTL_FILES) $(P1_BENCH_FILES)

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
# the equivalence of its placed netlist with the revision's RTL, then on to the final DEF, which
# check-released reads; and sign-off's function checks
.PHONY: ci-p1 p1-function p1-final
ci-p1:
	@$(P1_MAKE) check-floorplan-p1 early equivalence-p1 finish

p1-final:
	@$(P1_MAKE) finish

p1-function: p1-source
	signoff run signoff/trencher_vr_p1.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_p1

# The SRAM port clock check runs the revision's RTL through every run of its bench with the port
# clock monitor, and must fail on a copy whose u_line0_even port-1 gate has its test enable held
# at 1 and on one whose u_bank_even port-0 gate has its enable tied to 1, each on that port alone.
.PHONY: port-clocks-p1
port-clocks-p1: p1-source
	@mkdir -p build/tests
	python3 scripts/port_clocks.py --design $(P1_JSON) --bench $(P1_BENCH_FILES) --out build/tests/port_clocks \
		> build/tests/port_clocks.txt 2>&1 || { cat build/tests/port_clocks.txt; exit 1; }
	@cat build/tests/port_clocks.txt

# the derivative's floorplan, whose die the revision keeps
.PHONY: p1-outline
p1-outline:
	@$(MAKE) --no-print-directory LEVEL=trencher_vr_a1 A1_PART=placed build/trencher_vr_a1/placed/floorplan.odb

# the gating record: each clock gate with its flip-flops and share of enabled cycles, the groups
# left ungated with theirs, and the clock cells and their power, from the revision's duty run,
# final netlist and the power table of its sign-off run
P1_POWER_RUN ?= build/signoff/trencher_vr_p1
P1_BREAKDOWN = build/trencher_vr_p1/reports/power_breakdown
P1_GATING_RECORD = build/trencher_vr_p1/reports/gating_record.txt
GATING_RECORD = python3 scripts/gating_record.py

.PHONY: power-breakdown-p1 gating-record-p1 test-gating-record

power-breakdown-p1:
	@mkdir -p $(dir $(P1_BREAKDOWN))
	$(POWER_BREAKDOWN) $(P1_POWER_RUN) --netlist build/trencher_vr_p1/final/trencher_vr_p1.v --clk-period 12.8 --ring-clk-period 50 \
		--csv $(P1_BREAKDOWN).csv > $(P1_BREAKDOWN).txt || { cat $(P1_BREAKDOWN).txt; rm -f $(P1_BREAKDOWN).*; exit 1; }
	@sed -n '/^By kind/,/^the table/p' $(P1_BREAKDOWN).txt

gating-record-p1: duty-p1 power-breakdown-p1
	$(GATING_RECORD) --duty build/duty_p1/duty.csv --netlist build/trencher_vr_p1/final/trencher_vr_p1.v \
		--breakdown $(P1_BREAKDOWN).csv > $(P1_GATING_RECORD) || { cat $(P1_GATING_RECORD); exit 1; }
	@cat $(P1_GATING_RECORD)

# The record must fail on a duty table without its share column, and on a netlist in which one
# gate's output also drives a logic pin.
P1_GATING_TESTS = build/tests/gating_record

test-gating-record: gating-record-p1
	@mkdir -p $(P1_GATING_TESTS)
	python3 -c 'import csv, sys; rows = list(csv.DictReader(open(sys.argv[1]))); \
		fields = [name for name in rows[0] if name != "share"]; writer = csv.DictWriter(open(sys.argv[2], "w"), fields, extrasaction="ignore"); \
		writer.writeheader(); writer.writerows(rows)' build/duty_p1/duty.csv $(P1_GATING_TESTS)/no_share.csv
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		gate = re.search(r"sky130_fd_sc_hd__sdlclkp_4 \\?u_warp\.u_row_gate\.u_gate\s+\(.*?\.GCLK\(([^)]*)\)", text, re.S); \
		assert gate, "no row gate"; \
		text, count = re.subn(r"(sky130_fd_sc_hd__nand2_1 \S+\s+\(\s*\.A\()[^)]*\)", lambda m: m.group(1) + gate.group(1) + ")", text, count=1); \
		assert count == 1; open(sys.argv[2], "w").write(text)' build/trencher_vr_p1/final/trencher_vr_p1.v $(P1_GATING_TESTS)/gate_to_logic.v
	@for case in "no_share|has no column share" "gate_to_logic|neither a clock buffer nor a clock pin"; do \
		name=$${case%%|*}; message=$${case#*|}; duty=build/duty_p1/duty.csv; netlist=build/trencher_vr_p1/final/trencher_vr_p1.v; \
		[ $$name = no_share ] && duty=$(P1_GATING_TESTS)/no_share.csv; [ $$name = gate_to_logic ] && netlist=$(P1_GATING_TESTS)/gate_to_logic.v; \
		if $(GATING_RECORD) --duty $$duty --netlist $$netlist --breakdown $(P1_BREAKDOWN).csv > $(P1_GATING_TESTS)/$$name.log 2>&1; then \
			echo "gating_record passed $$name"; exit 1; fi; \
		grep "$$message" $(P1_GATING_TESTS)/$$name.log || { cat $(P1_GATING_TESTS)/$$name.log; echo "$$name: no failure on $$message"; exit 1; }; \
	done
	@echo "gating_record fails on both, as it must"

# power before and after by kind and by unit, trencher_vr_a1 against the revision
.PHONY: power-compare-p1
power-compare-p1: power-breakdown-a1 power-breakdown-p1
	python3 scripts/power_compare.py $(POWER_A1_BREAKDOWN).csv $(P1_BREAKDOWN).csv > build/trencher_vr_p1/reports/power_compare.txt
	@cat build/trencher_vr_p1/reports/power_compare.txt
