# Release 1.2: the flush cause counters as a functional ECO on the routed top
# of release 1.1. rtl/, tb/, tests/ and model/ stay as release 1.1 has them,
# so that the frozen flow rebuilds its database; the patches in eco/patches
# make the new RTL and bench in a copy.

ECO_SRC := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/txc_top_eco
ECO_PATCHES := eco/patches/01-rtl.patch eco/patches/02-bench.patch
ECO_TREES := rtl tb tests model
ECO_TREE_FILES := $(shell find $(ECO_TREES) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null)
ECO_RTL_FILES = $(ECO_SRC)/rtl/txc_pkg.sv $(filter-out $(ECO_SRC)/rtl/txc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-src synth-eco check-eco-base check-eco-base-bad

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_TREE_FILES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# Resynthesis of the patched RTL, the reference of the patch and of the
# equivalence of the ECO's netlist
synth-eco: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_SRC)/.patched $(wildcard constraints/txc_top.*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(ECO_BUILD)
	$(call synthesize,txc_top,$(ECO_BUILD),constraints/txc_top.func.sdc,txc_bank,$(ECO_RTL_FILES))

# The start of the ECO must be release 1.1's routed top, byte for byte
check-eco-base: $(TOP_BUILD)/final.odb
	cd $(BUILD) && md5sum --check --strict $(abspath eco/release-1.1.md5)

# A start with one cell moved must fail.
check-eco-base-bad: $(TOP_BUILD)/final.odb
	rm -rf $(BUILD)/eco/bad_base && mkdir -p $(BUILD)/eco/bad_base/txc_top
	sed '0,/ PLACED ( /s// PLACED ( 1/' $(TOP_BUILD)/final.def > $(BUILD)/eco/bad_base/txc_top/final.def
	! cmp -s $(TOP_BUILD)/final.def $(BUILD)/eco/bad_base/txc_top/final.def
	cp $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.v $(BUILD)/eco/bad_base/txc_top/
	! (cd $(BUILD)/eco/bad_base && md5sum --check --strict --quiet $(abspath eco/release-1.1.md5))

# Start of the ECO: release 1.1's routed top, checked byte for byte
ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BANK_BUILD)/txc_bank.lef

$(ECO_BUILD)/start.odb: $(TOP_BUILD)/final.odb eco/release-1.1.md5
	cd $(BUILD) && md5sum --check --strict $(abspath eco/release-1.1.md5)
	mkdir -p $(ECO_BUILD)
	cp $(TOP_BUILD)/final.odb $@
	cp $(TOP_BUILD)/final.def $(ECO_BUILD)/start.def
	cp $(TOP_BUILD)/fakeregfile_128x64.lef $(ECO_BUILD)/

# The cones of the new registers and outputs, from the resynthesized netlist
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v flow/txc_top/eco_patch.py
	python3 flow/txc_top/eco_patch.py --base $(TOP_BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
		--lef $(ECO_LEFS) --tcl $@ --report $(ECO_BUILD)/patch.rpt

ECO_SETUP := $(TOP_SETUP)

ECO_SCRIPTS := flow/txc_top/eco_route.tcl flow/txc_top/eco_patch.tcl flow/txc_top/eco_spares.tcl \
	flow/txc_top/eco_clock.tcl flow/txc_top/eco_scan.tcl

# Patch, repair of the new logic and routes, then fill and the final
# database as in the frozen flow
$(ECO_BUILD)/route.odb: $(ECO_BUILD)/start.odb $(ECO_BUILD)/patch.tcl $(ECO_SCRIPTS) $(ECO_SETUP)
	$(call lay_out_in,txc_top,$(ECO_BUILD),flow/txc_top/eco_route.tcl,route)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/route.odb flow/txc_top/finish.tcl flow/txc_top/latency.tcl $(ECO_SETUP)
	$(call lay_out_in,txc_top,$(ECO_BUILD),flow/txc_top/finish.tcl,final)

# GDS of the ECO's top with the kit's cells and the bank's own layout
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/txc_top/stream_gds.py $(TOP_BLOCK_GDS)
	klayout -zz -r flow/txc_top/stream_gds.py -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(ECO_BUILD)/final.def \
		-rd top=txc_top -rd gds_file=$@ -rd lef_files='$(TOP_LEFS)' -rd block_files='$(TOP_BLOCK_GDS)' \
		-rd empty_cells='fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram_256x128' \
		> $(ECO_BUILD)/gds.log 2>&1 $(call log_tail,$(ECO_BUILD)/gds.log)

.PHONY: gds-eco route-eco final-eco
route-eco: $(ECO_BUILD)/route.odb
final-eco: $(ECO_BUILD)/final.odb
gds-eco: $(ECO_BUILD)/final.gds

# Equivalence of the ECO's routed netlist with the patched RTL, the banks
# as black boxes, as eq-top does for the frozen design
ECO_EQ = $(realpath $(ECO_BUILD))/eq

.PHONY: eq-eco
eq-eco: $(ECO_BUILD)/final.odb
	rm -rf $(ECO_EQ) && mkdir -p $(ECO_EQ)/in
	$(call reference,txc_top,$(ECO_EQ)/in/ref.v,scan_out,txc_bank,$(ECO_RTL_FILES)) \
		> $(ECO_EQ)/ref.log 2>&1 $(call log_tail,$(ECO_EQ)/ref.log)
	$(call strip_ports,$(ECO_BUILD)/final.v,$(ECO_EQ)/in/final.v,scan_out)
	$(call equivalence_job,$(EQ_TOP_JOB),$(ECO_EQ)/job.yaml)
	$(call prove,$(ECO_EQ),job.yaml) > $(ECO_EQ)/eq.log 2>&1 $(call log_tail,$(ECO_EQ)/eq.log)

# Own checks of the ECO's top, by the frozen design's check scripts on the
# patched RTL and bench (TXC_DESIGN) and on the ECO's layout. The layouts
# folder holds both levels as the scripts expect them.
ECO_LAYOUTS := $(BUILD)/eco/layouts
ECO_CHECKS := $(BUILD)/checks/eco
ECO_RUNS := --top-run $(BUILD)/signoff/txc_top_eco --bank-run $(BUILD)/signoff/txc_bank
ECO_DESIGN := TXC_DESIGN=designs/txc_top_eco.json

.PHONY: eco-layouts check-eco-latency check-eco-reset-x check-eco-scan-shift check-eco-slvt
.PHONY: check-eco-floorplan-targets check-eco-clock-tree check-eco-flat-timing check-eco-idle-ratio
.PHONY: eq-eco-bad

eco-layouts:
	mkdir -p $(ECO_LAYOUTS)
	ln -sfn $(abspath $(ECO_BUILD)) $(ECO_LAYOUTS)/txc_top
	ln -sfn $(abspath $(BANK_BUILD)) $(ECO_LAYOUTS)/txc_bank

check-eco-latency: $(ECO_SRC)/.patched
	$(ECO_DESIGN) $(PYTHON) scripts/check_latency.py --build $(ECO_CHECKS)/latency $(if $(SIM),--sim $(SIM))

check-eco-reset-x: $(ECO_SRC)/.patched
	$(ECO_DESIGN) $(PYTHON) scripts/check_reset_x.py --build $(ECO_CHECKS)/reset_x $(if $(SIM),--sim $(SIM))

check-eco-scan-shift: $(ECO_BUILD)/final.odb
	$(PYTHON) scripts/check_scan_shift.py --bank-netlist $(BANK_BUILD)/final.v \
		--top-netlist $(ECO_BUILD)/final.v --build $(ECO_CHECKS)/scan_shift $(if $(SIM),--sim $(SIM))

check-eco-slvt: $(ECO_BUILD)/final.odb
	$(PYTHON) scripts/check_slvt.py --bank $(BANK_BUILD)/final.v --top $(ECO_BUILD)/final.v

check-eco-floorplan-targets: $(ECO_BUILD)/final.odb
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --level txc_bank --def $(BANK_BUILD)/final.def \
		--checks utilization,routing_layers || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level txc_top --def $(ECO_BUILD)/final.def \
		--checks bank_channels,routing_layers || status=1; \
	exit $$status

check-eco-clock-tree: $(ECO_BUILD)/final.odb eco-layouts
	$(PYTHON) scripts/check_clock_tree.py --layouts $(ECO_LAYOUTS) $(ECO_RUNS) --build $(ECO_CHECKS)/clock_tree

check-eco-flat-timing: $(ECO_BUILD)/final.odb eco-layouts
	$(PYTHON) scripts/check_flat_timing.py --layouts $(ECO_LAYOUTS) $(ECO_RUNS) --build $(ECO_CHECKS)/flat_timing

check-eco-idle-ratio: $(ECO_BUILD)/final.odb eco-layouts
	$(ECO_DESIGN) $(PYTHON) scripts/check_idle_ratio.py --layouts $(ECO_LAYOUTS) $(ECO_RUNS) \
		--build $(ECO_CHECKS)/idle_ratio --jobs $(THREADS)

# Release 1.1's routed netlist, without the patch, must fail against the
# patched RTL.
eq-eco-bad: $(ECO_BUILD)/final.odb
	rm -rf $(ECO_EQ)_bad && mkdir -p $(ECO_EQ)_bad/in
	cp $(ECO_EQ)/in/ref.v* $(ECO_EQ)_bad/in/
	$(call strip_ports,$(TOP_BUILD)/final.v,$(ECO_EQ)_bad/in/final.v,scan_out)
	$(call equivalence_job,$(EQ_TOP_JOB),$(ECO_EQ)_bad/job.yaml)
	$(call disprove,$(ECO_EQ)_bad,job.yaml,eq.log)

# Everything that release 1.2's sign-off runs beside the sign-off command
ECO_OWN_CHECKS := check-eco-base eq-eco check-eco-latency check-eco-reset-x check-eco-scan-shift \
	check-eco-slvt check-eco-floorplan-targets check-eco-clock-tree check-eco-flat-timing check-eco-idle-ratio

# Hand-off views of the ECO's top, as flow/flow.mk makes them for the
# frozen top: LEF and Liberty in a session a corner, parasitics at each
# corner, and the standalone constraints of each mode
.PHONY: abstract-eco spef-eco sdc-eco views-eco views-check-eco
ECO_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/txc_top.$(corner).lib)
ECO_SPEF := $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/txc_top.$(corner).spef)
ECO_WRITTEN_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/sdc/$(mode).$(corner).sdc))
ECO_SDC := $(foreach mode,$(VIEW_MODES),$(ECO_BUILD)/txc_top.$(mode).sdc)
.SECONDARY: $(ECO_WRITTEN_SDC)

abstract-eco: $(ECO_BUILD)/txc_top.lef
spef-eco: $(ECO_SPEF)
sdc-eco: $(ECO_SDC)

$(ECO_BUILD)/txc_top.lef: $(ECO_BUILD)/final.odb flow/abstract.tcl $(ECO_SETUP)
	$(call lay_out_in,txc_top,$(ECO_BUILD),flow/abstract.tcl,abstract_SS,CORNER=SS ABSTRACT_FROM=final)
	$(call lay_out_in,txc_top,$(ECO_BUILD),flow/abstract.tcl,abstract_TT,CORNER=TT ABSTRACT_FROM=final)
	$(call lay_out_in,txc_top,$(ECO_BUILD),flow/abstract.tcl,abstract_FF,CORNER=FF ABSTRACT_FROM=final)

$(ECO_VIEWS): $(ECO_BUILD)/txc_top.lef

$(ECO_BUILD)/txc_top.%.spef: $(ECO_BUILD)/final.odb flow/spef.tcl $(ECO_SETUP)
	$(call lay_out_in,txc_top,$(ECO_BUILD),flow/spef.tcl,spef_$*,CORNER=$*)

$(ECO_BUILD)/sdc/%.sdc: $(ECO_BUILD)/final.odb $(ECO_SPEF) $(BANK_VIEWS) flow/sdc.tcl $(wildcard constraints/txc_top.*.sdc) $(ECO_SETUP)
	$(call lay_out_in,txc_top,$(ECO_BUILD),flow/sdc.tcl,sdc_$(subst .,_,$*),MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)))

$(ECO_BUILD)/txc_top.%.sdc: $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/sdc/%.$(corner).sdc) scripts/resolve_sdc.py
	$(call resolve_sdc,$(ECO_BUILD),txc_top,$*)

views-eco: gds-bank abstract-bank spef-bank sdc-bank pins-bank gds-eco abstract-eco spef-eco sdc-eco

views-check-eco: eco-layouts
	$(PYTHON) scripts/check_views.py --layouts $(ECO_LAYOUTS) --build $(ECO_CHECKS)/views

# Picture of the cells that the ECO added (yellow), its repair (red) and
# the spares (cyan) over the start's cells
.PHONY: picture-eco
picture-eco: $(ECO_BUILD)/final.odb eco/eco_picture.py
	python3 eco/eco_picture.py $(ECO_BUILD)/start.def $(ECO_BUILD)/final.def $(ECO_BUILD)/eco_cells.png \
		--lef $(ECO_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The generated tables of the integration notes, from release 1.2's views
# and checks
.PHONY: integration-tables-eco
integration-tables-eco: eco-layouts
	$(PYTHON) scripts/integration_tables.py --layouts $(ECO_LAYOUTS) --checks $(ECO_CHECKS) \
		--top-run $(BUILD)/signoff/txc_top_eco --bank-run $(BUILD)/signoff/txc_bank
