# The mend's own bench runs, apart from sign-off's twelve, which is as many as its bench check
# takes. Each must pass on a level's mended copy, and fail on the RTL as released with the
# error line given for it.
MEND_TESTS = framing_gap framing_runs framing_inner source_gap ring_reset_flight
MEND_ERROR_framing_gap = frame memory: burst 1 at 0x38000000
MEND_ERROR_framing_runs = dropped beat [0-9]* taken in cycle
MEND_ERROR_framing_inner = data beat [0-9]* taken in cycle
MEND_ERROR_source_gap = data beat [0-9]* taken in cycle
MEND_ERROR_ring_reset_flight = STATUS 00000104 while the frame answered after the ring reset is in flight
MEND_RUNS = build/mend
MEND_JSONS = mend/design.json eco/f1/design.json eco/m1/design.json trencher_vr_p1/design.json

.PHONY: mend-tests test-mend-tests

mend-tests: source f1-source m1-source p1-source
	@status=0; for json in $(MEND_JSONS); do \
		copy=$(MEND_RUNS)/$$(basename $$(dirname $$json)); rm -rf $$copy; \
		for test in $(MEND_TESTS); do \
			$(F1_BENCH_RUN) $$json $$copy/$$test +test=$$test +period_ns=12.8 || true; \
			result=$$(grep '^BENCH' $$copy/$$test/simulation.log | tail -n 1); \
			echo "$$json $$test: $${result:-no verdict}"; \
			test "$$result" = "BENCH PASS" || status=1; \
		done; \
	done; exit $$status

# the mended bench on the RTL as released
test-mend-tests: source
	@rm -rf $(MEND_RUNS)/released
	@mkdir -p $(MEND_RUNS)/released
	sed 's#"build/trencher_vr/source/rtl/#"rtl/#' mend/design.json > $(MEND_RUNS)/released/design.json
	@for test in $(MEND_TESTS); do \
		$(F1_BENCH_RUN) $(MEND_RUNS)/released/design.json $(MEND_RUNS)/released/$$test +test=$$test \
			+period_ns=12.8 || true; \
		log=$(MEND_RUNS)/released/$$test/simulation.log; \
		grep -E '^ERROR|^BENCH' $$log | head -n 3; \
		grep -q '^BENCH FAIL' $$log || { echo "the bench passed $$test on the released RTL"; exit 1; }; \
		case $$test in \
		framing_gap) line='$(MEND_ERROR_framing_gap)';; framing_runs) line='$(MEND_ERROR_framing_runs)';; \
		framing_inner) line='$(MEND_ERROR_framing_inner)';; source_gap) line='$(MEND_ERROR_source_gap)';; \
		*) line='$(MEND_ERROR_ring_reset_flight)';; esac; \
		grep -q "^ERROR .*$$line" $$log || { echo "$$test failed, but not with the expected error"; exit 1; }; \
		echo "the bench fails $$test on the released RTL, as it must"; \
	done
