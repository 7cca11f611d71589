include flow/settings.mk
include tools/tools.mk

# The mend of the stream framing, STATUS[1] and the ring-reset crossings is applied last to
# every copy of the RTL and the bench that a shipping level is built from. rtl/ and tb/ stay as
# released.
MEND_BASE_PATCHES = mend/rtl_base.patch
MEND_F1_PATCHES = mend/rtl_f1.patch
MEND_M1_PATCHES = mend/rtl_m1.patch
MEND_BENCH_PATCHES = $(wildcard mend/bench.patch)

# Another level of the design is built from its own folder's settings, which override the base's.
LEVEL ?= $(DESIGN_NAME)
export LEVEL
# The base level sets its own values, so that none leaks from a level that runs it as a sub-make.
ifneq ($(LEVEL),$(DESIGN_NAME))
include $(LEVEL)/settings.mk
else
CONSTRAINTS = constraints/
unexport CLOCK_WINDOW_LIMIT PIN_REVISION BASE_DEF
# The outline and the pins are those of the released layout, which the pin placer no longer
# gives for the mended netlist.
export OUTLINE_DEF = flow/trencher_vr_pins.def
DESIGN_JSON = mend/design.json
ifeq ($(DESIGN_JSON),mend/design.json)
RTL_COPY = build/$(DESIGN_NAME)/source
RTL_PATCHES = $(MEND_BASE_PATCHES)
BENCH_PATCHES = $(MEND_BENCH_PATCHES)
endif
endif

THREADS := 4
export THREADS
export NUM_CORES = $(THREADS)

DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN_NAME)
export CONSTRAINTS
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(BUILD)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps

export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
export SDC_FILE = $(CONSTRAINTS)func.sdc
export ADDITIONAL_LIBS = $(BUILD)/views/$(SRAM_MACRO).lib
export ADDITIONAL_LEFS = $(BUILD)/views/$(SRAM_MACRO).lef

LAYOUT_INPUTS = tools/tools.mk flow/libraries.tcl $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)

SIGNOFF_CONFIG = signoff/$(LEVEL).toml

.PHONY: all views synth floorplan scan pdn place timing early check-floorplan test-check-floorplan \
	equivalence test-equivalence ci-flow clean FORCE cts route finish gds picture check-clocks test-check-clocks
.DELETE_ON_ERROR:
.PRECIOUS: $(STAMPS)/timing_%

all: timing

# A stamp holds the hash of a stage's input files and settings. It is rewritten only when
# that hash changes, so a stage reruns on new content and never on dates alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# A stage's log goes to the build folder, and its tail to the terminal when it fails.
define run
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@echo "$(1): $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
endef

FORCE:

# run-time SRAM views
views: $(ADDITIONAL_LIBS)

$(STAMPS)/views: FORCE
	$(call stamp,scripts/make_views.py $(SRAM_KIT_LIB) $(SRAM_KIT_LEF))

$(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS) &: $(STAMPS)/views
	$(call run,views,python3 scripts/make_views.py $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS))

# a level's own copy of the RTL and the bench, with its patches applied
ifdef RTL_COPY
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BASE_TB_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
COPY_BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)

$(STAMPS)/source: FORCE
	$(call stamp,$(BASE_RTL_FILES) $(BASE_TB_FILES) $(RTL_PATCHES) $(BENCH_PATCHES))

$(RTL_FILES) $(COPY_BENCH_FILES) &: $(STAMPS)/source
	@rm -rf $(RTL_COPY)
	@mkdir -p $(RTL_COPY)
	cp --parents $(BASE_RTL_FILES) $(BASE_TB_FILES) $(RTL_COPY)
	@for patch in $(RTL_PATCHES) $(BENCH_PATCHES); do echo "patch $$patch"; patch -s -d $(RTL_COPY) -p1 < $$patch || exit 1; done
	@touch $(RTL_FILES) $(COPY_BENCH_FILES)

.PHONY: source
source: $(RTL_FILES) $(COPY_BENCH_FILES)
else
.PHONY: source
source:
endif

# synthesis
synth: $(BUILD)/synth.v

$(STAMPS)/synth: $(ADDITIONAL_LIBS) $(RTL_FILES) FORCE
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) tools/tools.mk $(SYNTHESIS_SCRIPT) $(LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS),$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth
	$(call run,synth,$(SYNTHESIS))

# floorplan
floorplan: $(BUILD)/floorplan.odb

# A level with an outline of its own names its own floorplan script, and the files that the
# script reads besides its netlist and the outline.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl

$(STAMPS)/floorplan: $(BUILD)/synth.v $(OUTLINE_DEF) $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPT) flow/scan_cells.tcl $(LAYOUT_INPUTS) $(SDC_FILE) $(OUTLINE_DEF) $(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(call run,floorplan,$(LAYOUT) $(FLOORPLAN_SCRIPT))

# scan flops and clock gates
scan: $(BUILD)/scan.odb

$(STAMPS)/scan: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/scan.tcl flow/scan_cells.tcl $(LAYOUT_INPUTS))

$(BUILD)/scan.odb: $(STAMPS)/scan
	$(call run,scan,$(LAYOUT) flow/scan.tcl)

# power grid
pdn: $(BUILD)/pdn.odb

$(STAMPS)/pdn: $(BUILD)/scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(LAYOUT_INPUTS),$(PDN_SETTINGS))

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(call run,pdn,$(LAYOUT) flow/pdn.tcl)

# global placement, scan chains, port buffers and repair
place: $(BUILD)/place.odb

$(STAMPS)/place: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/sram_registers.tcl flow/scan_chains.tcl $(LAYOUT_INPUTS) $(SDC_FILE) $(SET_RC_TCL),$(PLACE_SETTINGS))

# A level with a stage of its own between placement and the clock tree places in another
# folder, and its own rule writes this database.
ifndef OWN_PLACE_RULE
$(BUILD)/place.odb: $(STAMPS)/place
	$(call run,place,$(LAYOUT) flow/place.tcl)
endif

# timing after placement, in both modes
timing: $(REPORTS_DIR)/place_timing_func.rpt $(REPORTS_DIR)/place_timing_shift.rpt

$(STAMPS)/timing_%: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/timing.tcl $(LAYOUT_INPUTS) $(CONSTRAINTS)$*.sdc $(SET_RC_TCL))

$(REPORTS_DIR)/place_timing_%.rpt: $(STAMPS)/timing_%
	$(call run,timing_$*,env TIMING_MODE=$* $(LAYOUT) flow/timing.tcl)
	@head -n 6 $@

# clock trees, then setup and hold repair at both corners
cts: $(BUILD)/cts.odb

# A level with clock gates of its own may build its tree with a script of its own, and name the
# files that the script reads.
CTS_SCRIPT ?= flow/cts.tcl

$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	$(call stamp,$< $(CTS_SCRIPT) $(CTS_INPUTS) flow/corners.tcl $(LAYOUT_INPUTS) $(CORNER_FILES) $(SDC_FILE) $(SET_RC_TCL),$(CTS_SETTINGS) $(IO_PLACER_V))

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(call run,cts,$(LAYOUT) $(CTS_SCRIPT))
	@head -n 2 $(REPORTS_DIR)/cts_timing.rpt

# global route, repair, antennas and detailed route, with a level's own script where it has one
route: $(BUILD)/route.odb

ROUTE_SCRIPT ?= flow/route.tcl

$(STAMPS)/route: $(BUILD)/cts.odb FORCE
	$(call stamp,$< $(ROUTE_SCRIPT) $(ROUTE_INPUTS) flow/corners.tcl $(LAYOUT_INPUTS) $(CORNER_FILES) $(SDC_FILE) $(SET_RC_TCL),$(ROUTE_SETTINGS))

$(BUILD)/route.odb: $(STAMPS)/route
	$(call run,route,$(LAYOUT) $(ROUTE_SCRIPT))

# filler, decap, the final database, DEF, netlist and parasitics
FINAL = $(BUILD)/final/$(LEVEL)

finish: $(FINAL).def

$(STAMPS)/finish: $(BUILD)/route.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/corners.tcl $(LAYOUT_INPUTS) $(CORNER_FILES) $(SDC_FILE) $(RCX_RULES),$(FINISH_SETTINGS))

$(FINAL).def: $(STAMPS)/finish
	$(call run,finish,$(LAYOUT) flow/finish.tcl)
	@head -n 3 $(REPORTS_DIR)/final_timing.rpt

# GDS by the open tools, with the kit's cell and SRAM layouts
gds: $(FINAL).gds

$(STAMPS)/gds: $(FINAL).def FORCE
	$(call stamp,$< scripts/merge_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SC_GDS) $(SRAM_GDS))

$(FINAL).gds: $(STAMPS)/gds
	$(call run,gds,python3 scripts/merge_gds.py --def $(FINAL).def --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(SC_GDS) $(SRAM_GDS) --top $(DESIGN_NAME) --out $@)
	@tail -n 1 $(LOGS)/gds.log

# pictures of the routed block and of the first global route's congestion
picture: $(FINAL).png $(BUILD)/congestion.png

$(FINAL).png: $(FINAL).gds scripts/layout_picture.py
	$(call run,layout_picture,python3 scripts/layout_picture.py --gds $< --layers $(KLAYOUT_LAYERS) --out $@)

$(BUILD)/congestion.png: $(BUILD)/route.odb scripts/congestion_map.py
	$(call run,congestion_map,python3 scripts/congestion_map.py --def $(BUILD)/cts.def --tech-lef $(TECH_LEF) \
		--segments $(BUILD)/global_route.segments --overflow $(REPORTS_DIR)/congestion.rpt \
		--macro-lef $(ADDITIONAL_LEFS) --adjustments "$(ROUTING_LAYER_ADJUSTMENTS)" --out $@)
	@tail -n 1 $(LOGS)/congestion_map.log

# clock insertion delay, skew and port registers at every corner, in both modes
CLOCK_CHECK = $(LAYOUT) scripts/check_clocks.tcl

check-clocks: $(FINAL).def
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@status=0; for mode in func shift; do \
		echo "check_clocks_$$mode: $(CLOCK_CHECK)"; \
		rm -f $(REPORTS_DIR)/check_clocks_$$mode.txt; \
		env CLOCK_MODE=$$mode CLOCK_SDC=$(CONSTRAINTS)$$mode.sdc CHECK_DEF=$(FINAL).def \
			$(CLOCK_CHECK) > $(LOGS)/check_clocks_$$mode.log 2>&1 || status=1; \
		cat $(REPORTS_DIR)/check_clocks_$$mode.txt 2>/dev/null || tail -n 30 $(LOGS)/check_clocks_$$mode.log; \
	done; exit $$status

# the earliest and latest sinks of clk at ss with their paths through the tree, on the wires
# that check-clocks extracted
.PHONY: clock-extremes
clock-extremes: $(FINAL).def
	env CHECK_DEF=$(FINAL).def EXTREMES_CORNER=ss_100C_1v60 EXTREMES_SDC=$(CONSTRAINTS)func.sdc \
		EXTREMES_SPEF=$(REPORTS_DIR)/check_clocks_func.spef EXTREMES_COUNT=5 EXTREMES_REPORT=$(REPORTS_DIR)/clock_extremes.txt \
		$(LAYOUT) scripts/clock_extremes.tcl > $(LOGS)/clock_extremes.log 2>&1 || { tail -n 20 $(LOGS)/clock_extremes.log; exit 1; }
	@cat $(REPORTS_DIR)/clock_extremes.txt

# the setup slack of every clock gate's enable at ss, on the same wires
.PHONY: gate-enables
gate-enables: $(FINAL).def
	env CHECK_DEF=$(FINAL).def ENABLES_SDC=$(CONSTRAINTS)func.sdc ENABLES_SPEF=$(REPORTS_DIR)/check_clocks_func.spef \
		ENABLES_REPORT=$(REPORTS_DIR)/gate_enables.txt $(LAYOUT) scripts/gate_enables.tcl > $(LOGS)/gate_enables.log 2>&1 \
		|| { tail -n 20 $(LOGS)/gate_enables.log; exit 1; }
	@head -n 12 $(REPORTS_DIR)/gate_enables.txt

# The check must fail on the same layout held to a skew limit it cannot meet.
test-check-clocks: $(FINAL).def
	@mkdir -p $(BUILD)/tests
	@if env CLOCK_MODE=func CHECK_DEF=$(FINAL).def CLOCK_SKEW_LIMIT=0.01 CHECK_REPORT=$(BUILD)/tests/tight_skew.txt \
		$(CLOCK_CHECK) > $(BUILD)/tests/tight_skew.log 2>&1; then \
		echo "check_clocks passed a skew limit of 10 ps"; exit 1; fi
	@grep -q '^FAIL skew/' $(BUILD)/tests/tight_skew.txt || { echo "tight_skew: no skew failure"; exit 1; }
	@grep '^FAIL' $(BUILD)/tests/tight_skew.txt
	@echo "check_clocks fails on a tightened skew limit, as it must"

# sign-off's early checks on the placed design
early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# floorplan and scan targets
FLOORPLAN_CHECK_DEF = $(BUILD)/place.def

FLOORPLAN_REPORT = $(REPORTS_DIR)/check_floorplan.txt

check-floorplan: $(BUILD)/place.odb
	$(call run,check_floorplan,env FLOORPLAN_DEF=$(BUILD)/scan.def PLACED_DEF=$(FLOORPLAN_CHECK_DEF) CHECK_REPORT=$(FLOORPLAN_REPORT) \
		$(LAYOUT) scripts/check_floorplan.tcl)
	@cat $(FLOORPLAN_REPORT)

# The check must fail on a placed design with one SRAM turned by 90 degrees, and on one
# whose SRAM ground pins are off VGND.
test-check-floorplan: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/tests
	tclsh tests/flow/turn_macro.tcl $(BUILD)/place.def u_class $(BUILD)/tests/turned_macro.def
	sed 's/ ( \* vssd1 )//' $(BUILD)/place.def > $(BUILD)/tests/loose_supply.def
	@for case in turned_macro:orientation loose_supply:supply/pins; do \
		name=$${case%%:*}; item=$${case#*:}; \
		if env FLOORPLAN_DEF=$(BUILD)/scan.def PLACED_DEF=$(BUILD)/tests/$$name.def \
			CHECK_REPORT=$(BUILD)/tests/$$name.txt $(LAYOUT) scripts/check_floorplan.tcl \
			> $(BUILD)/tests/$$name.log 2>&1; then \
			echo "check_floorplan passed $$name"; exit 1; fi; \
		grep -q "^FAIL $$item" $(BUILD)/tests/$$name.txt || { echo "$$name: no $$item failure"; exit 1; }; \
		grep '^FAIL' $(BUILD)/tests/$$name.txt; \
	done
	@echo "check_floorplan fails on both, as it must"

# the last netlist of the flow against the RTL
equivalence: $(BUILD)/place.odb
	$(call run,equivalence,$(EQUIVALENCE) $(BUILD)/place.v $(BUILD)/equivalence)

# The job must fail on the placed netlist with one gate changed.
test-equivalence: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/tests
	tclsh tests/flow/break_gate.tcl $(BUILD)/place.v $(BUILD)/tests/broken_gate.v
	@if $(EQUIVALENCE) $(BUILD)/tests/broken_gate.v $(BUILD)/tests/equivalence > $(BUILD)/tests/equivalence.log 2>&1; then \
		echo "the equivalence job passed a changed gate"; exit 1; fi
	@echo "the equivalence job fails on a changed gate, as it must"

# checks in the simulator, on the placed netlist unless another is given
CHECKS = $(BUILD)/checks
# the folder that holds the level's rtl/, into which a damaged copy's patch goes
RTL_ROOT = $(or $(patsubst %/rtl/,%,$(filter %/rtl/,$(dir $(firstword $(RTL_FILES))))),.)
CHECK_NETLIST ?= $(BUILD)/place.v
CHAIN_LIST ?= $(BUILD)/scan_chains.txt

.PHONY: scan-shift test-scan-shift xcheck test-xcheck

# shift through every scan chain
scan-shift: $(BUILD)/place.odb
	python3 scripts/scan_shift.py $(CHECK_NETLIST) $(CHAIN_LIST) $(CHECKS)/scan_shift

# The shift must fail on chain 3 alone, once one of its flops takes the scan input of the flop before it.
test-scan-shift: $(BUILD)/place.odb
	@rm -rf $(CHECKS)/test_scan_shift
	@mkdir -p $(CHECKS)/test_scan_shift
	python3 tests/scan/break_chain.py $(CHECK_NETLIST) $(CHAIN_LIST) 3 $(CHECKS)/test_scan_shift/broken_chain.v
	@if python3 scripts/scan_shift.py $(CHECKS)/test_scan_shift/broken_chain.v $(CHAIN_LIST) \
		$(CHECKS)/test_scan_shift > $(CHECKS)/test_scan_shift/result.txt 2>&1; then \
		cat $(CHECKS)/test_scan_shift/result.txt; echo "the scan shift passed a broken chain"; exit 1; fi
	@cat $(CHECKS)/test_scan_shift/result.txt
	@grep -Eq '^ +3 .* FAIL$$' $(CHECKS)/test_scan_shift/result.txt || { echo "no shift failure on chain 3"; exit 1; }
	@test $$(grep -Ec ' pass$$' $(CHECKS)/test_scan_shift/result.txt) -eq 7 || { echo "other chains failed too"; exit 1; }
	@echo "the scan shift fails on the broken chain, as it must"

# no unknown control output after reset, on the RTL and on the netlist
xcheck: $(BUILD)/place.odb
	@status=0; \
	python3 scripts/xcheck.py $(CHECKS)/xcheck_rtl $(RTL_FILES) || status=1; \
	python3 scripts/xcheck.py $(CHECKS)/xcheck_netlist $(CHECK_NETLIST) || status=1; \
	exit $$status

# The check must fail on a copy of the RTL in which m_axi_awvalid has lost its reset.
test-xcheck: source
	@rm -rf $(CHECKS)/test_xcheck
	@mkdir -p $(CHECKS)/test_xcheck
	cp --parents $(RTL_FILES) $(CHECKS)/test_xcheck
	patch -s -d $(CHECKS)/test_xcheck/$(RTL_ROOT) -p1 < tests/xcheck/awvalid_no_reset.patch
	@if python3 scripts/xcheck.py $(CHECKS)/test_xcheck $(addprefix $(CHECKS)/test_xcheck/,$(RTL_FILES)) \
		> $(CHECKS)/test_xcheck/result.txt 2>&1; then \
		cat $(CHECKS)/test_xcheck/result.txt; echo "xcheck passed a flop without reset"; exit 1; fi
	@cat $(CHECKS)/test_xcheck/result.txt
	@grep -Eq '^m_axi_awvalid .* FAIL$$' $(CHECKS)/test_xcheck/result.txt || { echo "no failure on m_axi_awvalid"; exit 1; }
	@echo "xcheck fails on m_axi_awvalid without its reset, as it must"

# toggles and pointers of the crossings against a reset that cuts a clock edge, on the synthesized netlist
RESET_CUT = python3 scripts/reset_cut.py --reset-state ring=u_ring_node.ring_active \
	--reset-state core=u_ring_node.core_active --liberty $(LIB_FILES)
RESET_CUT_RELEASED = build/tests/reset_cut

.PHONY: reset-cut test-reset-cut

reset-cut: $(BUILD)/synth.v
	$(RESET_CUT) $(ADDITIONAL_LIBS) -- $(BUILD)/synth.v

# The check must fail on every group of a netlist synthesized from the RTL as released.
test-reset-cut:
	@$(MAKE) --no-print-directory LEVEL=$(DESIGN_NAME) BUILD=$(RESET_CUT_RELEASED) DESIGN_JSON=design.json RTL_COPY= \
		$(RESET_CUT_RELEASED)/synth.v
	@$(RESET_CUT) $(RESET_CUT_RELEASED)/views/$(SRAM_MACRO).lib -- $(RESET_CUT_RELEASED)/synth.v \
		> $(RESET_CUT_RELEASED)/reset_cut.txt 2>&1; status=$$?; \
		cat $(RESET_CUT_RELEASED)/reset_cut.txt; \
		test $$status -eq 1 || { echo "reset_cut ended with status $$status on the released RTL"; exit 1; }
	@for group in snapshot table status; do \
		grep -q "^FAIL $$group: " $(RESET_CUT_RELEASED)/reset_cut.txt || { echo "no failure on $$group"; exit 1; }; \
	done
	@echo "reset_cut fails on the released RTL, as it must"

# Sign-off's mutant draw leaves the status request moving every cycle (its condition stuck at 1),
# which the bench passes at its ports. The check must fail on that copy, on the status group alone.
RESET_CUT_FREE = build/tests/reset_cut_free

.PHONY: test-reset-cut-free
test-reset-cut-free: source
	@rm -rf $(RESET_CUT_FREE)/source
	@mkdir -p $(RESET_CUT_FREE)/source
	cp -r $(RTL_COPY)/rtl $(RESET_CUT_FREE)/source/
	patch -s -d $(RESET_CUT_FREE)/source -p1 < tests/reset_cut/status_request_free.patch
	sed 's#"build/trencher_vr/source/rtl/#"$(RESET_CUT_FREE)/source/rtl/#' mend/design.json > $(RESET_CUT_FREE)/design.json
	@$(MAKE) --no-print-directory LEVEL=$(DESIGN_NAME) BUILD=$(RESET_CUT_FREE) DESIGN_JSON=$(RESET_CUT_FREE)/design.json \
		RTL_COPY= $(RESET_CUT_FREE)/synth.v
	@$(RESET_CUT) $(RESET_CUT_FREE)/views/$(SRAM_MACRO).lib -- $(RESET_CUT_FREE)/synth.v \
		> $(RESET_CUT_FREE)/reset_cut.txt 2>&1; status=$$?; \
		cat $(RESET_CUT_FREE)/reset_cut.txt; \
		test $$status -eq 1 || { echo "reset_cut ended with status $$status on the free status request"; exit 1; }
	@grep -q '^FAIL status: ' $(RESET_CUT_FREE)/reset_cut.txt || { echo "no failure on status"; exit 1; }
	@test $$(grep -c '^FAIL ' $(RESET_CUT_FREE)/reset_cut.txt) -eq 1 || { echo "other groups failed too"; exit 1; }
	@echo "reset_cut fails on the free status request, as it must"

# the same check on the synthesized netlists of the other copies that ship
RESET_CUT_NETLISTS = build/trencher_vr_90/synth.v build/f1/synth.v build/m1/synth.v \
	build/trencher_vr_a1/placed/synth.v build/trencher_vr_p1/placed/synth.v

.PHONY: reset-cut-levels
reset-cut-levels: $(ADDITIONAL_LIBS)
	@status=0; for netlist in $(RESET_CUT_NETLISTS); do \
		test -f $$netlist || { echo "reset_cut: no $$netlist"; status=1; continue; }; \
		echo "reset_cut $$netlist"; $(RESET_CUT) $(ADDITIONAL_LIBS) -- $$netlist | tail -n 1 || status=1; \
	done; exit $$status

# The spaced part of +test=scanline_boundary must pass as generated and fail on an expected lane
# count shifted by one, with the opaque count as its only error.
OPAQUE_COUNT = $(CHECKS)/test_opaque_count
BENCH_RUN = python3 -c 'import json, pathlib, sys; sys.path.insert(0, "scripts"); from simulation import kit_models, simulate; \
	folder = pathlib.Path(sys.argv[1]); folder.mkdir(parents=True); design = json.load(open("$(DESIGN_JSON)")); \
	simulate(folder, kit_models(folder) + design["files"] + design["bench"]["files"], design["bench"]["top"], sys.argv[2:])'

.PHONY: test-opaque-count

test-opaque-count: source
	@rm -rf $(OPAQUE_COUNT)
	$(BENCH_RUN) $(OPAQUE_COUNT)/exact +test=scanline_boundary +period_ns=12.8
	@grep '^BENCH' $(OPAQUE_COUNT)/exact/simulation.log | tail -n 1 | grep -qx 'BENCH PASS' || { \
		grep -E '^ERROR|^BENCH' $(OPAQUE_COUNT)/exact/simulation.log; echo "the spaced part fails as generated"; exit 1; }
	$(BENCH_RUN) $(OPAQUE_COUNT)/shifted +test=scanline_boundary +opaque_count_offset=1 +period_ns=12.8
	@grep -E '^ERROR|^BENCH' $(OPAQUE_COUNT)/shifted/simulation.log
	@grep -q '^BENCH FAIL' $(OPAQUE_COUNT)/shifted/simulation.log || { echo "the bench passed a shifted lane count"; exit 1; }
	@grep -q '^ERROR .* opaque count: LANE_SAMPLES' $(OPAQUE_COUNT)/shifted/simulation.log || { echo "no opaque count failure"; exit 1; }
	@test $$(grep -c '^ERROR' $(OPAQUE_COUNT)/shifted/simulation.log) -eq 1 || { echo "other checks failed too"; exit 1; }
	@echo "the opaque count fails on a shifted lane count, as it must"

# pixel rate of the warp while a band is written, on +test=workload at the level's clock
CLOCK_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON) 2>/dev/null)
WARP_RATE = build/warp_rate
WARP_RATE_TEST = $(WARP_RATE)/test_warp_rate

.PHONY: warp-rate test-warp-rate

warp-rate: $(RTL_FILES)
	python3 scripts/warp_rate.py --design $(DESIGN_JSON) --period $(CLOCK_PERIOD) --out $(WARP_RATE)/$(LEVEL)

# The rate must fail on a copy of the RTL whose warp issues only while fewer than 7 pixels are
# outstanding, which gives 7 pixels every 8 cycles.
test-warp-rate: source
	@rm -rf $(WARP_RATE_TEST)
	@mkdir -p $(WARP_RATE_TEST)
	cp --parents $(RTL_FILES) $(WARP_RATE_TEST)
	patch -s -d $(WARP_RATE_TEST)/$(RTL_ROOT) -p1 < tests/warp_rate/credit_seven.patch
	@if python3 scripts/warp_rate.py --design $(DESIGN_JSON) --copy $(WARP_RATE_TEST) --period 12.8 \
		--out $(WARP_RATE_TEST)/run > $(WARP_RATE_TEST)/result.txt 2>&1; then \
		cat $(WARP_RATE_TEST)/result.txt; echo "warp_rate passed a warp with seven credits"; exit 1; fi
	@cat $(WARP_RATE_TEST)/result.txt
	@tail -n 1 $(WARP_RATE_TEST)/result.txt | grep -q '^warp_rate FAIL min rate' || { echo "no failure on the rate"; exit 1; }
	@echo "warp_rate fails on a warp with seven credits, as it must"

ci-flow: timing check-floorplan

# hand-off views of each revision: the routed database, GDS, abstract, netlist, SPEF for each
# corner, and the constraints of each mode and its timing model for each corner
HANDOFF_REVISIONS = trencher_vr trencher_vr_eco trencher_vr_90 trencher_vr_f1 trencher_vr_eco_f1 trencher_vr_m1 trencher_vr_eco_m1 \
	trencher_vr_a1 trencher_vr_p1
HANDOFF = build/$*/handoff
HANDOFF_MODES = func shift
HANDOFF_CONSTRAINTS_trencher_vr = constraints/
HANDOFF_CONSTRAINTS_trencher_vr_eco = constraints/eco_
HANDOFF_CONSTRAINTS_trencher_vr_90 = trencher_vr_90/
HANDOFF_CONSTRAINTS_trencher_vr_f1 = constraints/
HANDOFF_CONSTRAINTS_trencher_vr_eco_f1 = constraints/eco_
HANDOFF_CONSTRAINTS_trencher_vr_m1 = constraints/
HANDOFF_CONSTRAINTS_trencher_vr_eco_m1 = constraints/eco_
HANDOFF_CONSTRAINTS_trencher_vr_a1 = constraints/
HANDOFF_CONSTRAINTS_trencher_vr_p1 = constraints/
# each corner with the kit's extraction rules that sign-off takes there
HANDOFF_CORNERS = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
HANDOFF_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_ENV = HANDOFF_REVISION=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=build/$*/final/$*.odb \
	HANDOFF_SRAM_LIB=$(SRAM_KIT_LIB)

# $(1): session, $(2): its settings
handoff_session = echo "handoff $*: $(1)"; env $(HANDOFF_ENV) $(2) $(LAYOUT) flow/handoff.tcl \
	> $(HANDOFF)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF)/logs/$(1).log; exit 1; }

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff-trencher_vr: $(FINAL).def $(FINAL).gds
handoff-trencher_vr_eco: build/trencher_vr_eco/final/trencher_vr_eco.def build/trencher_vr_eco/final/trencher_vr_eco.gds
handoff-trencher_vr_90: grade
handoff-trencher_vr_f1: f1-trencher_vr_f1
handoff-trencher_vr_eco_f1: f1-trencher_vr_eco_f1
handoff-trencher_vr_m1: m1-trencher_vr_m1
handoff-trencher_vr_eco_m1: m1-trencher_vr_eco_m1
handoff-trencher_vr_a1: a1
handoff-trencher_vr_p1: p1

# Each model is written in a session of its own for its corner and mode, from the mode's
# constraints without the driving cell, which would otherwise be counted into every arc of
# the model. The func sessions also extract each corner's wires, which the other modes' models
# then read. The func models keep the names without a mode. Each mode's constraints are
# written once the tree is built and the wires are extracted, so that the budgets name their
# reference register, and are then read back with the views alone.
handoff-%:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/logs
	@for mode in $(HANDOFF_MODES); do \
		grep -v '^set_driving_cell' $(HANDOFF_CONSTRAINTS_$*)$$mode.sdc > $(HANDOFF)/logs/model_$$mode.sdc || exit 1; \
		if grep -n 'set_driving_cell' $(HANDOFF)/logs/model_$$mode.sdc; then exit 1; fi; \
	done
	@for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		$(call handoff_session,$$corner,HANDOFF_STEP=corner HANDOFF_CORNER=$$corner \
			HANDOFF_SDC=$(HANDOFF)/logs/model_func.sdc HANDOFF_RULES=$(HANDOFF_RULES).$${pair#*:}.calibre); \
	done
	@for mode in $(filter-out func,$(HANDOFF_MODES)); do \
		for pair in $(HANDOFF_CORNERS); do \
			corner=$${pair%%:*}; \
			$(call handoff_session,$${mode}_$$corner,HANDOFF_STEP=model HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				HANDOFF_SDC=$(HANDOFF)/logs/model_$$mode.sdc); \
		done; \
	done
	@$(call handoff_session,abstract,HANDOFF_STEP=abstract)
	@for mode in $(HANDOFF_MODES); do \
		$(call handoff_session,$$mode,HANDOFF_STEP=mode HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_CONSTRAINTS_$*)$$mode.sdc); \
		$(call handoff_session,readback_$$mode,HANDOFF_STEP=readback HANDOFF_MODE=$$mode); \
		grep "^$$mode " $(HANDOFF)/logs/readback_$$mode.log; \
	done
	cp build/$*/final/$*.odb build/$*/final/$*.def build/$*/final/$*.gds $(HANDOFF)/
	@ls -l $(HANDOFF)

# The read-back must fail on the base's func constraints once they source a file, and once
# clk has another period.
SDC_TESTS = build/trencher_vr/handoff/tests/sdc

test-handoff-sdc:
	@rm -rf $(SDC_TESTS)
	@for case in sourced:'needs more than the views' period:'other slack'; do \
		name=$${case%%:*}; message=$${case#*:}; folder=$(SDC_TESTS)/$$name; \
		mkdir -p $$folder/logs; \
		ln -s $(CURDIR)/build/trencher_vr/handoff/trencher_vr.v $(CURDIR)/build/trencher_vr/handoff/*.spef $$folder/; \
		cp build/trencher_vr/handoff/logs/func_slack.txt $$folder/logs/; \
		if [ $$name = sourced ]; then \
			sed '1i source /opt/signoff/sdc.tcl' build/trencher_vr/handoff/trencher_vr_func.sdc > $$folder/trencher_vr_func.sdc; \
		else \
			sed 's/-name clk -period 12.8000/-name clk -period 12.7000/' build/trencher_vr/handoff/trencher_vr_func.sdc > $$folder/trencher_vr_func.sdc; \
		fi; \
		if env HANDOFF_STEP=readback HANDOFF_MODE=func HANDOFF_REVISION=trencher_vr HANDOFF_DIR=$$folder \
			HANDOFF_SRAM_LIB=$(SRAM_KIT_LIB) $(LAYOUT) flow/handoff.tcl > $$folder/readback.log 2>&1; then \
			echo "the read-back passed the $$name constraints"; exit 1; fi; \
		grep -q "$$message" $$folder/readback.log || { tail -n 5 $$folder/readback.log; echo "$$name: no failure on $$message"; exit 1; }; \
		grep -h 'handoff:' $$folder/readback.log; \
	done
	@echo "the read-back fails on both, as it must"

# timing models against the layout's own timing at each corner, for ports of every interface
MODEL_CHECK = python3 scripts/check_models.py --layout "$(LAYOUT)"

check-models:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
		$(MODEL_CHECK) --revision $$revision --modes $(HANDOFF_MODES) --views build/$$revision/handoff \
			--database build/$$revision/final/$$revision.odb --out build/$$revision/handoff/checks || status=1; \
	done; exit $$status

# one late clock-to-output arc of a revision's model traced against its layout, stage by stage,
# and through the generator's variants: make trace-model-arc TRACE_REVISION=... TRACE_PORT=... TRACE_EDGE=...
TRACE_REVISION ?= trencher_vr_p1
TRACE_MODE ?= func
TRACE_PORT ?= m_axi_awaddr[31]
TRACE_EDGE ?= rise
TRACE_CLOCK ?= clk
TRACE_OUT ?= build/$(TRACE_REVISION)/handoff/trace/$(TRACE_MODE)_$(subst [,_,$(subst ],,$(TRACE_PORT)))_$(TRACE_EDGE)

.PHONY: trace-model-arc
trace-model-arc:
	python3 scripts/trace_model_arc.py --layout "$(LAYOUT)" --revision $(TRACE_REVISION) --mode $(TRACE_MODE) \
		--views build/$(TRACE_REVISION)/handoff --checks build/$(TRACE_REVISION)/handoff/checks \
		--database build/$(TRACE_REVISION)/final/$(TRACE_REVISION).odb --port '$(TRACE_PORT)' --edge $(TRACE_EDGE) \
		--clock $(TRACE_CLOCK) --variants --out $(TRACE_OUT)

# The check must fail on copies of the base's views whose slow func model has one setup arc
# 10% longer, is missing, has a line that is no Liberty, has lost one hold arc, or has one late
# clock-to-output table moved by its late allowance, the floor and 1 ps, up or down, whose slow
# shift model has one setup arc of a scan input scaled by 1.1, is missing, or has an arc on
# scan_en, or whose shift constraints no longer hold scan_en, and on that fault alone.
MODEL_TESTS = build/trencher_vr/handoff/tests

test-check-models:
	@rm -rf $(MODEL_TESTS)
	@for case in scaled missing garbled dropped late_raised late_lowered shift_scaled shift_missing shift_held shift_unheld; do \
		python3 tests/flow/damage_model.py $$case build/trencher_vr/handoff trencher_vr $(MODEL_TESTS)/$$case || exit 1; \
		if $(MODEL_CHECK) --revision trencher_vr --modes $(HANDOFF_MODES) --views $(MODEL_TESTS)/$$case \
			--database build/trencher_vr/final/trencher_vr.odb --corners ss_100C_1v60 --out $(MODEL_TESTS)/$$case/checks \
			> $(MODEL_TESTS)/$$case/result.txt 2>&1; then \
			echo "check_models passed the $$case model"; exit 1; fi; \
		grep '^FAIL' $(MODEL_TESTS)/$$case/result.txt > $(MODEL_TESTS)/$$case/failures.txt; \
		while read -r pattern; do \
			grep -Eq -- "$$pattern" $(MODEL_TESTS)/$$case/failures.txt || { echo "$$case: no failure like $$pattern"; exit 1; }; \
		done < $(MODEL_TESTS)/$$case/expected.txt; \
		test $$(wc -l < $(MODEL_TESTS)/$$case/failures.txt) -eq $$(wc -l < $(MODEL_TESTS)/$$case/expected.txt) \
			|| { cat $(MODEL_TESTS)/$$case/failures.txt; echo "$$case: other failures too"; exit 1; }; \
		cat $(MODEL_TESTS)/$$case/failures.txt; \
	done
	@echo "check_models fails on each damaged model, and on its fault alone, as it must"

.PHONY: test-handoff-sdc check-models test-check-models
.PHONY: handoff

# reference model and the cases it writes
model-check:
	python3 model/test_model.py
	python3 model/generate_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases tests/cases_mend
	python3 model/trencher_model.py tests/cases
	python3 model/trencher_model.py tests/cases_mend
	python3 model/generate_cases.py --geometry w1 > /dev/null
	git diff --exit-code --stat -- tests/cases_w1
	python3 model/trencher_model.py --geometry w1 tests/cases_w1

# function checks of sign-off on the RTL
function: source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# every landing: the README's test command
# The checks of the RTL and benches run beside those of the layouts, each group with its own
# log, after the patched copies of the f1, m1 and power revision levels are made once for all.
# The checksums of the released levels and their failing inputs, which the requirements do not
# place in CI, run in make signoff, so that CI keeps to its 20 minutes with the wide derivative.
CI_LOGS = build/ci

ci: source f1-source m1-source p1-source
	@mkdir -p $(CI_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOGS)/layout.log 2>&1 || status=1; \
	wait $$function || status=1; \
	cat $(CI_LOGS)/function.log $(CI_LOGS)/layout.log; \
	if [ $$status -ne 0 ]; then echo "ci: a check failed"; exit 1; fi
	@echo "ci: every check passed"

# The port clock check on the wide derivative: its RTL through all twelve runs of its bench with
# the monitor bound to both SRAM masters, and its two drawn port clock mutants (u_line0_even's
# port-1 test enable at 1, u_class's port-0 gate held open) on the workload.
W1_PORT_CLOCKS = build/w1/port_clocks
W1_PORT_CLOCK_BENCH = $(addprefix $(W1_PORT_CLOCKS)/tb/,port_clock_monitor.sv stream_source.sv axi_write_slave.sv \
	ring_master.sv trencher_vr_tb.sv)

.PHONY: port-clocks-w1
port-clocks-w1: w1-source
	@rm -rf $(W1_PORT_CLOCKS)
	@mkdir -p $(W1_PORT_CLOCKS)
	cp -r $(W1_SOURCE)/source/tb $(W1_PORT_CLOCKS)/
	@for patch in trencher_vr_p1/bench_port_clocks.patch trencher_vr_w1/port_clocks.patch; do \
		echo "patch $$patch"; patch -s -d $(W1_PORT_CLOCKS) -p1 < $$patch || exit 1; done
	env SRAM_MACRO="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8" python3 scripts/port_clocks.py \
		--design $(W1_JSON) --bench $(W1_PORT_CLOCK_BENCH) --damage-run "+cases=tests/cases_w1 +test=workload" \
		--damage test_enable_held:u_line0_even:1 enable_tied:u_class:0 --out $(W1_PORT_CLOCKS)/runs \
		> $(W1_PORT_CLOCKS)/port_clocks.txt 2>&1 || { cat $(W1_PORT_CLOCKS)/port_clocks.txt; exit 1; }
	@cat $(W1_PORT_CLOCKS)/port_clocks.txt

# the warp's pixels per ready cycle in the wide derivative's workload
.PHONY: warp-rate-w1
warp-rate-w1: w1-source
	env SRAM_MACRO="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8" python3 scripts/warp_rate.py \
		--design $(W1_JSON) --cases tests/cases_w1 --out build/warp_rate/trencher_vr_w1

# The wide derivative's branch, beside the ECO chains once trencher_vr's final DEF, whose pins it
# takes, is built: its flow through the spare stage with the floorplan check and its failing
# inputs, sign-off's early checks on that DEF, the equivalence of its placed netlist, and
# sign-off's function checks and the port clock check on its copies. Its log starts and ends
# with the time.
.PHONY: ci-w1
ci-w1:
	@date +'ci-w1: start %T'
	@$(MAKE) --no-print-directory w1-source
	@$(MAKE) --no-print-directory w1-check-floorplan
	@$(MAKE) --no-print-directory LEVEL=trencher_vr_w1 test-check-floorplan-w1 early equivalence-w1
	@$(MAKE) --no-print-directory w1-function port-clocks-w1 warp-rate-w1
	@date +'ci-w1: end %T'

ci-function: model-check function f1-function test-write-error m1-function test-hold-faults test-xcheck p1-function \
	port-clocks-p1 mend-tests test-mend-tests

ci-layout: ci-flow equivalence early early-eco test-check-floorplan test-equivalence \
	scan-shift test-scan-shift xcheck ci-grade ci-eco-chains check-except test-check-except \
	reset-cut test-reset-cut test-reset-cut-free reset-cut-levels

# each f1 level to GDS, sign-off's early checks on its patched placement, equivalence of its
# final netlist with the patched RTL, and the failing inputs of the spare, scan, clock and
# floorplan checks
ci-f1:
	@for level in $(F1_LEVELS); do \
		$(MAKE) --no-print-directory F1_LEVEL=$$level f1-early f1-equivalence test-check-spares test-spare-clocked \
			test-check-floorplan-f1 || exit 1; \
	done

# The two chains of ECO levels side by side, trencher_vr_f1 then trencher_vr_m1 beside
# trencher_vr_eco_f1 then trencher_vr_eco_m1, once the starts and the patched syntheses that
# both share are built, with the grade's layout beside them, the area
# derivative through its spare stage, the power revision through its own once the derivative's
# floorplan, whose die it keeps, is built, and the wide derivative's branch. Each m1 level: GDS, sign-off's early checks on its
# connection edits and equivalence of its final netlist with the m1-patched RTL; the own checks
# of its layout and their failing inputs run in make signoff.
ci-eco-chains: finish eco f1-synth m1-synth p1-outline
	@status=0; \
	$(MAKE) --no-print-directory grade > $(CI_LOGS)/grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-a1 > $(CI_LOGS)/a1.log 2>&1 & a1=$$!; \
	$(MAKE) --no-print-directory ci-p1 > $(CI_LOGS)/p1.log 2>&1 & p1=$$!; \
	$(MAKE) --no-print-directory ci-w1 > $(CI_LOGS)/w1.log 2>&1 & w1=$$!; \
	for level in $(M1_LEVELS); do \
		$(MAKE) --no-print-directory ci-chain-$$level > $(CI_LOGS)/chain_$$level.log 2>&1 & eval pid_$${level}=$$!; \
	done; \
	for level in $(M1_LEVELS); do \
		eval wait \$$pid_$$level || { status=1; echo "ci: chain of $$level failed"; }; \
		cat $(CI_LOGS)/chain_$$level.log; \
	done; \
	wait $$grade || { status=1; echo "ci: the grade's layout failed"; }; \
	cat $(CI_LOGS)/grade.log; \
	wait $$a1 || { status=1; echo "ci: the area derivative's checks failed"; }; \
	cat $(CI_LOGS)/a1.log; \
	wait $$p1 || { status=1; echo "ci: the power revision's checks failed"; }; \
	cat $(CI_LOGS)/p1.log; \
	wait $$w1 || { status=1; echo "ci: the wide derivative's checks failed"; }; \
	cat $(CI_LOGS)/w1.log; exit $$status

ci-chain-trencher_vr_m1 ci-chain-trencher_vr_eco_m1: ci-chain-%:
	@$(MAKE) --no-print-directory F1_LEVEL=$(M1_START_$*) f1-early f1-equivalence test-check-spares test-spare-clocked \
		test-check-floorplan-f1
	@$(MAKE) --no-print-directory M1_LEVEL=$* m1-level m1-early m1-equivalence

.PHONY: ci-function ci-layout ci-f1 ci-eco-chains ci-chain-trencher_vr_m1 ci-chain-trencher_vr_eco_m1

# the 90 MHz grade through placement, its floorplan against the base's, sign-off's early checks,
# and its placed netlist against its own RTL
ci-grade:
	@$(MAKE) --no-print-directory LEVEL=$(GRADE) ci-flow early equivalence test-check-floorplan-grade

.PHONY: ci-grade

# Each level must rebuild to the synthesized netlist, final netlist and final DEF it was released
# with. runs/release-1.6.sha256 holds the checksums of release 1.6, written by sha256sum from the
# build that run signoff-15 signed off. The checksum files of releases 1.0 to 1.5.1 beside it hold
# at commit c7890df, the last before the mend, which every level's copy now carries.
RELEASED = runs/release-1.6.sha256

check-released: finish eco grade f1 m1 m1-synth a1-final p1-final
	sha256sum --strict -c $(RELEASED)

# The comparison must fail on copies of the checksum files with one digit changed in the second
# line of each, on those files alone.
RELEASED_TESTS = $(addprefix build/tests/,$(notdir $(RELEASED)))

test-check-released: finish eco grade f1 m1 m1-synth a1-final p1-final
	@mkdir -p build/tests
	@for file in $(RELEASED); do \
		echo "build/tests/$$(basename $$file): second checksum changed"; \
		awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $$file \
			> build/tests/$$(basename $$file) || exit 1; \
	done
	@if sha256sum --strict -c $(RELEASED_TESTS) > build/tests/check_released.log 2>&1; then \
		echo "the comparison passed a changed checksum"; exit 1; fi
	@cat build/tests/check_released.log
	@for file in $(RELEASED); do \
		changed=$$(awk 'NR == 2 { print $$2 }' $$file); \
		grep -qx "$$changed: FAILED" build/tests/check_released.log || { echo "$$changed did not fail"; exit 1; }; \
	done
	@test $$(grep -c 'FAILED$$' build/tests/check_released.log) -eq $(words $(RELEASED)) \
		|| { echo "other files failed too"; exit 1; }
	@echo "the comparison fails on a changed checksum in each file, as it must"

.PHONY: check-released test-check-released

# sign-off of every level from a clean build to GDS, then the project's own checks on each
# final layout and on the hand-off views
FINAL_NETLIST = $(FINAL).v
SIGNOFF_CORES ?= 5
SIGNOFF_LOGS = build/signoff
SIGNOFF_RUN = signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
GRADE = trencher_vr_90
GRADE_FINAL = build/$(GRADE)/final/$(GRADE)

.PHONY: grade

# the 90 MHz grade to GDS
grade:
	@$(MAKE) --no-print-directory LEVEL=$(GRADE) finish gds picture

# SIGNOFF_FLAGS=--record renews each level's rows of runs/signoff.csv, which sign-off rewrites
# under a file lock, so recording runs may go side by side too. SIGNOFF_PARALLEL levels run at
# once, since each takes up to 9 GB in its rule deck run.
SIGNOFF_PARALLEL ?= 3
SIGNOFF_LEVELS = $(DESIGN_NAME) $(ECO_NAME) $(GRADE) $(F1_LEVELS) $(M1_LEVELS) trencher_vr_a1 trencher_vr_p1
UTILIZATION = grep -h '^PASS utilization\|^FAIL utilization'

signoff: finish gds picture eco grade f1 m1 m1-synth a1 p1
	@mkdir -p $(SIGNOFF_LOGS)
	@for level in $(SIGNOFF_LEVELS); do echo "$(SIGNOFF_RUN) signoff/$$level.toml"; done
	@status=0; \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I LEVEL \
		sh -c '$(SIGNOFF_RUN) signoff/LEVEL.toml > $(SIGNOFF_LOGS)/LEVEL.log 2>&1' || status=1; \
	for level in $(SIGNOFF_LEVELS); do cat $(SIGNOFF_LOGS)/$$level.log; done; \
	echo "own checks: $(DESIGN_NAME)"; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_CHECK_DEF=$(FINAL).def FLOORPLAN_REPORT=$(REPORTS_DIR)/check_floorplan_routed.txt || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory xcheck CHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	echo "own checks: $(ECO_NAME)"; \
	$(MAKE) --no-print-directory check-floorplan-eco || status=1; \
	$(MAKE) --no-print-directory check-clocks-eco || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(ECO_FINAL).v CHECKS=$(ECO_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory xcheck CHECK_NETLIST=$(ECO_FINAL).v CHECKS=$(ECO_BUILD)/checks || status=1; \
	echo "own checks: $(GRADE)"; \
	$(MAKE) --no-print-directory LEVEL=$(GRADE) check-floorplan || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(GRADE) check-floorplan FLOORPLAN_CHECK_DEF=$(GRADE_FINAL).def \
		FLOORPLAN_REPORT=build/$(GRADE)/reports/check_floorplan_routed.txt || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(GRADE) check-clocks || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(GRADE) scan-shift CHECK_NETLIST=$(GRADE_FINAL).v || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(GRADE) xcheck CHECK_NETLIST=$(GRADE_FINAL).v || status=1; \
	for level in $(F1_LEVELS); do \
		echo "own checks: $$level"; \
		$(MAKE) --no-print-directory F1_LEVEL=$$level f1-own-checks || status=1; \
	done; \
	for level in $(M1_LEVELS); do \
		echo "own checks: $$level"; \
		$(MAKE) --no-print-directory M1_LEVEL=$$level m1-own-checks test-m1-checks test-check-spares-m1 \
			test-check-port-buffers-m1 || status=1; \
	done; \
	echo "own checks: trencher_vr_a1"; \
	$(MAKE) --no-print-directory a1-own-checks || status=1; \
	echo "own checks: trencher_vr_p1"; \
	$(MAKE) --no-print-directory p1-own-checks || status=1; \
	$(MAKE) --no-print-directory p1-test-check-clocks port-clocks-p1 || status=1; \
	echo "power records: trencher_vr_a1 and trencher_vr_p1"; \
	$(MAKE) --no-print-directory power-breakdown-a1 test-power-breakdown duty-a1 test-duty || status=1; \
	$(MAKE) --no-print-directory gating-record-p1 test-gating-record power-compare-p1 || status=1; \
	$(MAKE) --no-print-directory LEVEL=trencher_vr_a1 clock-extremes || status=1; \
	$(MAKE) --no-print-directory LEVEL=trencher_vr_p1 clock-extremes gate-enables || status=1; \
	echo "equivalence of trencher_vr_p1 with m1 around the SRAM clock gates"; \
	$(MAKE) --no-print-directory equivalence-p1-m1 equivalence-p1-wrapper dout-p1 test-equivalence-p1 || status=1; \
	$(MAKE) --no-print-directory check-except || status=1; \
	$(MAKE) --no-print-directory warp-rate || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(GRADE) warp-rate || status=1; \
	$(MAKE) --no-print-directory warp-rate-f1 || status=1; \
	$(MAKE) --no-print-directory warp-rate-m1 || status=1; \
	$(MAKE) --no-print-directory LEVEL=trencher_vr_p1 warp-rate || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory check-models || status=1; \
	$(MAKE) --no-print-directory check-released test-check-released || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed"; fi; \
	exit $$status

.PHONY: model-check function ci signoff

clean:
	rm -rf $(BUILD)

# the ECO revision
include eco/eco.mk
include eco/f1.mk
include eco/m1.mk
include eco/m1_function.mk
include eco/m1_checks.mk
include eco/except.mk

# the area derivative
include trencher_vr_a1/a1.mk

# the power revision
include trencher_vr_p1/p1.mk
include trencher_vr_p1/power.mk
include trencher_vr_p1/duty.mk
include trencher_vr_p1/equivalence.mk
include trencher_vr_w1/w1.mk
include mend/mend.mk
