# [frozen] except lists of the ECO levels against their patch stage's report
EXCEPT_LEVELS ?= trencher_vr_f1 trencher_vr_eco_f1 trencher_vr_m1 trencher_vr_eco_m1
EXCEPT_TEST_LEVELS ?= trencher_vr_f1 trencher_vr_eco_f1 trencher_vr_m1 trencher_vr_eco_m1

# the stage is the level's last word: f1 or m1
EXCEPT_CHECK = python3 scripts/check_except.py --config signoff/$$level.toml --stage $${level\#\#*_} \
	--report build/$$level/reports/$${level\#\#*_}_patch.txt

.PHONY: check-except test-check-except

check-except:
	@status=0; for level in $(EXCEPT_LEVELS); do \
		echo "check_except $$level"; $(EXCEPT_CHECK) || status=1; \
	done; exit $$status

# A copy of each configuration with the last name of its except list (on the m1 levels a net of
# changed contacts) replaced by a gate that the sweep keeps must fail, naming the name dropped
# as missing and the one added as extra.
EXCEPT_TEST_NAME = u_ring_node._2519_

test-check-except:
	@for level in $(EXCEPT_TEST_LEVELS); do \
		mkdir -p build/$$level/tests; \
		copy=build/$$level/tests/except_changed.toml; \
		dropped=$$(python3 -c 'import sys, tomllib; text = open(sys.argv[1]).read(); \
			name = [name for name in tomllib.loads(text)["frozen"]["except"] if "*" not in name][-1]; \
			assert text.count(f"\"{name}\"") == 1, name; \
			open(sys.argv[2], "w").write(text.replace(f"\"{name}\"", f"\"{sys.argv[3]}\"")); print(name)' \
			signoff/$$level.toml $$copy $(EXCEPT_TEST_NAME)) || exit 1; \
		if python3 scripts/check_except.py --config $$copy --stage $${level##*_} \
			--report build/$$level/reports/$${level##*_}_patch.txt > build/$$level/tests/except_changed.txt; then \
			cat build/$$level/tests/except_changed.txt; echo "check_except passed $$copy"; exit 1; fi; \
		grep -qF "FAIL missing $$dropped (" build/$$level/tests/except_changed.txt \
			|| { cat build/$$level/tests/except_changed.txt; echo "$$level: $$dropped not named as missing"; exit 1; }; \
		grep -qF "FAIL extra $(EXCEPT_TEST_NAME) (" build/$$level/tests/except_changed.txt \
			|| { cat build/$$level/tests/except_changed.txt; echo "$$level: $(EXCEPT_TEST_NAME) not named as extra"; exit 1; }; \
		grep '^FAIL' build/$$level/tests/except_changed.txt; \
	done
	@for level in $(filter %_m1,$(EXCEPT_TEST_LEVELS)); do \
		report=build/$$level/tests/m1_patch_unreported.txt; \
		grep -v '^spare \|^joined ' build/$$level/reports/m1_patch.txt > $$report; \
		if python3 scripts/check_except.py --config signoff/$$level.toml --stage m1 \
			--report $$report > build/$$level/tests/except_unreported.txt; then \
			cat build/$$level/tests/except_unreported.txt; echo "check_except passed $$report"; exit 1; fi; \
		grep -qF "FAIL unreported u_ring_node.hold_next (" build/$$level/tests/except_unreported.txt \
			|| { cat build/$$level/tests/except_unreported.txt; echo "$$level: hold_next not named as unreported"; exit 1; }; \
		grep -c '^FAIL unreported' build/$$level/tests/except_unreported.txt; \
	done
	@echo "check_except fails on an except list with one name dropped and one added, and on contacts that a report without its spare and joined lines does not account for, as it must"
