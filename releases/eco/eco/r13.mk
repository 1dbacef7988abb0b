# Release 1.3: CLEAR_COUNTERS and the ID's revision as a metal-only ECO on
# the spare cells of release 1.2's routed top. The RTL and bench changes are
# the patches after release 1.2's, applied to a copy of the frozen trees.

R13_SRC := $(BUILD)/r13/src
R13_BUILD := $(BUILD)/txc_top_r13
R13_PATCHES := eco/patches/01-rtl.patch eco/patches/02-bench.patch eco/patches/03-rtl.patch eco/patches/04-bench.patch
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

# The start of the patch must be release 1.2's routed top, byte for byte
.PHONY: check-r13-base check-r13-base-bad
check-r13-base: $(ECO_BUILD)/final.odb
	cd $(BUILD) && md5sum --check --strict $(abspath eco/release-1.2.md5)

# A start with one wire moved must fail.
check-r13-base-bad: $(ECO_BUILD)/final.odb
	rm -rf $(BUILD)/r13/bad_base && mkdir -p $(BUILD)/r13/bad_base/txc_top_eco
	sed '0,/ ROUTED M2 ( /s// ROUTED M2 ( 1/' $(ECO_BUILD)/final.def > $(BUILD)/r13/bad_base/txc_top_eco/final.def
	! cmp -s $(ECO_BUILD)/final.def $(BUILD)/r13/bad_base/txc_top_eco/final.def
	cp $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.v $(BUILD)/r13/bad_base/txc_top_eco/
	! (cd $(BUILD)/r13/bad_base && md5sum --check --strict --quiet $(abspath eco/release-1.2.md5))

$(R13_BUILD)/start.odb: $(ECO_BUILD)/final.odb eco/release-1.2.md5
	cd $(BUILD) && md5sum --check --strict $(abspath eco/release-1.2.md5)
	mkdir -p $(R13_BUILD)
	cp $(ECO_BUILD)/final.odb $@
	cp $(ECO_BUILD)/final.def $(R13_BUILD)/start.def
	cp $(ECO_BUILD)/final.v $(R13_BUILD)/start.v
	cp $(TOP_BUILD)/fakeregfile_128x64.lef $(R13_BUILD)/

# The patch on the spares, found by function in release 1.2's netlist
R13_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
R13_LEFS = $(ECO_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(R13_BUILD)/patch.tcl: $(R13_BUILD)/start.odb flow/txc_top/spare_patch.py flow/txc_top/eco_patch.py
	python3 flow/txc_top/spare_patch.py --netlist $(R13_BUILD)/start.v --def $(R13_BUILD)/start.def \
		--lef $(R13_LEFS) --liberty $(R13_LIBERTY) --tcl $@ --report $(R13_BUILD)/patch.rpt > /dev/null

R13_SETUP := $(TOP_SETUP)

# Metal-only stages: the spares' connections, the routes of the touched nets
# alone up to M4 in a scratch session, and the routes put back
METAL_TOP_LAYER ?= M4

$(R13_BUILD)/patch.odb: $(R13_BUILD)/patch.tcl flow/txc_top/metal_patch.tcl $(R13_SETUP)
	$(call lay_out_in,txc_top,$(R13_BUILD),flow/txc_top/metal_patch.tcl,patch)

$(R13_BUILD)/patch_trimmed.def: $(R13_BUILD)/patch.odb flow/txc_top/trim_routes.py
	python3 flow/txc_top/trim_routes.py $(R13_BUILD)/patch.def $(R13_BUILD)/patch_trims.txt $@ --lef $(R13_LEFS) \
		> $(R13_BUILD)/trim.log

$(R13_BUILD)/metal_route.def: $(R13_BUILD)/patch_trimmed.def flow/txc_top/metal_route.tcl
	$(call lay_out_in,txc_top,$(R13_BUILD),flow/txc_top/metal_route.tcl,metal_route,METAL_TOP_LAYER=$(METAL_TOP_LAYER))

$(R13_BUILD)/metal.def: $(R13_BUILD)/metal_route.def flow/txc_top/splice_routes.py
	python3 flow/txc_top/splice_routes.py $(R13_BUILD)/patch_trimmed.def $(R13_BUILD)/metal_route.def \
		$(R13_BUILD)/patch_nets.txt $@

$(R13_BUILD)/final.odb: $(R13_BUILD)/metal.def flow/txc_top/metal_final.tcl flow/txc_top/latency.tcl $(R13_SETUP)
	$(call lay_out_in,txc_top,$(R13_BUILD),flow/txc_top/metal_final.tcl,final)

$(R13_BUILD)/final.gds: $(R13_BUILD)/final.odb flow/txc_top/stream_gds.py $(TOP_BLOCK_GDS)
	klayout -zz -r flow/txc_top/stream_gds.py -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(R13_BUILD)/final.def \
		-rd top=txc_top -rd gds_file=$@ -rd lef_files='$(TOP_LEFS)' -rd block_files='$(TOP_BLOCK_GDS)' \
		-rd empty_cells='fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram_256x128' \
		> $(R13_BUILD)/gds.log 2>&1 $(call log_tail,$(R13_BUILD)/gds.log)

.PHONY: patch-r13 final-r13 gds-r13
patch-r13: $(R13_BUILD)/patch.odb
final-r13: $(R13_BUILD)/final.odb
gds-r13: $(R13_BUILD)/final.gds

# Equivalence of the patched netlist with the patched RTL, the banks as
# black boxes, as eq-eco does for release 1.2
R13_EQ = $(realpath $(R13_BUILD))/eq

.PHONY: eq-r13 eq-r13-bad
eq-r13: $(R13_BUILD)/final.odb $(R13_SRC)/.patched
	rm -rf $(R13_EQ) && mkdir -p $(R13_EQ)/in
	$(call reference,txc_top,$(R13_EQ)/in/ref.v,scan_out,txc_bank,$(R13_RTL_FILES)) \
		> $(R13_EQ)/ref.log 2>&1 $(call log_tail,$(R13_EQ)/ref.log)
	$(call strip_ports,$(R13_BUILD)/final.v,$(R13_EQ)/in/final.v,scan_out)
	$(call equivalence_job,$(EQ_TOP_JOB),$(R13_EQ)/job.yaml)
	$(call prove,$(R13_EQ),job.yaml) > $(R13_EQ)/eq.log 2>&1 $(call log_tail,$(R13_EQ)/eq.log)

# Release 1.2's routed netlist, without the patch, must fail against the
# patched RTL.
eq-r13-bad: $(R13_BUILD)/final.odb $(R13_SRC)/.patched
	rm -rf $(R13_EQ)_bad && mkdir -p $(R13_EQ)_bad/in
	$(call reference,txc_top,$(R13_EQ)_bad/in/ref.v,scan_out,txc_bank,$(R13_RTL_FILES)) \
		> $(R13_EQ)_bad/ref.log 2>&1 $(call log_tail,$(R13_EQ)_bad/ref.log)
	$(call strip_ports,$(ECO_BUILD)/final.v,$(R13_EQ)_bad/in/final.v,scan_out)
	$(call equivalence_job,$(EQ_TOP_JOB),$(R13_EQ)_bad/job.yaml)
	$(call disprove,$(R13_EQ)_bad,job.yaml,eq.log)

# Own checks of release 1.3's top, by the frozen design's check scripts on
# the patched RTL and bench and on the patched layout
R13_LAYOUTS := $(BUILD)/r13/layouts
R13_CHECKS := $(BUILD)/checks/r13
R13_RUNS := --top-run $(BUILD)/signoff/txc_top_r13 --bank-run $(BUILD)/signoff/txc_bank
R13_DESIGN := TXC_DESIGN=designs/txc_top_r13.json

.PHONY: r13-layouts check-r13-latency check-r13-reset-x check-r13-scan-shift check-r13-slvt
.PHONY: check-r13-floorplan-targets check-r13-clock-tree check-r13-flat-timing check-r13-idle-ratio

r13-layouts:
	mkdir -p $(R13_LAYOUTS)
	ln -sfn $(abspath $(R13_BUILD)) $(R13_LAYOUTS)/txc_top
	ln -sfn $(abspath $(BANK_BUILD)) $(R13_LAYOUTS)/txc_bank

check-r13-latency: $(R13_SRC)/.patched
	$(R13_DESIGN) $(PYTHON) scripts/check_latency.py --build $(R13_CHECKS)/latency $(if $(SIM),--sim $(SIM))

check-r13-reset-x: $(R13_SRC)/.patched
	$(R13_DESIGN) $(PYTHON) scripts/check_reset_x.py --build $(R13_CHECKS)/reset_x $(if $(SIM),--sim $(SIM))

check-r13-scan-shift: $(R13_BUILD)/final.odb
	$(PYTHON) scripts/check_scan_shift.py --bank-netlist $(BANK_BUILD)/final.v \
		--top-netlist $(R13_BUILD)/final.v --build $(R13_CHECKS)/scan_shift $(if $(SIM),--sim $(SIM))

check-r13-slvt: $(R13_BUILD)/final.odb
	$(PYTHON) scripts/check_slvt.py --bank $(BANK_BUILD)/final.v --top $(R13_BUILD)/final.v

check-r13-floorplan-targets: $(R13_BUILD)/final.odb
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --level txc_bank --def $(BANK_BUILD)/final.def \
		--checks utilization,routing_layers || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level txc_top --def $(R13_BUILD)/final.def \
		--checks bank_channels,routing_layers || status=1; \
	exit $$status

check-r13-clock-tree: $(R13_BUILD)/final.odb r13-layouts
	$(PYTHON) scripts/check_clock_tree.py --layouts $(R13_LAYOUTS) $(R13_RUNS) --build $(R13_CHECKS)/clock_tree

check-r13-flat-timing: $(R13_BUILD)/final.odb r13-layouts
	$(PYTHON) scripts/check_flat_timing.py --layouts $(R13_LAYOUTS) $(R13_RUNS) --build $(R13_CHECKS)/flat_timing

check-r13-idle-ratio: $(R13_BUILD)/final.odb r13-layouts
	$(R13_DESIGN) $(PYTHON) scripts/check_idle_ratio.py --layouts $(R13_LAYOUTS) $(R13_RUNS) \
		--build $(R13_CHECKS)/idle_ratio --jobs $(THREADS)

# Everything that release 1.3's sign-off runs beside the sign-off command
R13_OWN_CHECKS := check-r13-base eq-r13 check-r13-latency check-r13-reset-x check-r13-scan-shift \
	check-r13-slvt check-r13-floorplan-targets check-r13-clock-tree check-r13-flat-timing check-r13-idle-ratio

# Hand-off views of release 1.3's top, as for release 1.2
.PHONY: abstract-r13 spef-r13 sdc-r13 views-r13 views-check-r13
R13_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(R13_BUILD)/txc_top.$(corner).lib)
R13_SPEF := $(foreach corner,$(VIEW_CORNERS),$(R13_BUILD)/txc_top.$(corner).spef)
R13_WRITTEN_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(R13_BUILD)/sdc/$(mode).$(corner).sdc))
R13_SDC := $(foreach mode,$(VIEW_MODES),$(R13_BUILD)/txc_top.$(mode).sdc)
.SECONDARY: $(R13_WRITTEN_SDC)

abstract-r13: $(R13_BUILD)/txc_top.lef
spef-r13: $(R13_SPEF)
sdc-r13: $(R13_SDC)

$(R13_BUILD)/txc_top.lef: $(R13_BUILD)/final.odb flow/abstract.tcl $(R13_SETUP)
	$(call lay_out_in,txc_top,$(R13_BUILD),flow/abstract.tcl,abstract_SS,CORNER=SS ABSTRACT_FROM=final)
	$(call lay_out_in,txc_top,$(R13_BUILD),flow/abstract.tcl,abstract_TT,CORNER=TT ABSTRACT_FROM=final)
	$(call lay_out_in,txc_top,$(R13_BUILD),flow/abstract.tcl,abstract_FF,CORNER=FF ABSTRACT_FROM=final)

$(R13_VIEWS): $(R13_BUILD)/txc_top.lef

$(R13_BUILD)/txc_top.%.spef: $(R13_BUILD)/final.odb flow/spef.tcl $(R13_SETUP)
	$(call lay_out_in,txc_top,$(R13_BUILD),flow/spef.tcl,spef_$*,CORNER=$*)

$(R13_BUILD)/sdc/%.sdc: $(R13_BUILD)/final.odb $(R13_SPEF) $(BANK_VIEWS) flow/sdc.tcl $(wildcard constraints/txc_top.*.sdc) $(R13_SETUP)
	$(call lay_out_in,txc_top,$(R13_BUILD),flow/sdc.tcl,sdc_$(subst .,_,$*),MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)))

$(R13_BUILD)/txc_top.%.sdc: $(foreach corner,$(VIEW_CORNERS),$(R13_BUILD)/sdc/%.$(corner).sdc) scripts/resolve_sdc.py
	$(call resolve_sdc,$(R13_BUILD),txc_top,$*)

views-r13: gds-bank abstract-bank spef-bank sdc-bank pins-bank gds-r13 abstract-r13 spef-r13 sdc-r13

views-check-r13: r13-layouts
	$(PYTHON) scripts/check_views.py --layouts $(R13_LAYOUTS) --build $(R13_CHECKS)/views

# The generated tables of the integration notes, from release 1.3's views
# and checks
.PHONY: integration-tables-r13
integration-tables-r13: r13-layouts
	$(PYTHON) scripts/integration_tables.py --layouts $(R13_LAYOUTS) --checks $(R13_CHECKS) \
		--top-run $(BUILD)/signoff/txc_top_r13 --bank-run $(BUILD)/signoff/txc_bank

# The patch script must refuse release 1.1's top, which has no flush cause
# counters to clear.
.PHONY: r13-patch-bad
r13-patch-bad: $(TOP_BUILD)/final.odb
	rm -rf $(BUILD)/r13/bad_patch && mkdir -p $(BUILD)/r13/bad_patch
	! python3 flow/txc_top/spare_patch.py --netlist $(TOP_BUILD)/final.v --def $(TOP_BUILD)/final.def \
		--lef $(R13_LEFS) --liberty $(R13_LIBERTY) --tcl $(BUILD)/r13/bad_patch/patch.tcl \
		--report $(BUILD)/r13/bad_patch/patch.rpt > $(BUILD)/r13/bad_patch/patch.log 2>&1
	grep -q 'gates merge reset and the clear of FLUSH_FULL' $(BUILD)/r13/bad_patch/patch.log

# Picture of the spares that the patch took (yellow), the other spares
# (cyan) and the patch's wires by layer, near the patch
.PHONY: picture-r13
picture-r13: $(R13_BUILD)/final.odb eco/metal_picture.py
	python3 eco/metal_picture.py $(R13_BUILD)/final.def $(R13_BUILD)/patch_nets.txt $(R13_BUILD)/patch.tcl \
		$(R13_BUILD)/metal_patch.png --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Wire length and vias by layer of the nets that the patch routed or trimmed
.PHONY: metal-summary-r13
metal-summary-r13: $(R13_BUILD)/final.odb eco/metal_summary.py
	python3 eco/metal_summary.py $(R13_BUILD)/start.def $(R13_BUILD)/final.def | tee $(R13_BUILD)/metal_summary.txt
