# spare cells of the m1 levels, with the spares that the patch uses
M1_LEVEL ?= trencher_vr_m1
M1_START_trencher_vr_m1 ?= trencher_vr_f1
M1_START_trencher_vr_eco_m1 ?= trencher_vr_eco_f1
M1_START ?= $(M1_START_$(M1_LEVEL))
M1_FINAL ?= build/$(M1_LEVEL)/final/$(M1_LEVEL)
M1_PATCH_REPORT ?= build/$(M1_LEVEL)/reports/m1_patch.txt
M1_TESTS ?= build/$(M1_LEVEL)/tests

.PHONY: check-spares-m1 test-check-spares-m1

check-spares-m1: $(M1_FINAL).def
	@mkdir -p build/$(M1_LEVEL)/reports build/$(M1_LEVEL)/logs
	@rm -f build/$(M1_LEVEL)/reports/check_spares.txt
	@echo "check_spares: $(SPARE_CHECK) on $(M1_FINAL).odb, spares used from $(M1_PATCH_REPORT)"
	@status=0; env SPARE_LAYOUT=$(M1_FINAL).odb SPARE_USED=$(M1_PATCH_REPORT) CHECK_REPORT=build/$(M1_LEVEL)/reports/check_spares.txt \
		$(SPARE_CHECK) > build/$(M1_LEVEL)/logs/check_spares.log 2>&1 || status=1; \
	cat build/$(M1_LEVEL)/reports/check_spares.txt 2>/dev/null || tail -n 30 build/$(M1_LEVEL)/logs/check_spares.log; exit $$status

# The check must fail a copy of the patch report that also names two spares of an untouched
# cluster, a gate and the flop, whose pins are still on the tie net. Until the m1 database is
# built, the test runs on its start level's database with only those two lines.
M1_SPARE_TEST_LAYOUT ?= $(if $(wildcard $(M1_FINAL).odb),$(M1_FINAL).odb,build/$(M1_START)/final/$(M1_START).odb)

test-check-spares-m1: $(M1_SPARE_TEST_LAYOUT)
	@mkdir -p $(M1_TESTS)
	@echo "test-check-spares-m1 on $(M1_SPARE_TEST_LAYOUT)"
	@if [ "$(M1_SPARE_TEST_LAYOUT)" = "$(M1_FINAL).odb" ]; then \
		cp $(M1_PATCH_REPORT) $(M1_TESTS)/tied_spares.txt || exit 1; \
	else : > $(M1_TESTS)/tied_spares.txt; fi
	@index=$$(for number in $$(seq -f %02g 0 99); do \
		grep -q "^spare  *spare_$${number}_" $(M1_TESTS)/tied_spares.txt || { echo $$number; break; }; done); \
	printf 'spare spare_%s_nand2 nand2 test 0.0\nspare spare_%s_dff dff test 0.0\n' $$index $$index >> $(M1_TESTS)/tied_spares.txt; \
	if env SPARE_LAYOUT=$(M1_SPARE_TEST_LAYOUT) SPARE_USED=$(M1_TESTS)/tied_spares.txt CHECK_REPORT=$(M1_TESTS)/tied_spares_check.txt \
		$(SPARE_CHECK) > $(M1_TESTS)/tied_spares_check.log 2>&1; then \
		echo "check_spares passed spares named as used whose pins are on the tie net"; exit 1; fi; \
	for kind in nand2 dff; do \
		grep -q "^FAIL used/spare_$${index}_$$kind .* on tie net spare_$${index}_low" $(M1_TESTS)/tied_spares_check.txt \
			|| { tail -n 5 $(M1_TESTS)/tied_spares_check.log; echo "tied_spares: no tie failure of spare_$${index}_$$kind"; exit 1; }; \
	done; \
	grep '^FAIL used/' $(M1_TESTS)/tied_spares_check.txt
	@echo "check_spares fails spares named as used that are still tied, as it must"
