POWER_BREAKDOWN = python3 scripts/power_breakdown.py
POWER_A1_RUN ?= build/signoff/trencher_vr_a1
POWER_A1_NETLIST = build/trencher_vr_a1/final/trencher_vr_a1.v
POWER_A1_BREAKDOWN = build/trencher_vr_a1/reports/power_breakdown
POWER_BREAKDOWN_TESTS = build/tests/power_breakdown

.PHONY: power-breakdown-a1 test-power-breakdown

# trencher_vr_a1's power check in its own output folder, by kind and by unit, with clk at 12.8 ns
# and ring_clk at 50 ns for the energy of a flop per cycle
power-breakdown-a1:
	@mkdir -p $(dir $(POWER_A1_BREAKDOWN))
	$(POWER_BREAKDOWN) $(POWER_A1_RUN) --netlist $(POWER_A1_NETLIST) --clk-period 12.8 --ring-clk-period 50 \
		--csv $(POWER_A1_BREAKDOWN).csv > $(POWER_A1_BREAKDOWN).part \
		|| { cat $(POWER_A1_BREAKDOWN).part; rm -f $(POWER_A1_BREAKDOWN).part $(POWER_A1_BREAKDOWN).txt; exit 1; }
	@mv $(POWER_A1_BREAKDOWN).part $(POWER_A1_BREAKDOWN).txt
	@cat $(POWER_A1_BREAKDOWN).txt

# The breakdown must fail on a copy of the table without its switching_w column, and on one whose
# line 1001 is cut short to five fields.
test-power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_TESTS)
	python3 -c 'import sys; rows = [line.split("\t") for line in open(sys.argv[1]).read().splitlines()]; \
		at = rows[0].index("switching_w"); \
		open(sys.argv[2], "w").write("".join("\t".join(row[:at] + row[at + 1:]) + "\n" for row in rows))' \
		$(POWER_A1_RUN)/power/instances.tsv $(POWER_BREAKDOWN_TESTS)/no_switching.tsv
	python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); fields = lines[1000].split("\t"); \
		assert len(fields) == 6, fields; lines[1000] = "\t".join(fields[:5]); \
		open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
		$(POWER_A1_RUN)/power/instances.tsv $(POWER_BREAKDOWN_TESTS)/short_line.tsv
	@for case in "no_switching|: missing column switching_w" "short_line| line 1001: 5 fields, expected 6"; do \
		name=$${case%%|*}; message="power_breakdown: error: $(POWER_BREAKDOWN_TESTS)/$$name.tsv$${case#*|}"; \
		if $(POWER_BREAKDOWN) $(POWER_BREAKDOWN_TESTS)/$$name.tsv --netlist $(POWER_A1_NETLIST) \
			> $(POWER_BREAKDOWN_TESTS)/$$name.log 2>&1; then \
			echo "power_breakdown passed $$name"; exit 1; fi; \
		grep -F "$$message" $(POWER_BREAKDOWN_TESTS)/$$name.log \
			|| { echo "$$name: no failure '$$message'"; cat $(POWER_BREAKDOWN_TESTS)/$$name.log; exit 1; }; \
	done
	@echo "power_breakdown fails on both the table without switching_w and the line cut short, as it must"
