# Probes of the top testbench, outside CI. Each probe is a patch of release
# 1.3's RTL. The first two add a register stage where the specifications leave
# the depth free, so the testbench must pass them. The others break the
# interface at a counter read (a lost flush cause event, a read of FLUSH_FULL
# or FLUSH_FORCED without its pending carry), so the testbench must fail them.

# PROBE_BASE can name another tree of patched sources, read only, and
# PROBE_DESIGN the design file that goes with it.
PROBE_BASE ?= $(R13_SRC)
PROBE_DESIGN ?= designs/txc_top_r13.json
PROBE_BUILD ?= $(BUILD)/probes
PROBE_JOBS := 4
PROBE_LATENCY_LIMIT := 13
PROBES_PASS := probe_bin_stage probe_rsp_stage
PROBES_FAIL := probe_lost_event probe_carry_full probe_carry_forced
PROBES := $(PROBES_PASS) $(PROBES_FAIL)

.PHONY: probes $(addprefix probe-,$(PROBES))

# Every probe copies one snapshot of the base, so all of them judge the same
# testbench even when the base is rebuilt during the run.
probes: $(PROBE_BASE)/.patched
	@rm -rf $(PROBE_BUILD)/base && mkdir -p $(PROBE_BUILD)
	@stamp=$$(stat -c %y $(PROBE_BASE)/.patched) && cp -r $(PROBE_BASE) $(PROBE_BUILD)/base \
		&& [ "$$stamp" = "$$(stat -c %y $(PROBE_BASE)/.patched 2>/dev/null)" ] \
		|| { echo "FAIL probes: $(PROBE_BASE) changed while it was copied"; exit 1; }; \
		echo "base $(PROBE_BASE), built $$stamp" | tee $(PROBE_BUILD)/base.txt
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

$(addprefix probe-,$(PROBES)): probe-%: $(PROBE_BASE)/.patched tests/cases/%.patch
	@rm -rf $(PROBE_BUILD)/$* && mkdir -p $(PROBE_BUILD)/$*
	@echo "FAIL $*: the probe stopped before its result, see the make output" > $(PROBE_BUILD)/$*/result

	@# copy of the base and the probe's patch
	@# The base may be rebuilt by another make while it is copied, so its stamp
	@# must be the same before and after the copy.
	stamp=$$(stat -c %y $(PROBE_BASE)/.patched) && cp -r $(PROBE_BASE) $(PROBE_BUILD)/$*/src \
		&& [ "$$stamp" = "$$(stat -c %y $(PROBE_BASE)/.patched 2>/dev/null)" ] \
		|| { echo "FAIL $*: $(PROBE_BASE) changed while it was copied" | tee $(PROBE_BUILD)/$*/result; exit 1; }
	patch -d $(PROBE_BUILD)/$*/src -p1 --fuzz=0 --no-backup-if-mismatch < tests/cases/$*.patch \
		> $(PROBE_BUILD)/$*/patch.log 2>&1 \
		|| { echo "FAIL $*: the patch does not apply, see $(PROBE_BUILD)/$*/patch.log" | tee $(PROBE_BUILD)/$*/result; exit 1; }

	@# design file of the copy
	sed 's#build/r13/src/#$(PROBE_BUILD)/$*/src/#g' $(PROBE_DESIGN) > $(PROBE_BUILD)/$*/design.json
	! grep -q 'build/r13/src/' $(PROBE_BUILD)/$*/design.json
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
