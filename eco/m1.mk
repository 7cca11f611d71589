# Metal-only ECO m1 on the routed databases of trencher_vr_f1 and trencher_vr_eco_f1. One set of
# scripts serves both levels, chosen by M1_LEVEL.
M1_LEVELS = trencher_vr_m1 trencher_vr_eco_m1
M1_LEVEL ?= trencher_vr_m1
M1_START_trencher_vr_m1 = trencher_vr_f1
M1_START_trencher_vr_eco_m1 = trencher_vr_eco_f1
M1_CONSTRAINTS_trencher_vr_m1 = constraints/
M1_CONSTRAINTS_trencher_vr_eco_m1 = constraints/eco_
M1_START = $(M1_START_$(M1_LEVEL))
M1_CONSTRAINTS = $(M1_CONSTRAINTS_$(M1_LEVEL))
M1_BUILD = build/$(M1_LEVEL)
M1_STAMPS = $(M1_BUILD)/stamps
M1_FINAL = $(M1_BUILD)/final/$(M1_LEVEL)
M1_START_DEF = build/$(M1_START)/final/$(M1_START).def
M1_START_CHAINS = build/$(M1_START)/scan_chains.txt
M1_PATCH = eco/m1/patch.txt
M1_REPORT = $(M1_BUILD)/reports/m1_patch.txt
M1_SOURCE ?= build/m1
M1_JSON = eco/m1/design.json

# A spare may lie at most this far, in um, from each net that it joins. The nearest clusters
# to the ring node's control logic are about 200 um away.
M1_SPARE_LIMIT = 300

.PHONY: m1 m1-level m1-start

# each level after its start level, which is rebuilt from its own scripts
m1:
	@for level in $(M1_LEVELS); do $(MAKE) --no-print-directory m1-$$level || exit 1; done

m1-start:
	@$(MAKE) --no-print-directory F1_LEVEL=$(M1_START) f1-level

m1-level: $(M1_FINAL).gds $(M1_FINAL).png

M1_TARGETS = $(addprefix $(M1_STAMPS)/,patch route splice finish gds) m1-equivalence \
	$(M1_BUILD)/patch.def $(M1_BUILD)/scratch_routed.def $(M1_BUILD)/route.def $(M1_FINAL).def $(M1_FINAL).gds $(M1_FINAL).png

$(M1_TARGETS): private RESULTS_DIR = $(M1_BUILD)
$(M1_TARGETS): private REPORTS_DIR = $(M1_BUILD)/reports
$(M1_TARGETS): private LOGS = $(M1_BUILD)/logs
M1_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
M1_MODEL = eco/m1/layout.py

# the connection edits, the cuts of the start wiring, and the scratch layout for the router
$(M1_STAMPS)/patch: $(M1_START_DEF) FORCE
	$(call stamp,$< $(M1_START_CHAINS) $(M1_PATCH) eco/m1/patch.py $(M1_MODEL) $(M1_LEFS),$(M1_SPARE_LIMIT))

$(M1_BUILD)/patch.def: $(M1_STAMPS)/patch
	$(call run,m1_patch,python3 eco/m1/patch.py --start $(M1_START_DEF) --script $(M1_PATCH) --lef $(M1_LEFS) \
		--chains $(M1_START_CHAINS) --limit $(M1_SPARE_LIMIT) --patched $@ --scratch $(M1_BUILD)/scratch.def \
		--chains-out $(M1_BUILD)/scan_chains.txt --report $(M1_REPORT))
	@grep '^spare ' $(M1_REPORT)

# the new branches alone, on met1 to met3, around the held wiring
$(M1_STAMPS)/route: $(M1_BUILD)/patch.def FORCE
	$(call stamp,$< $(M1_BUILD)/scratch.def eco/m1/route.tcl $(LAYOUT_INPUTS),$(DETAILED_ROUTE_END_ITERATION))

$(M1_BUILD)/scratch_routed.def: $(M1_STAMPS)/route
	@rm -f $@
	$(call run,m1_route,env M1_SCRATCH=$(M1_BUILD)/scratch.def M1_SCRATCH_ROUTED=$@ $(LAYOUT) eco/m1/route.tcl)
	@test -s $@ || { tail -n 20 $(LOGS)/m1_route.log; exit 1; }
	@grep -h 'violation type' $(REPORTS_DIR)/m1_route_drc.rpt | sort | uniq -c || true

# the branches spliced into the start wiring, and every changed net checked for one piece
$(M1_STAMPS)/splice: $(M1_BUILD)/scratch_routed.def FORCE
	$(call stamp,$< $(M1_BUILD)/patch.def $(M1_REPORT) eco/m1/splice.py $(M1_MODEL) $(M1_LEFS))

$(M1_BUILD)/route.def: $(M1_STAMPS)/splice
	$(call run,m1_splice,python3 eco/m1/splice.py --patched $(M1_BUILD)/patch.def --routed $(M1_BUILD)/scratch_routed.def \
		--nets $(M1_BUILD)/scratch.def.nets --lef $(M1_LEFS) --out $@ --report $(REPORTS_DIR)/m1_splice.txt \
		--patch-report $(M1_REPORT))
	@tail -n 1 $(LOGS)/m1_splice.log

# router checks, the final views and timing on extracted wires; no filler or decap step, since
# no cell moves
$(M1_STAMPS)/finish: $(M1_BUILD)/route.def FORCE
	$(call stamp,$< eco/m1/finish.tcl flow/corners.tcl $(LAYOUT_INPUTS) $(CORNER_FILES) $(M1_CONSTRAINTS)func.sdc $(RCX_RULES))

$(M1_FINAL).def: $(M1_STAMPS)/finish
	@rm -f $@
	$(call run,m1_finish,env M1_NAME=$(M1_LEVEL) M1_SDC=$(M1_CONSTRAINTS)func.sdc $(LAYOUT) eco/m1/finish.tcl)
	@test -s $@ || { tail -n 20 $(LOGS)/m1_finish.log; exit 1; }
	@head -n 3 $(REPORTS_DIR)/m1_final_timing.rpt

$(M1_STAMPS)/gds: $(M1_FINAL).def FORCE
	$(call stamp,$< scripts/merge_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SC_GDS) $(SRAM_GDS))

$(M1_FINAL).gds: $(M1_STAMPS)/gds
	$(call run,m1_gds,python3 scripts/merge_gds.py --def $(M1_FINAL).def --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(SC_GDS) $(SRAM_GDS) --top $(DESIGN_NAME) --out $@)
	@tail -n 1 $(LOGS)/m1_gds.log

$(M1_FINAL).png: $(M1_FINAL).gds scripts/layout_picture.py
	$(call run,m1_picture,python3 scripts/layout_picture.py --gds $< --layers $(KLAYOUT_LAYERS) --out $@)

.PHONY: $(addprefix m1-,$(M1_LEVELS))

$(addprefix m1-,$(M1_LEVELS)): m1-%:
	@$(MAKE) --no-print-directory F1_LEVEL=$(M1_START_$*) f1-level
	@$(MAKE) --no-print-directory M1_LEVEL=$* m1-level

# synthesis of the m1-patched RTL with the base's script, settings and constraints
M1_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(M1_JSON) 2>/dev/null)

.PHONY: m1-synth m1-equivalence m1-xcheck

m1-synth: $(M1_SOURCE)/synth.v

ifneq ($(BUILD),$(M1_SOURCE))
$(M1_SOURCE)/synth.v: $(M1_RTL_FILES) FORCE
	@$(MAKE) --no-print-directory BUILD=$(M1_SOURCE) DESIGN_JSON=$(M1_JSON) $@
endif

# the final netlist, spares and all, against the m1-patched RTL
m1-equivalence: $(M1_FINAL).def $(M1_SOURCE)/synth.v
	$(call run,m1_equivalence,env RTL_FILES="$(M1_RTL_FILES)" RESULTS_DIR=$(M1_SOURCE) $(EQUIVALENCE) $(M1_FINAL).v $(M1_BUILD)/equivalence)

# no unknown control output after reset, on the m1-patched RTL and on the final netlist
m1-xcheck: $(M1_FINAL).def
	@status=0; \
	python3 scripts/xcheck.py $(M1_BUILD)/checks/xcheck_rtl $(M1_RTL_FILES) || status=1; \
	python3 scripts/xcheck.py $(M1_BUILD)/checks/xcheck_netlist $(M1_FINAL).v || status=1; \
	exit $$status

# the project's own checks of a level's layout: floorplan and pins against the start, clocks in
# both modes against the start, the shift through every chain, four states after reset, the
# spare cells, the held layers of the GDS against the start's, and the port buffers' loads
M1_TESTS = $(M1_BUILD)/tests
M1_NEW_SINKS = $$(sed -n 's/^sink \([^ ]*\).*/\1/p' $(M1_REPORT))
M1_FLOORPLAN_CHECK = env FLOORPLAN_DEF=$(BUILD)/scan.def PIN_REVISION=$(subst trencher_vr_,,$(M1_LEVEL)) BASE_DEF=$(M1_START_DEF) \
	$(LAYOUT) scripts/check_floorplan.tcl
M1_HELD_LAYERS = li1 via3 met4 via4 met5
M1_CHANGED_LAYERS = mcon met1 via met2 via2 met3
M1_LAYER_CHECK = python3 scripts/check_layers.py --top $(DESIGN_NAME)

.PHONY: m1-own-checks check-layers-m1

check-layers-m1: $(M1_FINAL).gds
	@mkdir -p $(M1_BUILD)/reports
	@test -s build/$(M1_START)/final/$(M1_START).gds || $(MAKE) --no-print-directory F1_LEVEL=$(M1_START) f1-level
	$(M1_LAYER_CHECK) --start build/$(M1_START)/final/$(M1_START).gds --final $(M1_FINAL).gds \
		--held $(M1_HELD_LAYERS) --changed $(M1_CHANGED_LAYERS) --report $(M1_BUILD)/reports/check_layers.txt \
		--differences $(M1_BUILD)/reports/layer_changes.gds

# the shapes that differ from the start beside cluster 22, where the patch's logic lies
M1_CHANGES_BOX = 1175 1150 1405 1260

.PHONY: m1-changes-picture

m1-changes-picture: check-layers-m1
	python3 scripts/layout_picture.py --gds $(M1_BUILD)/reports/layer_changes.gds --layers $(KLAYOUT_LAYERS) \
		--box $(M1_CHANGES_BOX) --vias --width 1000 --out $(M1_FINAL)_changes.png

m1-own-checks: $(M1_FINAL).gds
	@mkdir -p $(M1_BUILD)/reports $(M1_BUILD)/logs
	@status=0; \
	echo "check_floorplan routed: $(M1_FLOORPLAN_CHECK)"; \
	env PLACED_DEF=$(M1_FINAL).def CHECK_REPORT=$(M1_BUILD)/reports/check_floorplan_routed.txt $(M1_FLOORPLAN_CHECK) \
		> $(M1_BUILD)/logs/check_floorplan_routed.log 2>&1 || status=1; \
	cat $(M1_BUILD)/reports/check_floorplan_routed.txt 2>/dev/null || tail -n 20 $(M1_BUILD)/logs/check_floorplan_routed.log; \
	for mode in func shift; do \
		echo "check_clocks_$$mode: $(CLOCK_CHECK) against $(M1_START_DEF)"; \
		env CLOCK_MODE=$$mode CLOCK_SDC=$(M1_CONSTRAINTS)$$mode.sdc CHECK_DEF=$(M1_START_DEF) \
			CHECK_REPORT=$(M1_BUILD)/reports/check_clocks_start_$$mode.txt CHECK_SPEF=$(M1_BUILD)/reports/check_clocks_start_$$mode.spef \
			$(CLOCK_CHECK) > $(M1_BUILD)/logs/check_clocks_start_$$mode.log 2>&1 || status=1; \
		env CLOCK_MODE=$$mode CLOCK_SDC=$(M1_CONSTRAINTS)$$mode.sdc CHECK_DEF=$(M1_FINAL).def \
			CHECK_REPORT=$(M1_BUILD)/reports/check_clocks_$$mode.txt CHECK_SPEF=$(M1_BUILD)/reports/check_clocks_$$mode.spef \
			CLOCK_BASE_REPORT=$(M1_BUILD)/reports/check_clocks_start_$$mode.txt CLOCK_NEW_SINKS="$(M1_NEW_SINKS)" \
			$(CLOCK_CHECK) > $(M1_BUILD)/logs/check_clocks_$$mode.log 2>&1 || status=1; \
		cat $(M1_BUILD)/reports/check_clocks_$$mode.txt 2>/dev/null || tail -n 20 $(M1_BUILD)/logs/check_clocks_$$mode.log; \
	done; \
	rm -rf $(M1_BUILD)/checks/scan_shift; \
	python3 scripts/scan_shift.py $(M1_FINAL).v $(M1_BUILD)/scan_chains.txt $(M1_BUILD)/checks/scan_shift || status=1; \
	$(MAKE) --no-print-directory M1_LEVEL=$(M1_LEVEL) m1-xcheck || status=1; \
	$(MAKE) --no-print-directory M1_LEVEL=$(M1_LEVEL) check-spares-m1 || status=1; \
	$(MAKE) --no-print-directory M1_LEVEL=$(M1_LEVEL) m1-changes-picture || status=1; \
	$(MAKE) --no-print-directory M1_LEVEL=$(M1_LEVEL) check-port-buffers-m1 || status=1; \
	exit $$status

# The own checks of the m1 stages must fail on bad inputs: the splice on a routed scratch layout
# without one branch, the spare choice with a reach of 100 um, and the layer check with met3
# named as held.
.PHONY: test-m1-checks

test-m1-checks: $(M1_FINAL).gds
	@mkdir -p $(M1_TESTS)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		cut = re.sub(r"(\n    - m1_branch_0 [^\n]*?)\n( +\+ ROUTED.*?);", r"\1 ;", text, count=1, flags=re.S); \
		assert cut != text; open(sys.argv[2], "w").write(cut)' $(M1_BUILD)/scratch_routed.def $(M1_TESTS)/one_branch_less.def
	@if python3 eco/m1/splice.py --patched $(M1_BUILD)/patch.def --routed $(M1_TESTS)/one_branch_less.def \
		--nets $(M1_BUILD)/scratch.def.nets --lef $(M1_LEFS) --out $(M1_TESTS)/one_branch_less_route.def \
		--report $(M1_TESTS)/one_branch_less.txt --patch-report $(M1_REPORT) > $(M1_TESTS)/one_branch_less.log 2>&1; then \
		echo "the splice passed a layout without one branch"; exit 1; fi
	@grep '^FAIL branch m1_branch_0 ' $(M1_TESTS)/one_branch_less.txt || { echo "no failure of m1_branch_0"; exit 1; }
	@grep -m 1 '^FAIL open ' $(M1_TESTS)/one_branch_less.txt || { echo "no open net"; exit 1; }
	@rm -f $(M1_TESTS)/one_branch_less_route.def
	@if python3 eco/m1/patch.py --start $(M1_START_DEF) --script $(M1_PATCH) --lef $(M1_LEFS) --chains $(M1_START_CHAINS) \
		--limit 100 --patched $(M1_TESTS)/near.def --scratch $(M1_TESTS)/near_scratch.def --chains-out $(M1_TESTS)/near_chains.txt \
		--report $(M1_TESTS)/near.txt > $(M1_TESTS)/near.log 2>&1; then \
		echo "the patch took a spare beyond 100 um"; exit 1; fi
	@grep 'beyond 100.0 um' $(M1_TESTS)/near.log || { tail -n 3 $(M1_TESTS)/near.log; echo "no reach failure"; exit 1; }
	@if $(M1_LAYER_CHECK) --start build/$(M1_START)/final/$(M1_START).gds --final $(M1_FINAL).gds --held met3 \
		--report $(M1_TESTS)/met3_held.txt > $(M1_TESTS)/met3_held.log 2>&1; then \
		echo "the layer check passed changed met3 as held"; exit 1; fi
	@grep '^FAIL held/met3' $(M1_TESTS)/met3_held.txt
	@echo "the splice, spare reach and layer checks fail on bad inputs, as they must"

# No port buffer may take new load: the nets that each input port's first cells drive, at ss,
# against the start's. ring_in_valid's buffer sheds the loads that f1 hung on it.
M1_PORT_CHECK = $(LAYOUT) scripts/check_port_buffers.tcl

.PHONY: check-port-buffers-m1

check-port-buffers-m1: $(M1_FINAL).def
	@mkdir -p $(M1_BUILD)/reports $(M1_BUILD)/logs
	env CHECK_DEF=$(M1_START_DEF) CHECK_SDC=$(M1_CONSTRAINTS)shift.sdc CHECK_REPORT=$(M1_BUILD)/reports/port_buffers_start.txt \
		$(M1_PORT_CHECK) > $(M1_BUILD)/logs/port_buffers_start.log 2>&1 || { tail -n 20 $(M1_BUILD)/logs/port_buffers_start.log; exit 1; }
	env CHECK_DEF=$(M1_FINAL).def CHECK_SDC=$(M1_CONSTRAINTS)shift.sdc CHECK_REPORT=$(M1_BUILD)/reports/port_buffers.txt \
		PORT_BASE_REPORT=$(M1_BUILD)/reports/port_buffers_start.txt $(M1_PORT_CHECK) > $(M1_BUILD)/logs/port_buffers.log 2>&1 \
		|| { cat $(M1_BUILD)/reports/port_buffers.txt 2>/dev/null; tail -n 20 $(M1_BUILD)/logs/port_buffers.log; exit 1; }
	@cat $(M1_BUILD)/reports/port_buffers.txt

# The check must fail against a start whose ring_in_valid buffer drove only 20 fF.
.PHONY: test-check-port-buffers-m1

test-check-port-buffers-m1: $(M1_FINAL).def
	@mkdir -p $(M1_TESTS)
	@test -s $(M1_BUILD)/reports/port_buffers_start.txt || $(MAKE) --no-print-directory M1_LEVEL=$(M1_LEVEL) check-port-buffers-m1
	@sed -E 's/^(port ring_in_valid .* cap_ff )[0-9.]+/\120.0/' $(M1_BUILD)/reports/port_buffers_start.txt > $(M1_TESTS)/port_buffers_light.txt
	@grep -q '^port ring_in_valid .* cap_ff 20.0 ' $(M1_TESTS)/port_buffers_light.txt || { echo "no ring_in_valid line to change"; exit 1; }
	@if env CHECK_DEF=$(M1_FINAL).def CHECK_SDC=$(M1_CONSTRAINTS)shift.sdc CHECK_REPORT=$(M1_TESTS)/port_buffers_light_check.txt \
		PORT_BASE_REPORT=$(M1_TESTS)/port_buffers_light.txt $(M1_PORT_CHECK) > $(M1_TESTS)/port_buffers_light.log 2>&1; then \
		echo "check_port_buffers passed a port buffer with more load than the start"; exit 1; fi
	@grep '^FAIL port ring_in_valid ' $(M1_TESTS)/port_buffers_light_check.txt || { tail -n 5 $(M1_TESTS)/port_buffers_light.log; exit 1; }
	@echo "check_port_buffers fails a port buffer with more load than the start, as it must"
