# Release 1.3: CLEAR_COUNTERS and the ID's revision as a metal-only ECO on
# the spare cells of release 1.2's routed top. The RTL and bench changes are
# the patches after release 1.2's, applied to a copy of the frozen trees.

R13_SRC := $(BUILD)/r13/src
R13_BUILD := $(BUILD)/txc_top_r13
R13_PATCHES := $(wildcard eco/patches/01-rtl.patch eco/patches/02-bench.patch eco/patches/03-rtl.patch \
	eco/patches/04-bench.patch)
R13_RTL_FILES = $(R13_SRC)/rtl/txc_pkg.sv $(filter-out $(R13_SRC)/rtl/txc_pkg.sv,$(sort $(wildcard $(R13_SRC)/rtl/*.sv)))

.PHONY: r13-src synth-r13 ci-signoff-r13

r13-src: $(R13_SRC)/.patched

$(R13_SRC)/.patched: $(R13_PATCHES) $(ECO_TREE_FILES)
	rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	cp -r $(ECO_TREES) $(R13_SRC)/
	for patch in $(R13_PATCHES); do \
		patch -d $(R13_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# Resynthesis of the patched RTL: the equivalence reference of the ECO
synth-r13: $(R13_BUILD)/synth.v

$(R13_BUILD)/synth.v: $(R13_SRC)/.patched $(wildcard constraints/txc_top.*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(R13_BUILD)
	$(call synthesize,txc_top,$(R13_BUILD),constraints/txc_top.func.sdc,txc_bank,$(R13_RTL_FILES))

ci-signoff-r13: r13-src
	signoff run signoff/txc_top_r13.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-r13
