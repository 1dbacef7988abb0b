# Rebuilds of earlier releases, each by its own commit's make in a worktree

release_commit_1.0 := 1b17319
release_target_1.0 := gds-top

release_commit_1.1 := 4cff09c
release_target_1.1 := gds-top
release_sums_1.1 := releases/release-1.1.md5

release_commit_1.2 := c8916e0
release_target_1.2 := gds-eco
release_sums_1.2 := releases/release-1.2.md5

release_commit_1.3 := 032fd17
release_target_1.3 := gds-r13 synth-r13
release_sums_1.3 := releases/release-1.3.md5

RELEASE_TREE = $(BUILD)/releases/$(RELEASE)

# Folder of the routed top to check, by default the worktree's build folder
RELEASE_OUT ?= $(RELEASE_TREE)/build

# The recorded checksums come from runs at 8 threads, and the layout tool's
# results can depend on the thread count.
RELEASE_THREADS := 8

# The release's make gets a clean environment. The variables that
# tools/tools.mk exports would otherwise override the release's own, and
# release 1.0 had no layout settings file at all.
RELEASE_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u PLATFORM_DIR -u THREADS \
	-u LAYOUT_SETTINGS -u LAYOUT_CMD -u SIM_CMD

.PHONY: release-build release-worktree release-check release-check-bad release-known

release-known:
	@test -n "$(release_commit_$(RELEASE))" \
		|| { echo "FAIL release-build: RELEASE must be one of 1.0, 1.1, 1.2, 1.3, not '$(RELEASE)'"; exit 1; }

# A worktree at the release's commit, detached. One already there is used
# again only when it stands at that commit with no edits.
release-worktree: release-known
	@commit=$$(git rev-parse --verify '$(release_commit_$(RELEASE))^{commit}') || exit 1; \
	if [ -e $(RELEASE_TREE) ]; then \
		[ "$$(git -C $(RELEASE_TREE) rev-parse --show-toplevel 2>/dev/null)" = "$$(realpath $(RELEASE_TREE))" ] \
			|| { echo "FAIL release-build: $(RELEASE_TREE) is there but is no worktree"; exit 1; }; \
		head=$$(git -C $(RELEASE_TREE) rev-parse HEAD); \
		[ "$$head" = "$$commit" ] \
			|| { echo "FAIL release-build: $(RELEASE_TREE) stands at '$$head', not at $$commit"; exit 1; }; \
		[ -z "$$(git -C $(RELEASE_TREE) status --porcelain --untracked-files=no)" ] \
			|| { echo "FAIL release-build: $(RELEASE_TREE) has edits"; exit 1; }; \
		echo "release $(RELEASE): worktree $(RELEASE_TREE) at $$commit, used again"; \
	else \
		mkdir -p $(dir $(RELEASE_TREE)) && git worktree add --detach $(RELEASE_TREE) $$commit; \
	fi

# The release's own target for its routed top, then its checksums
release-build: release-worktree
	cd $(RELEASE_TREE) && $(RELEASE_ENV) make $(release_target_$(RELEASE)) THREADS=$(RELEASE_THREADS)
	$(MAKE) --no-print-directory release-check RELEASE=$(RELEASE)

release-check: release-known
	@if [ "$(RELEASE)" = 1.0 ]; then \
		test -s $(RELEASE_OUT)/txc_top/final.gds || { echo "FAIL release 1.0: no $(RELEASE_OUT)/txc_top/final.gds"; exit 1; }; \
		echo "release 1.0: routed top built, no checksums recorded"; \
	elif [ ! -f "$(release_sums_$(RELEASE))" ]; then \
		echo "FAIL release $(RELEASE): no checksum file $(release_sums_$(RELEASE))"; exit 1; \
	else \
		cd $(RELEASE_OUT) && md5sum --check --strict $(abspath $(release_sums_$(RELEASE))) \
			|| { echo "FAIL release $(RELEASE): the routed top differs from $(release_sums_$(RELEASE))"; exit 1; }; \
		echo "PASS release $(RELEASE): the routed top matches $(release_sums_$(RELEASE))"; \
	fi

# The same files with one byte of the routed DEF changed must fail. The
# unchanged copy must pass first, so that the failure is the byte's.
RELEASE_BAD := $(BUILD)/releases/bad-top

release-check-bad: release-known
	@test -f "$(release_sums_$(RELEASE))" || { echo "FAIL release $(RELEASE): no checksum file to check against"; exit 1; }
	rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	cd $(RELEASE_OUT) && cp --parents $$(awk '{ print $$2 }' $(abspath $(release_sums_$(RELEASE)))) $(abspath $(RELEASE_BAD))/
	cd $(RELEASE_BAD) && md5sum --check --strict --quiet $(abspath $(release_sums_$(RELEASE)))
	def=$$(awk '$$2 ~ /final\.def$$/ { print $$2 }' $(release_sums_$(RELEASE))); \
	test -n "$$def" && cp $(RELEASE_BAD)/$$def $(RELEASE_BAD)/original.def && \
	python3 -c 'import sys; path = sys.argv[1]; data = bytearray(open(path, "rb").read()); \
		data[len(data) // 2] ^= 1; open(path, "wb").write(data)' $(RELEASE_BAD)/$$def && \
	test "$$(cmp -l $(RELEASE_BAD)/original.def $(RELEASE_BAD)/$$def | wc -l)" = 1
	! (cd $(RELEASE_BAD) && md5sum --check --strict --quiet $(abspath $(release_sums_$(RELEASE))))

# The frozen start of release 2.0's top, cut again from release 1.3's rebuilt
# top, must equal the committed one
RELEASE_PINS_SOURCE := "release 1.3's routed top (commit 032fd17, txc_top_r13/final.def)"

.PHONY: release-pins-check
release-pins-check:
	mkdir -p $(BUILD)/releases
	python3 releases/pins_def.py $(BUILD)/releases/1.3/build/txc_top_r13/final.def \
		-o $(BUILD)/releases/txc_top.pins.def --source $(RELEASE_PINS_SOURCE)
	cmp releases/1.3/txc_top.pins.def $(BUILD)/releases/txc_top.pins.def
