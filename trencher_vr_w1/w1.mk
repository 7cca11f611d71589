# the wide derivative, built as LEVEL=trencher_vr_w1
W1 = trencher_vr_w1
W1_SOURCE = build/w1
W1_JSON = trencher_vr_w1/design.json
# Its RTL is the p1-patched copy with the derivative's patches, and its bench the m1-patched
# copy with the derivative's own patch.
W1_PATCHES = $(sort $(wildcard trencher_vr_w1/rtl_*.patch))
W1_BENCH_PATCHES = $(sort $(wildcard trencher_vr_w1/bench_*.patch))
W1_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(W1_JSON) 2>/dev/null)
W1_BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(W1_JSON) 2>/dev/null)

.PHONY: w1-source w1-function

w1-source: $(W1_RTL_FILES) $(W1_BENCH_FILES)

$(W1_SOURCE)/stamps/source: $(P1_RTL_FILES) $(M1_BENCH_FILES) FORCE
	$(call stamp,$(P1_RTL_FILES) $(M1_BENCH_FILES) $(W1_PATCHES) $(W1_BENCH_PATCHES))

$(W1_RTL_FILES) $(W1_BENCH_FILES) &: $(W1_SOURCE)/stamps/source
	@rm -rf $(W1_SOURCE)/source
	@mkdir -p $(W1_SOURCE)/source
	cp -r $(P1_SOURCE)/source/rtl $(M1_SOURCE)/source/tb $(W1_SOURCE)/source/
	@for patch in $(W1_PATCHES) $(W1_BENCH_PATCHES); do echo "patch $$patch"; patch -s -d $(W1_SOURCE)/source -p1 < $$patch || exit 1; done
	@touch $(W1_RTL_FILES) $(W1_BENCH_FILES)

# sign-off's function checks on the derivative's copies
w1-function: w1-source
	signoff run signoff/trencher_vr_w1.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_w1
