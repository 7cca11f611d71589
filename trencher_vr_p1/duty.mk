DUTY ?= build/duty
DUTY_JSON ?= $(M1_JSON)
DUTY_RTL_FILES ?= $(M1_RTL_FILES)
DUTY_MIN_BITS = 8
DUTY_SDC = tests/duty/duty.sdc
DUTY_SYNTH_SCRIPT = tools/duty_synth.tcl
DUTY_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DUTY_JSON) 2>/dev/null)
DUTY_NETLISTS = --netlist $(DUTY)/gated/duty.v --record $(DUTY)/gated/registers.tsv \
	--small-netlist $(DUTY)/all/duty.v --small-record $(DUTY)/all/registers.tsv --min-bits $(DUTY_MIN_BITS)

.PHONY: duty-a1 duty-p1 test-duty

duty-a1: $(DUTY)/duty.txt

# the revision's own gates, and what synthesis would still gate beside them
duty-p1: $(P1_RTL_FILES)
	@$(MAKE) --no-print-directory DUTY=build/duty_p1 DUTY_JSON=$(P1_JSON) DUTY_RTL_FILES="$(P1_RTL_FILES)" build/duty_p1/duty.txt

$(DUTY)/stamps/synth: $(DUTY_RTL_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS) FORCE
	$(call stamp,$(DUTY_JSON) $(DUTY_RTL_FILES) $(DUTY_SDC) $(DUTY_SYNTH_SCRIPT) tools/tools.mk $(LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS),$(SYNTH_SETTINGS) $(DUTY_MIN_BITS))

# gated: a gate for each enable of DUTY_MIN_BITS bits or more; all: for each enable it can gate
$(DUTY)/gated/duty.v $(DUTY)/gated/registers.tsv: private DUTY_BITS = $(DUTY_MIN_BITS)
$(DUTY)/all/duty.v $(DUTY)/all/registers.tsv: private DUTY_BITS = 1
$(DUTY)/gated/duty.v $(DUTY)/gated/registers.tsv $(DUTY)/all/duty.v $(DUTY)/all/registers.tsv: private SYNTHESIS_SCRIPT = $(DUTY_SYNTH_SCRIPT)

$(DUTY)/gated/duty.v $(DUTY)/gated/registers.tsv &: $(DUTY)/stamps/synth
	$(call duty_synthesis,gated)

$(DUTY)/all/duty.v $(DUTY)/all/registers.tsv &: $(DUTY)/stamps/synth
	$(call duty_synthesis,all)

define duty_synthesis
	@mkdir -p $(DUTY)/logs
	@echo "duty synthesis $(1): $(SYNTHESIS), gates from $(DUTY_BITS) bits"
	@DUTY_OUT=$(DUTY)/$(1) DUTY_SDC=$(DUTY_SDC) DUTY_MIN_BITS=$(DUTY_BITS) RTL_FILES="$(DUTY_RTL_FILES)" \
		$(SYNTHESIS) > $(DUTY)/logs/synth_$(1).log 2>&1 || { tail -n 30 $(DUTY)/logs/synth_$(1).log; exit 1; }
	@grep 'SEQ-011' $(DUTY)/logs/synth_$(1).log || true
endef

$(DUTY)/stamps/run: FORCE
	$(call stamp,$(DUTY)/gated/duty.v $(DUTY)/gated/registers.tsv $(DUTY)/all/duty.v $(DUTY)/all/registers.tsv \
		$(DUTY_JSON) $(M1_BENCH_FILES) $(wildcard tests/cases/workload/*) scripts/duty.py scripts/simulation.py \
		tests/duty/duty_probe.sv.in tools/simulate.sh tools/tools.mk,$(DUTY_PERIOD) $(THREADS))

$(DUTY)/stamps/run: $(DUTY)/gated/duty.v $(DUTY)/all/duty.v $(M1_BENCH_FILES)

$(DUTY)/duty.txt $(DUTY)/duty.csv &: $(DUTY)/stamps/run
	@mkdir -p $(DUTY)/logs
	@echo "duty: python3 scripts/duty.py run ... --period $(DUTY_PERIOD) --out $(DUTY)"
	@python3 scripts/duty.py run $(DUTY_NETLISTS) --design $(DUTY_JSON) --period $(DUTY_PERIOD) --out $(DUTY) \
		> $(DUTY)/logs/duty.log 2>&1 || { tail -n 30 $(DUTY)/logs/duty.log; exit 1; }
	@cat $(DUTY)/logs/duty.log

# The report must fail on damaged raw output: a probe line cut short, a counted gate left out,
# the bench's verdict turned to a failure, the probe's lines gone, and no log at all.
DUTY_TEST = $(DUTY)/test
DUTY_RUN_LOG = $(DUTY)/sim/simulation.log
DUTY_REPORT = python3 scripts/duty.py report $(DUTY_NETLISTS) --small-log $(DUTY)/sim_all/simulation.log \
	--out $(DUTY_TEST)/out

# $(1) damaged log, $(2) what is wrong with it, $(3) the expected message after 'duty FAIL '
define duty_fails
	@if $(DUTY_REPORT) --log $(1) > $(1).txt 2>&1; then cat $(1).txt; echo "duty.py passed $(2)"; exit 1; fi
	@grep -q '^duty FAIL $(3)' $(1).txt || { cat $(1).txt; echo "duty.py failed on $(2), but not as expected"; exit 1; }
	@grep '^duty FAIL' $(1).txt
	@echo "duty.py fails on $(2), as it must"
endef

test-duty: $(DUTY)/duty.txt
	@rm -rf $(DUTY_TEST)
	@mkdir -p $(DUTY_TEST)
	awk '/^duty_probe gate / && !cut { sub(/ pulses .*/, " pul"); cut = 1 } { print }' $(DUTY_RUN_LOG) > $(DUTY_TEST)/cut.log
	$(call duty_fails,$(DUTY_TEST)/cut.log,a probe line cut short,cannot parse probe line)
	awk '/^duty_probe gate / && !dropped { dropped = 1; next } { print }' $(DUTY_RUN_LOG) > $(DUTY_TEST)/dropped.log
	$(call duty_fails,$(DUTY_TEST)/dropped.log,a gate left out of the counts,1 gates of the register record .* not counted)
	sed 's/^BENCH PASS$$/BENCH FAIL workload/' $(DUTY_RUN_LOG) > $(DUTY_TEST)/verdict.log
	$(call duty_fails,$(DUTY_TEST)/verdict.log,a run without the pass line,the run did not end with .* BENCH PASS)
	grep -v '^duty_probe' $(DUTY_RUN_LOG) > $(DUTY_TEST)/no_probe.log
	$(call duty_fails,$(DUTY_TEST)/no_probe.log,a log without probe output,no probe output)
	$(call duty_fails,$(DUTY_TEST)/absent.log,a missing log,cannot read the simulation log)
	@echo "test-duty: duty.py fails on each damaged raw output, as it must"
