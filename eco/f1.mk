# Functional ECO f1 on the routed databases of trencher_vr and trencher_vr_eco. One set of
# scripts serves both levels, chosen by F1_LEVEL.
F1_LEVELS = trencher_vr_f1 trencher_vr_eco_f1
F1_LEVEL ?= trencher_vr_f1
F1_START_trencher_vr_f1 = $(DESIGN_NAME)
F1_START_trencher_vr_eco_f1 = $(ECO_NAME)
F1_CONSTRAINTS_trencher_vr_f1 = constraints/
F1_CONSTRAINTS_trencher_vr_eco_f1 = constraints/eco_
F1_START = $(F1_START_$(F1_LEVEL))
F1_CONSTRAINTS = $(F1_CONSTRAINTS_$(F1_LEVEL))
F1_BUILD = build/$(F1_LEVEL)
F1_STAMPS = $(F1_BUILD)/stamps
F1_FINAL = $(F1_BUILD)/final/$(F1_LEVEL)
F1_START_DEF = build/$(F1_START)/final/$(F1_START).def

# the patched copies of the RTL and the bench, and their synthesis, shared by both levels
F1_SOURCE = build/f1
F1_JSON = eco/f1/design.json
F1_RTL_PATCHES = eco/f1/status_write_error.patch
F1_BENCH_PATCHES = eco/f1/bench_write_error.patch
F1_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(F1_JSON) 2>/dev/null)
F1_BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(F1_JSON) 2>/dev/null)
BASE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BASE_SOURCE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# spare clusters, in um
# Clusters start on a lattice of 240 um whose points have a register within 150 um, and more
# are added at the farthest register until every register lies within 240 um of a cluster's
# centre. The 10 um left to the 250 um of the plan cover the cells' spread around the centre.
# Each cluster takes one row, spanning at most 80 um, within 100 um of its point (up to three
# times that where macros leave no room). Of the lattices tried (pitch 230 to 250 um, reach
# 150 to 200 um, search 60 to 150 um), this gave the fewest cells on the base revision before
# the mend: 53 clusters, 848 cells. The mended base takes 52 clusters, 832 cells.
export SPARE_PITCH = 240
export SPARE_REACH = 150
export SPARE_LIMIT = 240
export SPARE_NORTH_STRIP = 300
export SPARE_SEARCH = 100
export SPARE_SPAN = 80

.PHONY: f1 f1-level f1-source f1-synth

f1:
	@for level in $(F1_LEVELS); do $(MAKE) --no-print-directory F1_LEVEL=$$level f1-level || exit 1; done

f1-level: $(F1_FINAL).gds $(F1_FINAL).png

f1-source: $(F1_RTL_FILES) $(F1_BENCH_FILES)

$(F1_SOURCE)/stamps/source: FORCE
	$(call stamp,$(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(F1_RTL_PATCHES) $(F1_BENCH_PATCHES) $(MEND_F1_PATCHES) $(MEND_BENCH_PATCHES))

$(F1_RTL_FILES) $(F1_BENCH_FILES) &: $(F1_SOURCE)/stamps/source
	@rm -rf $(F1_SOURCE)/source
	@mkdir -p $(F1_SOURCE)/source
	cp --parents $(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(F1_SOURCE)/source
	@for patch in $(F1_RTL_PATCHES) $(F1_BENCH_PATCHES) $(MEND_F1_PATCHES) $(MEND_BENCH_PATCHES); do \
		echo "patch $$patch"; patch -s -d $(F1_SOURCE)/source -p1 < $$patch || exit 1; done
	@touch $(F1_RTL_FILES) $(F1_BENCH_FILES)

# synthesis of the patched RTL with the base's script, settings and constraints
f1-synth: $(F1_SOURCE)/synth.v

ifneq ($(BUILD),$(F1_SOURCE))
$(F1_SOURCE)/synth.v: $(F1_RTL_FILES) FORCE
	@$(MAKE) --no-print-directory BUILD=$(F1_SOURCE) DESIGN_JSON=$(F1_JSON) $@
endif

# registers that the patch changes, and the logic in front of them
$(F1_SOURCE)/stamps/cones: $(F1_SOURCE)/synth.v $(BUILD)/synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) eco/f1/cones.py $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES))

$(F1_SOURCE)/patch_data.tcl: $(F1_SOURCE)/stamps/cones
	$(call run,f1_cones,python3 eco/f1/cones.py --new $(F1_SOURCE)/synth.v --old $(BUILD)/synth.v \
		--lef $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(LIB_FILES) --out $@ --report $(REPORTS_DIR)/f1_cones.txt)
	@cat $(REPORTS_DIR)/f1_cones.txt

F1_TARGETS = $(addprefix $(F1_STAMPS)/,spares patch route finish gds) \
	$(F1_BUILD)/spares.odb $(F1_BUILD)/repair.odb $(F1_BUILD)/route.odb $(F1_FINAL).def $(F1_FINAL).gds $(F1_FINAL).png

$(F1_TARGETS): private RESULTS_DIR = $(F1_BUILD)
$(F1_TARGETS): private REPORTS_DIR = $(F1_BUILD)/reports
$(F1_TARGETS): private LOGS = $(F1_BUILD)/logs
F1_START_DB = build/$(F1_START)/final/$(F1_START).odb
F1_ENV = env ECO_NAME=$(F1_LEVEL) ECO_SDC=$(F1_CONSTRAINTS)func.sdc F1_START_DB=$(F1_START_DB)

F1_INPUTS = eco/edit.tcl flow/corners.tcl $(LAYOUT_INPUTS) $(CORNER_FILES) $(SET_RC_TCL)

# spare clusters over the logic of the start database
$(F1_STAMPS)/spares: $(F1_START_DEF) FORCE
	$(call stamp,$(F1_START_DB) eco/f1/spares.tcl $(F1_INPUTS),$(FILL_CELLS) $(DECAP_CELLS) $(SPARE_PITCH) $(SPARE_REACH) $(SPARE_LIMIT) $(SPARE_NORTH_STRIP) $(SPARE_SEARCH) $(SPARE_SPAN))

$(F1_BUILD)/spares.odb: $(F1_STAMPS)/spares
	$(call run,f1_spares,$(F1_ENV) $(LAYOUT) eco/f1/spares.tcl)
	@head -n 5 $(REPORTS_DIR)/f1_spares.txt

# the patch: new registers, the copied logic, clock, reset and scan joins, the sweep, and the
# repair of the new logic alone
F1_PATCH_DATA = $(F1_SOURCE)/patch_data.tcl
F1_CHAINS = build/$(DESIGN_NAME)/scan_chains.txt

$(F1_STAMPS)/patch: $(F1_BUILD)/spares.odb $(F1_PATCH_DATA) FORCE
	$(call stamp,$< $(F1_PATCH_DATA) $(F1_CHAINS) eco/f1/patch.tcl flow/scan_cells.tcl $(F1_INPUTS) $(F1_CONSTRAINTS)func.sdc,$(DONT_USE_CELLS) \
		$(FILL_CELLS) $(DECAP_CELLS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(F1_BUILD)/repair.odb: $(F1_STAMPS)/patch
	$(call run,f1_patch,$(F1_ENV) F1_PATCH_DATA=$(F1_PATCH_DATA) F1_CHAINS=$(F1_CHAINS) $(LAYOUT) eco/f1/patch.tcl)
	@head -n 8 $(REPORTS_DIR)/f1_patch.txt

# wires of the new and changed nets, antennas, then filler, decap and the final views, by the
# ECO revision's own stage scripts
$(F1_STAMPS)/route: $(F1_BUILD)/repair.odb FORCE
	$(call stamp,$< eco/route.tcl $(F1_INPUTS) $(F1_CONSTRAINTS)func.sdc,$(ROUTING_LAYER_ADJUSTMENTS) $(DETAILED_ROUTE_END_ITERATION) \
		$(DIODE_CELL) $(DETAILED_ANTENNA_MARGIN) $(FILL_CELLS) $(DECAP_CELLS) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(F1_BUILD)/route.odb: $(F1_STAMPS)/route
	$(call run,f1_route,$(F1_ENV) $(LAYOUT) eco/route.tcl)

$(F1_STAMPS)/finish: $(F1_BUILD)/route.odb FORCE
	$(call stamp,$< eco/finish.tcl eco/channels.tcl $(F1_INPUTS) $(F1_CONSTRAINTS)func.sdc $(RCX_RULES),$(FINISH_SETTINGS))

$(F1_FINAL).def: $(F1_STAMPS)/finish
	$(call run,f1_finish,$(F1_ENV) $(LAYOUT) eco/finish.tcl)
	@head -n 3 $(REPORTS_DIR)/eco_final_timing.rpt

$(F1_STAMPS)/gds: $(F1_FINAL).def FORCE
	$(call stamp,$< scripts/merge_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SC_GDS) $(SRAM_GDS))

$(F1_FINAL).gds: $(F1_STAMPS)/gds
	$(call run,f1_gds,python3 scripts/merge_gds.py --def $(F1_FINAL).def --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(SC_GDS) $(SRAM_GDS) --top $(DESIGN_NAME) --out $@)
	@tail -n 1 $(LOGS)/f1_gds.log

$(F1_FINAL).png: $(F1_FINAL).gds scripts/layout_picture.py
	$(call run,f1_picture,python3 scripts/layout_picture.py --gds $< --layers $(KLAYOUT_LAYERS) --out $@)

# each level to GDS and picture, by name
.PHONY: $(addprefix f1-,$(F1_LEVELS))

$(addprefix f1-,$(F1_LEVELS)): f1-%:
	@$(MAKE) --no-print-directory F1_LEVEL=$* f1-level

# The patched bench must fail +test=error_response on each fault copy, with the error line given
# for it: STATUS[3] taken from the ring domain's copy of B_ERRORS, seen at the first STATUS that
# shows the core idle after a frame whose last burst alone was answered SLVERR, and the flag set two
# cycles late, seen in the sweep of that last response over one status word.
F1_BENCH_TEST = $(F1_SOURCE)/tests/write_error
F1_BENCH_RUN = python3 -c 'import json, pathlib, sys; sys.path.insert(0, "scripts"); from simulation import kit_models, simulate; \
	design = json.load(open(sys.argv[1])); folder = pathlib.Path(sys.argv[2]); folder.mkdir(parents=True); \
	simulate(folder, kit_models(folder) + design["files"] + design["bench"]["files"], design["bench"]["top"], sys.argv[3:])'

F1_FAULTS = late_flag flag_two_cycles_late
F1_FAULT_late_flag = STATUS[3] taken from the copy of B_ERRORS
F1_FAULT_LINE_late_flag = as the core turns idle after the last response
F1_FAULT_flag_two_cycles_late = the write-error flag set two cycles late
F1_FAULT_LINE_flag_two_cycles_late = given at sweep offset [0-9]*, and misses the write error

.PHONY: test-write-error $(addprefix test-write-error-,$(F1_FAULTS))

test-write-error:
	@for fault in $(F1_FAULTS); do $(MAKE) --no-print-directory test-write-error-$$fault || exit 1; done

$(addprefix test-write-error-,$(F1_FAULTS)): test-write-error-%:
	@rm -rf $(F1_BENCH_TEST)/$*
	@mkdir -p $(F1_BENCH_TEST)/$*/source
	cp --parents $(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(F1_BENCH_TEST)/$*/source
	@for patch in $(F1_RTL_PATCHES) $(F1_BENCH_PATCHES) $(MEND_F1_PATCHES) $(MEND_BENCH_PATCHES) tests/f1/$*.patch; do \
		patch -s -p1 -d $(F1_BENCH_TEST)/$*/source < $$patch || exit 1; done
	sed 's#$(F1_SOURCE)/source/#$(F1_BENCH_TEST)/$*/source/#' $(F1_JSON) > $(F1_BENCH_TEST)/$*/design.json
	$(F1_BENCH_RUN) $(F1_BENCH_TEST)/$*/design.json $(F1_BENCH_TEST)/$*/run +test=error_response +period_ns=12.8
	@grep -E '^ERROR|^BENCH' $(F1_BENCH_TEST)/$*/run/simulation.log | head -n 5
	@grep -q '^BENCH FAIL' $(F1_BENCH_TEST)/$*/run/simulation.log || { echo "the bench passed $(F1_FAULT_$*)"; exit 1; }
	@grep -q '^ERROR .* $(F1_FAULT_LINE_$*)' $(F1_BENCH_TEST)/$*/run/simulation.log \
		|| { echo "the bench failed on $(F1_FAULT_$*), but not with the expected error"; exit 1; }
	@echo "the bench fails on $(F1_FAULT_$*), as it must"

# sign-off's function checks on the patched copies
.PHONY: f1-function f1-early f1-equivalence f1-xcheck f1-checks warp-rate-f1

f1-function: f1-source
	signoff run signoff/trencher_vr_f1.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_f1
	signoff run signoff/trencher_vr_eco_f1.toml --only lock,design,bench --out build/signoff/function_eco_f1

# sign-off's early checks on the patched placement, before its wires
f1-early: $(F1_BUILD)/repair.odb
	signoff run signoff/$(F1_LEVEL).toml --early $(F1_BUILD)/repair.def

# the final netlist, spares and all, against the patched RTL
f1-equivalence: $(F1_FINAL).def
	$(call run,f1_equivalence,env RTL_FILES="$(F1_RTL_FILES)" RESULTS_DIR=$(F1_SOURCE) $(EQUIVALENCE) $(F1_FINAL).v $(F1_BUILD)/equivalence)

# no unknown control output after reset, on the patched RTL and on the final netlist
f1-xcheck: $(F1_FINAL).def
	@status=0; \
	python3 scripts/xcheck.py $(F1_BUILD)/checks/xcheck_rtl $(F1_RTL_FILES) || status=1; \
	python3 scripts/xcheck.py $(F1_BUILD)/checks/xcheck_netlist $(F1_FINAL).v || status=1; \
	exit $$status

warp-rate-f1: f1-source
	python3 scripts/warp_rate.py --design $(F1_JSON) --period $(CLOCK_PERIOD) --out $(WARP_RATE)/f1


# the project's own checks of a level's layout: floorplan and pins against the start, placed
# and routed, clocks in both modes against the start, the shift through every chain, four
# states after reset and the spare cells
.PHONY: f1-own-checks

f1-own-checks: $(F1_FINAL).def
	@mkdir -p $(F1_BUILD)/reports $(F1_BUILD)/logs
	@status=0; \
	for stage in placed:$(F1_BUILD)/repair.def routed:$(F1_FINAL).def; do \
		echo "check_floorplan $${stage%%:*}: $(F1_FLOORPLAN_CHECK)"; \
		env PLACED_DEF=$${stage#*:} CHECK_REPORT=$(F1_BUILD)/reports/check_floorplan_$${stage%%:*}.txt $(F1_FLOORPLAN_CHECK) \
			> $(F1_BUILD)/logs/check_floorplan_$${stage%%:*}.log 2>&1 || status=1; \
		cat $(F1_BUILD)/reports/check_floorplan_$${stage%%:*}.txt 2>/dev/null || tail -n 20 $(F1_BUILD)/logs/check_floorplan_$${stage%%:*}.log; \
	done; \
	for mode in func shift; do \
		echo "check_clocks_$$mode: $(CLOCK_CHECK) against $(F1_START_DEF)"; \
		env CLOCK_MODE=$$mode CLOCK_SDC=$(F1_CONSTRAINTS)$$mode.sdc CHECK_DEF=$(F1_START_DEF) \
			CHECK_REPORT=$(F1_BUILD)/reports/check_clocks_start_$$mode.txt CHECK_SPEF=$(F1_BUILD)/reports/check_clocks_start_$$mode.spef \
			$(CLOCK_CHECK) > $(F1_BUILD)/logs/check_clocks_start_$$mode.log 2>&1 || status=1; \
		env CLOCK_MODE=$$mode CLOCK_SDC=$(F1_CONSTRAINTS)$$mode.sdc CHECK_DEF=$(F1_FINAL).def \
			CHECK_REPORT=$(F1_BUILD)/reports/check_clocks_$$mode.txt CHECK_SPEF=$(F1_BUILD)/reports/check_clocks_$$mode.spef \
			CLOCK_BASE_REPORT=$(F1_BUILD)/reports/check_clocks_start_$$mode.txt \
			CLOCK_NEW_SINKS="$$(sed -n 's/^new \([^ ]*\) .*/\1/p' $(F1_REGISTERS))" \
			$(CLOCK_CHECK) > $(F1_BUILD)/logs/check_clocks_$$mode.log 2>&1 || status=1; \
		cat $(F1_BUILD)/reports/check_clocks_$$mode.txt 2>/dev/null || tail -n 20 $(F1_BUILD)/logs/check_clocks_$$mode.log; \
	done; \
	rm -rf $(F1_BUILD)/checks/scan_shift; \
	python3 scripts/scan_shift.py $(F1_FINAL).v $(F1_CHAIN_LIST) $(F1_BUILD)/checks/scan_shift || status=1; \
	$(MAKE) --no-print-directory F1_LEVEL=$(F1_LEVEL) f1-xcheck || status=1; \
	$(MAKE) --no-print-directory F1_LEVEL=$(F1_LEVEL) check-spares || status=1; \
	exit $$status

include eco/f1_checks.mk
