# Probes of the top testbench, outside CI. Each probe is a patch of the top's
# RTL. The first two add a register stage where the specifications leave the
# depth free, so the testbench must pass them. The others break the interface
# at a counter read (a lost flush cause event, a read of FLUSH_FULL or
# FLUSH_FORCED without its pending carry), so the testbench must fail them.

# PROBE_BASE can name another tree of sources, read only, and PROBE_DESIGN the
# design file that goes with it. The design file's paths start at the tree's
# root.
PROBE_BASE ?= $(SOURCE_ROOT)
PROBE_DESIGN ?= designs/txc_top.json
PROBE_TREES := rtl tb tests model
PROBE_BUILD ?= $(BUILD)/probes
PROBE_JOBS := 4
PROBE_LATENCY_LIMIT := 13
PROBES_PASS := probe_bin_stage probe_rsp_stage
PROBES_FAIL := probe_lost_event probe_carry_full probe_carry_forced
PROBES := $(PROBES_PASS) $(PROBES_FAIL)

.PHONY: probes $(addprefix probe-,$(PROBES))

# Every probe copies one snapshot of the base, so all of them judge the same
# testbench even when the tree is edited during the run.
probes:
	@rm -rf $(PROBE_BUILD)/base && mkdir -p $(PROBE_BUILD)/base
	@cp -r $(addprefix $(PROBE_BASE)/,$(PROBE_TREES)) $(PROBE_BUILD)/base/ \
		|| { echo "FAIL probes: $(PROBE_BASE) lacks one of $(PROBE_TREES)"; exit 1; }
	@commit=$$(git -C $(PROBE_BASE) log -1 --format=%h 2>/dev/null); \
		edits=$$(git -C $(PROBE_BASE) status --porcelain -- $(PROBE_TREES) 2>/dev/null | wc -l); \
		echo "base $(PROBE_BASE), commit $${commit:-unknown}, $$edits files edited since, copied $$(date -u +%FT%TZ)" \
		| tee $(PROBE_BUILD)/base.txt
	@status=0; \
	for name in $(PROBES); do \
		$(MAKE) --no-print-directory probe-$$name PROBE_BASE=$(abspath $(PROBE_BUILD)/base) || status=1; \
	done; \
	echo; \
	cat $(PROBE_BUILD)/base.txt; \
	for name in $(PROBES); do \
		cat $(PROBE_BUILD)/$$name/result 2>/dev/null || echo "FAIL $$name: no result"; \
	done; \
	exit $$status

# The top testbench's runs, by test name, from the design file. A run with
# plusargs other than the test and its cases would be lost by --tests, so it
# stops the probe.
probe_tests = $(PYTHON) -c 'import json, sys; \
	runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	words = [w for r in runs for w in r.split()]; \
	other = [w for w in words if not w.startswith(("+test=", "+cases="))]; \
	sys.exit("plusargs beyond +test and +cases: " + " ".join(other)) if other or not runs else None; \
	print(",".join(w[len("+test="):] for w in words if w.startswith("+test=")))' $(1)

$(addprefix probe-,$(PROBES)): probe-%: tests/cases/%.patch
	@rm -rf $(PROBE_BUILD)/$* && mkdir -p $(PROBE_BUILD)/$*/src
	@echo "FAIL $*: the probe stopped before its result, see the make output" > $(PROBE_BUILD)/$*/result

	@# copy of the base and the probe's patch
	cp -r $(addprefix $(PROBE_BASE)/,$(PROBE_TREES)) $(PROBE_BUILD)/$*/src/ \
		|| { echo "FAIL $*: $(PROBE_BASE) lacks one of $(PROBE_TREES)" | tee $(PROBE_BUILD)/$*/result; exit 1; }
	patch -d $(PROBE_BUILD)/$*/src -p1 --fuzz=0 --no-backup-if-mismatch < tests/cases/$*.patch \
		> $(PROBE_BUILD)/$*/patch.log 2>&1 \
		|| { echo "FAIL $*: the patch does not apply, see $(PROBE_BUILD)/$*/patch.log" | tee $(PROBE_BUILD)/$*/result; exit 1; }

	@# design file of the copy
	$(PYTHON) scripts/probe_design.py $(PROBE_DESIGN) $(PROBE_BUILD)/$*/src -o $(PROBE_BUILD)/$*/design.json \
		|| { echo "FAIL $*: no design file for the copy" | tee $(PROBE_BUILD)/$*/result; exit 1; }
	$(call probe_tests,$(PROBE_BUILD)/$*/design.json) > $(PROBE_BUILD)/$*/tests.txt \
		|| { echo "FAIL $*: the design file's runs cannot be listed" | tee $(PROBE_BUILD)/$*/result; exit 1; }

	@# every run of the top testbench
	TXC_DESIGN=$(PROBE_BUILD)/$*/design.json $(PYTHON) scripts/run_bench.py --build $(PROBE_BUILD)/$*/bench \
		--jobs $(PROBE_JOBS) --tests $$(cat $(PROBE_BUILD)/$*/tests.txt) > $(PROBE_BUILD)/$*/bench.log 2>&1; \
		echo $$? > $(PROBE_BUILD)/$*/bench.status
	@cat $(PROBE_BUILD)/$*/bench.log

	@# flush-to-response latency of the probes that must pass
	if [ -n "$(filter $*,$(PROBES_PASS))" ]; then \
		TXC_DESIGN=$(PROBE_BUILD)/$*/design.json $(PYTHON) scripts/check_latency.py --build $(PROBE_BUILD)/$*/latency \
			--jobs $(PROBE_JOBS) --limit $(PROBE_LATENCY_LIMIT) > $(PROBE_BUILD)/$*/latency.log 2>&1; \
		echo $$? > $(PROBE_BUILD)/$*/latency.status; \
		cat $(PROBE_BUILD)/$*/latency.log; \
	fi

	@# verdict
	@log=$(PROBE_BUILD)/$*/bench.log; \
	failed=$$(grep -E '^[^ ]+ +(BENCH FAIL|error printed|exit |timeout|no BENCH PASS)' $$log | awk '{print $$1}' | paste -sd ' '); \
	judged=$$(grep -cE '^[^ ]+ +BENCH FAIL' $$log); \
	if [ "$$(cat $(PROBE_BUILD)/$*/bench.status)" = 0 ]; then \
		bench=pass; \
	elif grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
		bench=fail; \
	else \
		bench=error; \
	fi; \
	if [ $$bench = error ]; then \
		result="FAIL $*: the testbench did not run, see $$log"; \
	elif [ -n "$(filter $*,$(PROBES_FAIL))" ]; then \
		if [ $$bench = pass ]; then \
			result="FAIL $*: the testbench passed a design that breaks the interface"; \
		elif [ $$judged = 0 ]; then \
			result="FAIL $*: runs $$failed failed, but none ended on the testbench's own BENCH FAIL"; \
		else \
			result="PASS $*: the testbench fails as it must, in runs $$failed"; \
		fi; \
	else \
		latency=$$(sed -n 's/^PASS latency ([a-z]*): //p' $(PROBE_BUILD)/$*/latency.log); \
		if [ $$bench = fail ]; then \
			result="FAIL $*: the testbench fails a design that the interface allows, in runs $$failed"; \
		elif [ "$$(cat $(PROBE_BUILD)/$*/latency.status)" != 0 ] || [ -z "$$latency" ]; then \
			result="FAIL $*: the testbench passes, but the latency check fails, see $(PROBE_BUILD)/$*/latency.log"; \
		else \
			result="PASS $*: the testbench passes, latency $$latency"; \
		fi; \
	fi; \
	echo "$$result" | tee $(PROBE_BUILD)/$*/result; \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac
