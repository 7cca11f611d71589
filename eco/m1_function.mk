# the m1-patched copies of the RTL and the bench, made on top of f1's patches
M1_PATCHES = $(F1_RTL_PATCHES) $(F1_BENCH_PATCHES) eco/m1/hold_on_error.patch eco/m1/bench_hold_on_error.patch
M1_BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(M1_JSON) 2>/dev/null)

.PHONY: m1-source

m1-source: $(M1_RTL_FILES) $(M1_BENCH_FILES)

$(M1_SOURCE)/stamps/source: FORCE
	$(call stamp,$(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(M1_PATCHES) $(MEND_M1_PATCHES) $(MEND_BENCH_PATCHES))

$(M1_RTL_FILES) $(M1_BENCH_FILES) &: $(M1_SOURCE)/stamps/source
	@rm -rf $(M1_SOURCE)/source
	@mkdir -p $(M1_SOURCE)/source
	cp --parents $(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(M1_SOURCE)/source
	@for patch in $(M1_PATCHES) $(MEND_M1_PATCHES) $(MEND_BENCH_PATCHES); do \
		echo "patch $$patch"; patch -s -d $(M1_SOURCE)/source -p1 < $$patch || exit 1; done
	@touch $(M1_RTL_FILES) $(M1_BENCH_FILES)

# sign-off's function checks on the m1 copies
.PHONY: m1-function m1-early warp-rate-m1

m1-function: m1-source
	signoff run signoff/trencher_vr_m1.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_m1
	signoff run signoff/trencher_vr_eco_m1.toml --only lock,design,bench --out build/signoff/function_eco_m1

# sign-off's early checks on the connection edits, before the new branches are routed
m1-early: $(M1_BUILD)/patch.def
	signoff run signoff/$(M1_LEVEL).toml --early $(M1_BUILD)/patch.def

warp-rate-m1: m1-source
	python3 scripts/warp_rate.py --design $(M1_JSON) --period $(CLOCK_PERIOD) --out $(WARP_RATE)/m1

# Each fault copy must fail +test=error_response with the error line given for it. The copy whose
# hold reads the ring copy of the flag without the status-fresh term (tests/m1/hold_stale_flag.patch)
# is equal in function to the mended RTL, where no snapshot is answered before the second status
# word after a reset and the copy is fresh from the first, so it is not run.
M1_FAULT_TEST = $(M1_SOURCE)/tests/hold_faults
M1_FAULTS = hold_ctrl_alone hold_flag_alone no_read_back hold_kept_in_ring_reset
M1_FAULT_hold_ctrl_alone = starts held on CTRL[1] alone
M1_FAULT_LINE_hold_ctrl_alone = CTRL\[1\] at 1 with no write error: no snapshot answered
M1_FAULT_hold_flag_alone = starts held on the write error alone
M1_FAULT_LINE_hold_flag_alone = CTRL\[1\] written 0 with a start held: no snapshot answered
M1_FAULT_no_read_back = CTRL[1] missing from the CTRL read
M1_FAULT_LINE_no_read_back = read of 0x00 gave 00000001, expected 00000003
M1_FAULT_hold_kept_in_ring_reset = CTRL[1] kept through ring_rst_n
M1_FAULT_LINE_hold_kept_in_ring_reset = read of 0x00 gave 00000002, expected 00000000
M1_FAULT_hold_stale_flag = the hold taken from the flag's copy while the status is not fresh
M1_FAULT_LINE_hold_stale_flag = rst_n alone with a start held and CTRL\[1\] at 1: stream resumed [0-9]* cycles after the reset

.PHONY: test-hold-faults $(addprefix test-hold-fault-,$(M1_FAULTS))

test-hold-faults:
	@for fault in $(M1_FAULTS); do $(MAKE) --no-print-directory test-hold-fault-$$fault || exit 1; done

$(addprefix test-hold-fault-,$(M1_FAULTS)): test-hold-fault-%:
	@rm -rf $(M1_FAULT_TEST)/$*
	@mkdir -p $(M1_FAULT_TEST)/$*/source
	cp --parents $(BASE_SOURCE_FILES) $(BASE_BENCH_FILES) $(M1_FAULT_TEST)/$*/source
	@for patch in $(M1_PATCHES) $(MEND_M1_PATCHES) $(MEND_BENCH_PATCHES) tests/m1/$*.patch; do \
		patch -s -p1 -d $(M1_FAULT_TEST)/$*/source < $$patch || exit 1; done
	sed 's#$(M1_SOURCE)/source/#$(M1_FAULT_TEST)/$*/source/#' $(M1_JSON) > $(M1_FAULT_TEST)/$*/design.json
	$(F1_BENCH_RUN) $(M1_FAULT_TEST)/$*/design.json $(M1_FAULT_TEST)/$*/run +test=error_response +period_ns=12.8
	@grep -E '^ERROR|^BENCH' $(M1_FAULT_TEST)/$*/run/simulation.log | head -n 5
	@grep -q '^BENCH FAIL' $(M1_FAULT_TEST)/$*/run/simulation.log || { echo "the bench passed $(M1_FAULT_$*)"; exit 1; }
	@grep -q '^ERROR .* $(M1_FAULT_LINE_$*)' $(M1_FAULT_TEST)/$*/run/simulation.log \
		|| { echo "the bench failed on $(M1_FAULT_$*), but not with the expected error"; exit 1; }
	@echo "the bench fails on $(M1_FAULT_$*), as it must"
