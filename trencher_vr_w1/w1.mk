# the wide derivative, built as LEVEL=trencher_vr_w1
W1 = trencher_vr_w1
W1_SOURCE = build/w1
W1_JSON = trencher_vr_w1/design.json
# Its RTL is the p1-patched copy with the derivative's patches and the mend, and its bench the
# m1-patched copy with the derivative's own patch and the mend.
W1_PATCHES = $(sort $(wildcard trencher_vr_w1/rtl_*.patch))
W1_BENCH_PATCHES = $(sort $(wildcard trencher_vr_w1/bench_*.patch))
W1_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(W1_JSON) 2>/dev/null)
W1_BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(W1_JSON) 2>/dev/null)

.PHONY: w1-source w1-function

w1-source: $(W1_RTL_FILES) $(W1_BENCH_FILES)

$(W1_SOURCE)/stamps/source: FORCE
	$(call stamp,$(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(M1_PATCHES) $(P1_PATCHES) $(W1_PATCHES) \
		$(W1_BENCH_PATCHES) $(MEND_M1_PATCHES) $(MEND_BENCH_PATCHES))

$(W1_RTL_FILES) $(W1_BENCH_FILES) &: $(W1_SOURCE)/stamps/source
	@rm -rf $(W1_SOURCE)/source
	@mkdir -p $(W1_SOURCE)/source
	cp --parents $(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(W1_SOURCE)/source
	@for patch in $(M1_PATCHES) $(P1_PATCHES) $(W1_PATCHES) $(W1_BENCH_PATCHES) $(MEND_M1_PATCHES) $(MEND_BENCH_PATCHES); do \
		echo "patch $$patch"; patch -s -d $(W1_SOURCE)/source -p1 < $$patch || exit 1; done
	@touch $(W1_RTL_FILES) $(W1_BENCH_FILES)

# sign-off's function checks on the derivative's copies
w1-function: w1-source
	signoff run signoff/trencher_vr_w1.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_w1

# the derivative's flow through placement, for one floorplan candidate at a time: make
# w1-<stage> [W1_CANDIDATE=columns|spread], or make LEVEL=trencher_vr_w1 <stage> for the stages
# after the spare stage
W1_MAKE = $(MAKE) --no-print-directory LEVEL=$(W1)
W1_PLACED_STAGES = views synth floorplan scan pdn

.PHONY: $(addprefix w1-,$(W1_PLACED_STAGES)) w1-place w1-timing w1-check-floorplan w1-judge w1-picture w1-candidates \
	w1-cts w1-global-route w1-equivalence w1-route w1-finish w1-gds w1-routed-picture w1-check-clocks w1-test-check-clocks

$(addprefix w1-,$(W1_PLACED_STAGES)): w1-%:
	@$(W1_MAKE) W1_PART=placed $*

# the stitched placement and the spare stage, with placed timing in both modes
w1-place:
	@$(W1_MAKE) place
w1-timing:
	@$(W1_MAKE) timing
w1-check-floorplan:
	@$(W1_MAKE) check-floorplan-w1
w1-judge:
	@$(W1_MAKE) judge-w1
w1-picture:
	@$(W1_MAKE) picture-w1
w1-cts:
	@$(W1_MAKE) cts
w1-equivalence:
	@$(W1_MAKE) equivalence-w1
w1-global-route:
	@$(W1_MAKE) global-route-w1

# the route stage, the final database, its GDS and pictures, and the clock check on it
w1-route:
	@$(W1_MAKE) route
w1-finish:
	@$(W1_MAKE) finish
w1-gds:
	@$(W1_MAKE) gds
w1-routed-picture:
	@$(W1_MAKE) picture
w1-check-clocks:
	@$(W1_MAKE) check-clocks-w1
w1-test-check-clocks:
	@$(W1_MAKE) test-check-clocks-w1

# both candidates through placement, with their checks and figures, one after the other
w1-candidates:
	@for candidate in columns spread; do \
		$(MAKE) --no-print-directory W1_CANDIDATE=$$candidate w1-timing w1-check-floorplan w1-judge w1-picture || exit 1; \
	done

ifeq ($(LEVEL),$(W1))
# both masters' views, which every candidate shares
override ADDITIONAL_LIBS = $(SRAM_MACRO:%=$(W1_VIEWS)/%.lib)
override ADDITIONAL_LEFS = $(SRAM_MACRO:%=$(W1_VIEWS)/%.lef)

views: $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)
$(STAMPS)/synth: $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)

$(SRAM_MACRO:%=$(W1_VIEWS)/stamps/%): $(W1_VIEWS)/stamps/%: FORCE
	$(call stamp,scripts/make_views.py $(W1_SRAM_KIT)/lib/$*_TT_1p8V_25C.lib $(W1_SRAM_KIT)/lef/$*.lef)

$(ADDITIONAL_LIBS): $(W1_VIEWS)/%.lib: $(W1_VIEWS)/stamps/%
	$(call run,views_$*,python3 scripts/make_views.py $(W1_SRAM_KIT)/lib/$*_TT_1p8V_25C.lib $(W1_SRAM_KIT)/lef/$*.lef \
		$(W1_VIEWS)/$*.lib $(W1_VIEWS)/$*.lef)

$(ADDITIONAL_LEFS): $(W1_VIEWS)/%.lef: $(W1_VIEWS)/%.lib ;

ifeq ($(W1_PART),placed)
# global placement with the SRAM registers held at either master's pins, scan stitching, port
# buffers and repair
$(STAMPS)/place_w1: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< trencher_vr_w1/place.tcl trencher_vr_w1/sram_registers.tcl flow/scan_chains.tcl $(LAYOUT_INPUTS) \
		$(SDC_FILE) $(SET_RC_TCL),$(PLACE_SETTINGS))

$(BUILD)/place.odb: $(STAMPS)/place_w1
	$(call run,place,$(LAYOUT) trencher_vr_w1/place.tcl)
else
# synthesis to the stitched placement, in the candidate's placed folder
$(W1_PLACED)/place.odb: FORCE
	@$(MAKE) --no-print-directory W1_PART=placed $@

# the spare stage: f1's cluster kinds after stitching, ahead of the clock tree
$(STAMPS)/spares: $(W1_PLACED)/place.odb FORCE
	$(call stamp,$< trencher_vr_w1/spares.tcl $(LAYOUT_INPUTS),$(SPARE_PITCH) $(SPARE_REACH) $(SPARE_LIMIT) $(MACRO_ROW_HALO) \
		$(A1_REPEATER_SPAN) $(PORT_BUFFER_CELL))

$(BUILD)/place.odb: $(STAMPS)/spares
	$(call run,spares,env A1_PLACED_DB=$(W1_PLACED)/place.odb $(LAYOUT) trencher_vr_w1/spares.tcl)
	@head -n 5 $(REPORTS_DIR)/spares.txt

.PHONY: check-floorplan-w1 test-check-floorplan-w1 judge-w1 picture-w1 global-route-w1 equivalence-w1 test-equivalence-w1 \
	check-clocks-w1 test-check-clocks-w1

# the floorplan check against trencher_vr's outline, notch and pins, with both masters, on the
# spare stage's DEF unless another is given
W1_CHECK_DEF ?= $(BUILD)/place.def
W1_CHECK_REPORT ?= $(REPORTS_DIR)/check_floorplan.txt
W1_FLOORPLAN_CHECK = env FLOORPLAN_DEF=$(W1_PLACED)/scan.def $(LAYOUT) trencher_vr_w1/check_floorplan.tcl

check-floorplan-w1: $(BUILD)/place.odb
	$(call run,check_floorplan,env PLACED_DEF=$(W1_CHECK_DEF) CHECK_REPORT=$(W1_CHECK_REPORT) $(W1_FLOORPLAN_CHECK))
	@cat $(W1_CHECK_REPORT)

# The check must fail on the spare stage's DEF with the table SRAM on the line master, with two
# north pins swapped, and with the table turned by 90 degrees, and on its placed DEF with one
# chain's last flop left driving one flop's data pin alone.
W1_TESTS = $(BUILD)/tests

test-check-floorplan-w1: $(BUILD)/place.odb
	@mkdir -p $(W1_TESTS)
	sed 's/ $(W1_TABLE_MACRO) / $(W1_LINE_MACRO) /' $(BUILD)/place.def > $(W1_TESTS)/table_master.def
	tclsh eco/swap_pins.tcl $(BUILD)/place.def 'ring_in_data[11]' 'ring_in_data[12]' $(W1_TESTS)/swapped_pins.def
	tclsh tests/flow/turn_macro.tcl $(BUILD)/place.def u_class $(W1_TESTS)/turned_macro.def
	@for case in table_master:macros/u_class swapped_pins:pins/unchanged turned_macro:orientation; do \
		name=$${case%%:*}; item=$${case#*:}; \
		if env PLACED_DEF=$(W1_TESTS)/$$name.def CHECK_REPORT=$(W1_TESTS)/$$name.txt $(W1_FLOORPLAN_CHECK) \
			> $(W1_TESTS)/$$name.log 2>&1; then \
			echo "check_floorplan passed $$name"; exit 1; fi; \
		grep -q "^FAIL $$item" $(W1_TESTS)/$$name.txt || { echo "$$name: no $$item failure"; exit 1; }; \
		grep '^FAIL' $(W1_TESTS)/$$name.txt; \
	done
	@echo "check_floorplan fails on all three, as it must"
	chain=$$(python3 tests/flow/one_data_load.py $(BUILD)/place.def $(W1_PLACED)/scan_chains.txt \
		$(W1_TESTS)/one_data_load.def) || exit 1; \
	if env PLACED_DEF=$(W1_TESTS)/one_data_load.def CHECK_REPORT=$(W1_TESTS)/one_data_load.txt $(W1_FLOORPLAN_CHECK) \
		> $(W1_TESTS)/one_data_load.log 2>&1; then echo "check_floorplan passed one_data_load"; exit 1; fi; \
	grep "^FAIL scan/chain$$chain .*feeds one data pin alone" $(W1_TESTS)/one_data_load.txt \
		|| { echo "one_data_load: no failure on chain $$chain"; exit 1; }
	@echo "check_floorplan fails on a chain whose last flop feeds one data pin alone, as it must"

# the candidate's figures at placement: the compositor's reach to the line SRAMs' write data, the
# placed slack at ss of the blend loop and the skip engine, and a global route at the adjusted
# and at the full capacity
judge-w1: $(REPORTS_DIR)/judge_adjusted.txt $(REPORTS_DIR)/judge_full.txt
	@cat $^

$(REPORTS_DIR)/judge_%.txt: $(BUILD)/place.odb trencher_vr_w1/judge.tcl
	$(call run,judge_$*,env W1_JUDGE_CAPACITY=$* $(LAYOUT) trencher_vr_w1/judge.tcl)
	@awk '/^Total / { total = $$NF } END { print "global_route_overflow_tracks", total }' $(LOGS)/judge_$*.log >> $@
	@echo "global_route_congested_gcells $$(cat $(REPORTS_DIR)/judge_$*_congestion.rpt 2>/dev/null | grep -c 'bbox')" >> $@

# the placed netlist, spares and all, against the derivative's RTL, whose synthesis stages lie in
# the placed folder
equivalence-w1: $(BUILD)/place.odb
	$(call run,equivalence,env RESULTS_DIR=$(W1_PLACED) $(EQUIVALENCE) $(BUILD)/place.v $(BUILD)/equivalence)

# The job must fail on the placed netlist with one gate changed.
test-equivalence-w1: $(BUILD)/place.odb
	@mkdir -p $(W1_TESTS)
	tclsh tests/flow/break_gate.tcl $(BUILD)/place.v $(W1_TESTS)/broken_gate.v
	@if env RESULTS_DIR=$(W1_PLACED) $(EQUIVALENCE) $(W1_TESTS)/broken_gate.v $(W1_TESTS)/equivalence \
		> $(W1_TESTS)/equivalence.log 2>&1; then \
		echo "the equivalence job passed a changed gate"; exit 1; fi
	@echo "the equivalence job fails on a changed gate, as it must"

# the base's clock check in both modes, on the final DEF or on another layout's, such as the tree
# stage's (W1_CLOCK_DEF=$(BUILD)/cts.def W1_CLOCK_LAYOUT=$(BUILD)/cts.odb), whose wires it estimates
W1_CLOCK_DEF ?= $(FINAL).def
W1_CLOCK_LAYOUT ?= $(FINAL).odb

check-clocks-w1: $(W1_CLOCK_DEF)
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@status=0; for mode in func shift; do \
		echo "check_clocks_$$mode: $(CLOCK_CHECK) on $(W1_CLOCK_DEF)"; \
		rm -f $(REPORTS_DIR)/check_clocks_$$mode.txt; \
		env CLOCK_MODE=$$mode CLOCK_SDC=$(CONSTRAINTS)$$mode.sdc CHECK_DEF=$(W1_CLOCK_DEF) \
			$(CLOCK_CHECK) > $(LOGS)/check_clocks_$$mode.log 2>&1 || status=1; \
		cat $(REPORTS_DIR)/check_clocks_$$mode.txt 2>/dev/null || tail -n 30 $(LOGS)/check_clocks_$$mode.log; \
	done; exit $$status

# The clock check must fail on the same layout with one clock gate moved behind a leaf.
test-check-clocks-w1: $(W1_CLOCK_DEF)
	@mkdir -p $(W1_TESTS)
	env GATE_LAYOUT=$(W1_CLOCK_LAYOUT) GATE_DEF=$(W1_TESTS)/gate_behind_leaf.def $(LAYOUT) tests/flow/gate_behind_leaf.tcl \
		> $(W1_TESTS)/gate_behind_leaf.log 2>&1 || { tail -n 20 $(W1_TESTS)/gate_behind_leaf.log; exit 1; }
	@grep '^gate_behind_leaf:' $(W1_TESTS)/gate_behind_leaf.log
	@if env CLOCK_MODE=func CHECK_DEF=$(W1_TESTS)/gate_behind_leaf.def CHECK_REPORT=$(W1_TESTS)/gate_behind_leaf.txt \
		CHECK_SPEF=$(W1_TESTS)/gate_behind_leaf.spef $(CLOCK_CHECK) > $(W1_TESTS)/gate_behind_leaf_check.log 2>&1; then \
		echo "check_clocks passed a clock gate behind a leaf"; exit 1; fi
	@grep -q '^FAIL gates/' $(W1_TESTS)/gate_behind_leaf.txt || { echo "gate_behind_leaf: no gates failure"; exit 1; }
	@grep '^FAIL gates/' $(W1_TESTS)/gate_behind_leaf.txt
	@echo "check_clocks fails on a clock gate behind a leaf, as it must"

# trencher_vr_a1's global route of the tree stage's database, with overflow and timing at ss
global-route-w1: $(BUILD)/cts.odb
	$(call run,judge_global_route,$(LAYOUT) trencher_vr_a1/global_route.tcl)
	@grep -h '^Total ' $(LOGS)/judge_global_route.log | tail -n 1
	@cat $(REPORTS_DIR)/judge_global_route.txt

# pictures of the placement, its cells by unit, and its global route at the adjusted capacity
picture-w1: $(BUILD)/place.png $(BUILD)/place_units.png $(BUILD)/place_congestion.png

$(BUILD)/place.gds: $(BUILD)/place.odb scripts/merge_gds.py
	$(call run,place_gds,python3 scripts/merge_gds.py --def $(BUILD)/place.def --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(SC_GDS) $(SRAM_GDS) --top $(DESIGN_NAME) --out $@)

$(BUILD)/place.png: $(BUILD)/place.gds scripts/layout_picture.py
	$(call run,layout_picture,python3 scripts/layout_picture.py --gds $< --layers $(KLAYOUT_LAYERS) --out $@)

$(BUILD)/place_units.png: $(BUILD)/place.odb trencher_vr_w1/unit_map.py
	$(call run,unit_map,python3 trencher_vr_w1/unit_map.py --def $(BUILD)/place.def --macro-lef $(ADDITIONAL_LEFS) --out $@)
	@tail -n 2 $(LOGS)/unit_map.log

$(BUILD)/place_congestion.png: $(REPORTS_DIR)/judge_adjusted.txt scripts/congestion_map.py
	$(call run,congestion_map,python3 scripts/congestion_map.py --def $(BUILD)/place.def --tech-lef $(TECH_LEF) \
		--segments $(BUILD)/judge_adjusted.segments --overflow $(REPORTS_DIR)/judge_adjusted_congestion.rpt \
		--macro-lef $(ADDITIONAL_LEFS) --adjustments "$(ROUTING_LAYER_ADJUSTMENTS)" --out $@)
	@tail -n 1 $(LOGS)/congestion_map.log
endif
endif
