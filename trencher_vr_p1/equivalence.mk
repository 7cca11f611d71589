# equivalence of the power revision with m1 around the SRAM clock gates
P1_EQUIVALENCE = tools/equivalence_p1.sh
P1_CHECKS = build/p1_equivalence
P1_EQUIVALENCE_TESTS = $(P1_CHECKS)/tests
P1_NETLIST = build/$(P1)/placed/synth.v
P1_SRAM_VIEW = $(M1_SOURCE)/views/$(SRAM_MACRO).lib
P1_WRAPPER = $(P1_SOURCE)/source/rtl/sram_256x32.sv
P1_CLOCK_GATE = $(P1_SOURCE)/source/rtl/clock_gate.sv
P1_M1_WRAPPER = $(P1_CHECKS)/m1_wrapper/sram_256x32.sv
P1_DOUT = $(P1_CHECKS)/dout
P1_BENCH_SECONDS = 300

.PHONY: equivalence-p1-m1 equivalence-p1-wrapper dout-p1 test-equivalence-p1 \
	test-equivalence-p1-m1 test-equivalence-p1-wrapper test-dout-p1

# one job of $(P1_EQUIVALENCE), its log in $(P1_CHECKS)/$(1).log; only exit 0 passes
define p1_equivalence
	@mkdir -p $(P1_CHECKS)
	@echo '$(1): $(P1_EQUIVALENCE) $(2)'
	@env ADDITIONAL_LIBS=$(P1_SRAM_VIEW) $(P1_EQUIVALENCE) $(2) > $(P1_CHECKS)/$(1).log 2>&1 \
		|| { tail -n 20 $(P1_CHECKS)/$(1).log; exit 1; }
	@tail -n 1 $(P1_CHECKS)/$(1).log
endef

# the same job on a faulty input, which must end with a difference, at $(3) where it is given
define p1_must_differ
	@mkdir -p $(P1_EQUIVALENCE_TESTS)
	@echo '$(1): $(P1_EQUIVALENCE) $(2)'
	@if env ADDITIONAL_LIBS=$(P1_SRAM_VIEW) $(P1_EQUIVALENCE) $(2) > $(P1_EQUIVALENCE_TESTS)/$(1).log 2>&1; then \
		echo "the equivalence job passed $(1)"; exit 1; fi
	@tail -n 1 $(P1_EQUIVALENCE_TESTS)/$(1).log | grep '^not equivalent at $(3)' \
		|| { tail -n 20 $(P1_EQUIVALENCE_TESTS)/$(1).log; echo "$(1): no difference found"; exit 1; }
endef

# the revision's synthesis against m1's, with the SRAM clock pins cut in both
equivalence-p1-m1: m1-synth
	@$(P1_MAKE) A1_PART=placed $(P1_NETLIST)
	$(call p1_equivalence,m1,netlists $(P1_CHECKS)/m1 $(M1_SOURCE)/synth.v $(P1_NETLIST))

# m1's wrapper with the revision's ports, which it leaves unread
$(P1_M1_WRAPPER): $(M1_SOURCE)/source/rtl/sram_256x32.sv
	@mkdir -p $(@D)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text, count = re.subn(r"^( *input +logic +)clk,\n", lambda m: m.group(0) + m.group(1) + "rst_n,\n" + m.group(1) + "scan_en,\n", \
			text, count=1, flags=re.M); \
		count == 1 or sys.exit(sys.argv[1] + ": no clk input"); open(sys.argv[2], "w").write(text)' $< $@

# the revision's SRAM wrapper against m1's, each with an SRAM model that takes selected edges alone
equivalence-p1-wrapper: p1-source $(P1_M1_WRAPPER)
	$(call p1_equivalence,wrapper,wrapper $(P1_CHECKS)/wrapper $(P1_M1_WRAPPER) "$(P1_WRAPPER) $(P1_CLOCK_GATE)")

# a copy of the revision's RTL in $(1) with m1's wrapper, and its design file with m1's bench
define p1_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r $(P1_SOURCE)/source/rtl $(1)/
	cp $(P1_M1_WRAPPER) $(1)/rtl/sram_256x32.sv
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); design["bench"] = json.load(open(sys.argv[2]))["bench"]; \
		design["files"] = [path.replace(sys.argv[3], sys.argv[4], 1) for path in design["files"]]; \
		missing = [path for path in design["files"] if not os.path.isfile(path)]; \
		missing and sys.exit("not in the copy: " + " ".join(missing)); print(json.dumps(design, indent=2))' \
		$(P1_JSON) $(M1_JSON) $(P1_SOURCE)/source/ $(1)/ > $(1)/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(M1_JSON) > $(1)/tests.txt
endef

# The tests of $(1)/tests.txt on the copy in $(1), each within P1_BENCH_SECONDS; it fails unless
# every test ends with BENCH PASS.
p1_bench = ( status=0; count=0; start=$$(date +%s); \
	while read -r args; do \
		name=$${args%% *}; name=$${name\#+test=}; count=$$((count + 1)); \
		timeout $(P1_BENCH_SECONDS) $(F1_BENCH_RUN) $(1)/design.json $(1)/$$name $$args +period_ns=12.8 || true; \
		result=$$(grep '^BENCH' $(1)/$$name/simulation.log 2>/dev/null | tail -n 1); \
		printf '%-20s %s\n' $$name "$${result:-no BENCH line}"; \
		test "$$result" = "BENCH PASS" || status=1; \
	done < $(1)/tests.txt; \
	echo "tests: $$count, $$(($$(date +%s) - start)) s"; exit $$status )

# The m1 bench on the revision's RTL with m1's wrapper, so the SRAMs take the free clock and the
# kit's model sets dout to x after every edge whose chip select is high. Every test must pass.
dout-p1: p1-source m1-source $(P1_M1_WRAPPER)
	$(call p1_copy,$(P1_DOUT))
	@$(call p1_bench,$(P1_DOUT))

# The synthesis job must fail on the revision's netlist with the two low bits of one SRAM's din0
# swapped.
# Faults on a chip select or on the enable of a register group's gate end undecided instead,
# because with the resets held the state machines that drive them never reach a known state.
test-equivalence-p1-m1: m1-synth
	@$(P1_MAKE) A1_PART=placed $(P1_NETLIST)
	@mkdir -p $(P1_EQUIVALENCE_TESTS)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		match = re.search(r"\\u_bank_even\.u_sram\s*\([^;]*?\);", text); match or sys.exit("no u_bank_even.u_sram"); block = match.group(0); \
		din = re.search(r"\.din0\(\{([^}]*)\}\)", block); nets = [net.strip() for net in din.group(1).split(",")]; \
		len(set(nets[-2:])) == 2 or sys.exit("din0[1:0] of u_bank_even.u_sram on one net"); nets[-2:] = nets[:-3:-1]; \
		open(sys.argv[2], "w").write(text.replace(block, block.replace(din.group(0), ".din0({ " + ", ".join(nets) + " })")))' \
		$(P1_NETLIST) $(P1_EQUIVALENCE_TESTS)/din_swapped.v
	$(call p1_must_differ,din_swapped,netlists $(P1_EQUIVALENCE_TESTS)/din_swapped $(M1_SOURCE)/synth.v $(P1_EQUIVALENCE_TESTS)/din_swapped.v,u_bank_even.u_sram.din0)
	@echo "the synthesis job fails on swapped SRAM data pins, as it must"

# The wrapper job must fail on a wrapper whose port-1 gate takes csb0.
test-equivalence-p1-wrapper: p1-source $(P1_M1_WRAPPER)
	@mkdir -p $(P1_EQUIVALENCE_TESTS)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text, count = re.subn(r"(clock_gate\s+u_gate1\s*\([^;]*?\.enable\s*\([^)]*?)csb1", r"\1csb0", text); \
		count == 1 or sys.exit("no csb1 in the enable of u_gate1"); open(sys.argv[2], "w").write(text)' \
		$(P1_WRAPPER) $(P1_EQUIVALENCE_TESTS)/gate1_on_csb0.sv
	$(call p1_must_differ,gate1_on_csb0,wrapper $(P1_EQUIVALENCE_TESTS)/gate1_on_csb0 $(P1_M1_WRAPPER) "$(P1_EQUIVALENCE_TESTS)/gate1_on_csb0.sv $(P1_CLOCK_GATE)")
	@echo "the wrapper job fails on a port-1 gate on csb0, as it must"

# The bench must fail +test=workload with a classifier that skips a lane-1 read which repeats the
# address of the read just before it, and takes the word that dout1 held. The same copy must pass
# with the revision's wrapper, whose gate stops the clock of the skipped read.
P1_SKIP_REPEAT = python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	text, declared = re.subn(r"\n  // table ports\n", "\\g<0>  logic lookup_last;\n\n", text); \
	text, cleared = re.subn(r"\n( +)class_csb1 <= 1.b1;\n", "\\g<0>\\1lookup_last <= 1\x27b0;\n", text); \
	text, skipped = re.subn(r"\n( +)class_csb1 <= !sample_valid;\n", \
		"\n\\1class_csb1 <= !sample_valid || (lookup_last && sample_value1 == class_addr1);\n\\1lookup_last <= sample_valid;\n", text); \
	(declared, cleared, skipped) == (1, 1, 1) or sys.exit(path + ": the lookup ports are not as expected"); \
	open(path, "w").write(text)'

test-dout-p1: p1-source m1-source $(P1_M1_WRAPPER)
	$(call p1_copy,$(P1_EQUIVALENCE_TESTS)/repeat_gated)
	cp $(P1_WRAPPER) $(P1_EQUIVALENCE_TESTS)/repeat_gated/rtl/sram_256x32.sv
	$(call p1_copy,$(P1_EQUIVALENCE_TESTS)/repeat_free)
	@for copy in repeat_gated repeat_free; do \
		$(P1_SKIP_REPEAT) $(P1_EQUIVALENCE_TESTS)/$$copy/rtl/classifier.sv || exit 1; \
		echo "+test=workload" > $(P1_EQUIVALENCE_TESTS)/$$copy/tests.txt; \
	done
	@$(call p1_bench,$(P1_EQUIVALENCE_TESTS)/repeat_gated) || { echo "the skipped read fails with the gated SRAM clocks too"; exit 1; }
	@if $(call p1_bench,$(P1_EQUIVALENCE_TESTS)/repeat_free); then echo "the bench passed a read of dout after an unselected edge"; exit 1; fi
	@grep -m 1 '^ERROR .* W payload is unknown' $(P1_EQUIVALENCE_TESTS)/repeat_free/workload/simulation.log \
		|| { echo "repeat_free: no unknown write data"; exit 1; }
	@echo "the bench fails on a read of dout after an unselected edge, as it must"

# the faulty inputs of the three, one at a time
.NOTPARALLEL: test-equivalence-p1
test-equivalence-p1: test-equivalence-p1-m1 test-equivalence-p1-wrapper test-dout-p1
