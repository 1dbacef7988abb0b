# Picabo-TXC build: RTL checks, layout of both levels, sign-off and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
BUILD := build
SIGNOFF_CORES ?= 8

# Sources of the mutant and probe runs. SOURCE_ROOT can name another tree
# that holds rtl/, tb/, tests/ and model/.
SOURCE_ROOT ?= .
SOURCE_RTL = $(SOURCE_ROOT)/rtl/txc_pkg.sv $(filter-out $(SOURCE_ROOT)/rtl/txc_pkg.sv,$(sort $(wildcard $(SOURCE_ROOT)/rtl/*.sv)))

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tests/probes.mk
include releases/releases.mk

.PHONY: help ci test-model bench ci-signoff-top ci-signoff-bank early-bank early-top signoff views

help:
	@echo "make ci            the checks that CI runs"
	@echo "make bench         every testbench run in Verilator (SIM=sim for the simulator)"
	@echo "make model         the Murphi models (outside CI)"
	@echo "make place-bank    synthesis, floorplan and placement of txc_bank"
	@echo "make place-top     the same for txc_top"
	@echo "make signoff       both levels from RTL to GDS, the sign-off command at each level and the own checks"
	@echo "make views         the hand-off views of both levels"
	@echo "make views-check   every view read back in fresh sessions"
	@echo "make release-build RELEASE=1.x  an earlier release's routed top, rebuilt from its commit and checked"
	@echo "                   against its checksums"
	@echo "make mutant-eq     equivalence runs of mutant survivors (outside CI)"
	@echo "make probes        the top testbench on five altered copies of the RTL (outside CI)"

ci:
	$(PYTHON) scripts/ci.py

test-model:
	$(PYTHON) -m pytest -q model

bench:
	$(PYTHON) scripts/run_bench.py $(if $(SIM),--sim $(SIM))

# sign-off runs of CI; each --only run gets its own folder
ci-signoff-top:
	signoff run signoff/txc_top_1200.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-top

ci-signoff-bank:
	signoff run signoff/txc_bank_1200.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-bank

# constraints and taps of the placed bank, and of the synthesized top
early-bank: $(BUILD)/txc_bank/place.odb
	signoff run signoff/txc_bank_1200.toml --early $(BUILD)/txc_bank/place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early-bank

early-top: $(BUILD)/txc_top/place.odb
	signoff run signoff/txc_top_1200.toml --early $(BUILD)/txc_top/place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early-top

include scripts/checks.mk
include tests/mutants.mk

# constraints that match nothing, in the logs of the bank's stages up to placement
check-place-logs-bank: $(BUILD)/txc_bank/place.odb
	$(call check_stage_logs,$(addprefix $(BUILD)/txc_bank/,netlist.log floorplan.log place.log))

check-place-logs-bad:
	! $(call check_stage_logs,$(STAGE_LOG_FAULT))

# Hand-off views of both levels: GDS, DEF and netlist of the final stage, LEF,
# Liberty and SPEF at each corner, and standalone SDC of each mode
views: gds-bank abstract-bank spef-bank sdc-bank pins-bank gds-top abstract-top spef-top sdc-top

# The generated tables of the integration notes, from the views, the sign-off
# parasitics and the logs of the flat timing and clock tree checks
.PHONY: integration-tables
integration-tables:
	$(PYTHON) scripts/integration_tables.py --layouts $(BUILD) --checks $(BUILD)/checks \
		--top-run $(TOP_RUN) --bank-run $(BANK_RUN)

# Every level from RTL to GDS, then the sign-off command at each level and the
# project's own checks. The bank signs off first, since the top's run needs it.
OWN_CHECKS := eq-bank-routed eq-top check-latency check-reset-x check-scan-shift check-slvt check-floorplan-targets \
	check-clock-tree check-flat-timing check-idle-ratio

# SIGNOFF_FLAGS=--release applies the release bars in the same runs.
SIGNOFF_FLAGS ?=

signoff: gds-bank abstract-bank gds-top
	signoff run signoff/txc_bank_1200.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/txc_bank_1200 $(SIGNOFF_FLAGS)
	signoff run signoff/txc_top_1200.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/txc_top_1200 $(SIGNOFF_FLAGS)
	$(MAKE) -k $(OWN_CHECKS)
