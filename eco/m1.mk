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
	@for level in $(M1_LEVELS); do \
		$(MAKE) --no-print-directory F1_LEVEL=$(M1_START_$$level) f1-level || exit 1; \
		$(MAKE) --no-print-directory M1_LEVEL=$$level m1-level || exit 1; \
	done

m1-start:
	@$(MAKE) --no-print-directory F1_LEVEL=$(M1_START) f1-level

m1-level: $(M1_FINAL).gds $(M1_FINAL).png

M1_TARGETS = $(addprefix $(M1_STAMPS)/,patch route splice finish gds) \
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
	$(call stamp,$< $(M1_BUILD)/patch.def eco/m1/splice.py $(M1_MODEL) $(M1_LEFS))

$(M1_BUILD)/route.def: $(M1_STAMPS)/splice
	$(call run,m1_splice,python3 eco/m1/splice.py --patched $(M1_BUILD)/patch.def --routed $(M1_BUILD)/scratch_routed.def \
		--nets $(M1_BUILD)/scratch.def.nets --lef $(M1_LEFS) --out $@ --report $(REPORTS_DIR)/m1_splice.txt)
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
