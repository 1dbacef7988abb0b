# Layout flow of the bank partition and the top, through placement.
# The including Makefile includes tools/tools.mk first.

BANK_BUILD := $(BUILD)/txc_bank
TOP_BUILD := $(BUILD)/txc_top
RTL_FILES ?= rtl/txc_pkg.sv $(filter-out rtl/txc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The bank's own sources, as its design file lists them, so that work on the
# top's RTL leaves the bank's netlist and layout standing
BANK_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/txc_bank.json'))['files']))")

# $(call stream_gds,DEF,TOP,GDS,MACROS,LOG): the GDS of a routed DEF with the
# kit's cell layouts, by KLayout
stream_gds = klayout -zz -r flow/stream_gds.py -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(1) \
	-rd top=$(2) -rd gds_file=$(3) -rd macros='$(4)' > $(5) 2>&1 $(call log_tail,$(5))

COMMON_FLOW := flow/common.tcl $(LAYOUT_SETTINGS)
BANK_SETUP := $(COMMON_FLOW) flow/txc_bank/setup.tcl
TOP_SETUP := $(COMMON_FLOW) flow/txc_top/setup.tcl constraints/txc_top.layout.sdc

.PHONY: synth-bank floorplan-bank place-bank abstract-bank synth-top floorplan-top place-top clock-bank clock-top
.PHONY: eq-bank eq-top check-floorplan-bank check-floorplan-bank-bad check-floorplan-top
.PHONY: scan-top grt-top route-top eco-top final-top gds-top
.PHONY: grt-bank route-bank eco-bank final-bank gds-bank abstract-bank-early

synth-bank: $(BANK_BUILD)/synth.odb
floorplan-bank: $(BANK_BUILD)/floorplan.odb
place-bank: $(BANK_BUILD)/place.odb
abstract-bank: $(BANK_BUILD)/txc_bank.lef
synth-top: $(TOP_BUILD)/synth.odb
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb
clock-bank: $(BANK_BUILD)/cts.odb
grt-bank: $(BANK_BUILD)/grt.odb
route-bank: $(BANK_BUILD)/route.odb
eco-bank: $(BANK_BUILD)/eco.odb
final-bank: $(BANK_BUILD)/final.odb
gds-bank: $(BANK_BUILD)/final.gds
scan-top: $(TOP_BUILD)/scan.odb
clock-top: $(TOP_BUILD)/cts.odb
grt-top: $(TOP_BUILD)/grt.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
final-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/final.gds

# Bank partition
$(BANK_BUILD)/synth.v: $(BANK_RTL_FILES) $(wildcard constraints/txc_bank.*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(BANK_BUILD)
	$(call synthesize,txc_bank,$(BANK_BUILD),constraints/txc_bank.func.sdc,,$(BANK_RTL_FILES))

$(BANK_BUILD)/synth.odb: $(BANK_BUILD)/synth.v flow/netlist.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/netlist.tcl,netlist)

$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/synth.odb flow/txc_bank/floorplan.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/txc_bank/floorplan.tcl,floorplan)

$(BANK_BUILD)/place.odb: $(BANK_BUILD)/floorplan.odb flow/place.tcl flow/txc_bank/repair.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/place.tcl,place)

$(BANK_BUILD)/cts.odb: $(BANK_BUILD)/place.odb flow/txc_bank/clock.tcl flow/txc_bank/repair.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/txc_bank/clock.tcl,clock)

$(BANK_BUILD)/grt.odb: $(BANK_BUILD)/cts.odb flow/txc_bank/global_route.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/txc_bank/global_route.tcl,grt)

$(BANK_BUILD)/route.odb: $(BANK_BUILD)/grt.odb flow/txc_bank/detail_route.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/txc_bank/detail_route.tcl,route)

$(BANK_BUILD)/eco.odb: $(BANK_BUILD)/route.odb flow/txc_bank/eco.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/txc_bank/eco.tcl,eco)

$(BANK_BUILD)/final.odb: $(BANK_BUILD)/eco.odb flow/txc_bank/finish.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/txc_bank/finish.tcl,final)

# The SRAMs have no layout in the kit and stay empty cells
$(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.odb flow/stream_gds.py
	$(call stream_gds,$(BANK_BUILD)/final.def,txc_bank,$@,fakeram7_64x28 fakeram_256x128,$(BANK_BUILD)/gds.log)

# Pictures of the placed and routed bank, drawn by openroad
.PHONY: picture-bank
picture-bank: $(BANK_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BANK_BUILD)/place.def RESOLUTION=0.25 PICTURE=$(BANK_BUILD)/placed.png \
		openroad -no_splash -exit flow/txc_bank/picture.tcl > $(BANK_BUILD)/picture.placed.log 2>&1 \
		$(call log_tail,$(BANK_BUILD)/picture.placed.log)
	QT_QPA_PLATFORM=offscreen DEF=$(BANK_BUILD)/final.def RESOLUTION=0.25 PICTURE=$(BANK_BUILD)/routed.png \
		openroad -no_splash -exit flow/txc_bank/picture.tcl > $(BANK_BUILD)/picture.log 2>&1 \
		$(call log_tail,$(BANK_BUILD)/picture.log)

# Abstract of the routed bank for the top: LEF, and Liberty at each corner in
# a session of its own. BANK_ABSTRACT_FROM=cts takes it from the bank with its
# clock tree, so that the top can start before the bank is routed, and
# abstract-bank-early does that whatever the views' dates.
BANK_ABSTRACT_FROM ?= final
BANK_VIEWS := $(foreach corner,SS TT FF,$(BANK_BUILD)/txc_bank.$(corner).lib)

define bank_abstract
	$(call lay_out,txc_bank,flow/abstract.tcl,abstract_SS,CORNER=SS ABSTRACT_FROM=$(1))
	$(call lay_out,txc_bank,flow/abstract.tcl,abstract_TT,CORNER=TT ABSTRACT_FROM=$(1))
	$(call lay_out,txc_bank,flow/abstract.tcl,abstract_FF,CORNER=FF ABSTRACT_FROM=$(1))
endef

$(BANK_BUILD)/txc_bank.lef: $(BANK_BUILD)/$(BANK_ABSTRACT_FROM).odb flow/abstract.tcl $(BANK_SETUP)
	$(call bank_abstract,$(BANK_ABSTRACT_FROM))

abstract-bank-early: $(BANK_BUILD)/cts.odb
	$(call bank_abstract,cts)

$(BANK_VIEWS): $(BANK_BUILD)/txc_bank.lef

# Budget view of the bank for the top's layout steps, from the partition
# budgets of the specification: 833 ps, 27 ps setup uncertainty, 500 ps for
# the top's side of every port. The scan pins have no budget in functional
# mode and keep their real timing.
BANK_BUDGET_VIEW := $(BANK_BUILD)/txc_bank.budget.lib

$(BANK_BUDGET_VIEW): $(BANK_BUILD)/txc_bank.SS.lib flow/budget_view.py flow/tree_view.py
	python3 flow/budget_view.py $< $@.full --period 833 --uncertainty 27 --top-budget 500 --keep 'scan_*' > $(BANK_BUILD)/budget_view.log 2>&1 \
		$(call log_tail,$(BANK_BUILD)/budget_view.log)
	python3 flow/tree_view.py $@.full $@ >> $(BANK_BUILD)/budget_view.log 2>&1 $(call log_tail,$(BANK_BUILD)/budget_view.log)

# The bank's fast view for the top's layout steps, its clock tree path at the
# registers' mean insertion, as in the budget view
BANK_TREE_VIEW_FF := $(BANK_BUILD)/txc_bank.FF.tree.lib

$(BANK_TREE_VIEW_FF): $(BANK_BUILD)/txc_bank.FF.lib flow/tree_view.py
	python3 flow/tree_view.py $< $@ > $(BANK_BUILD)/tree_view.log 2>&1 $(call log_tail,$(BANK_BUILD)/tree_view.log)

# Top
$(TOP_BUILD)/synth.v: $(RTL_FILES) $(wildcard constraints/txc_top.*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(TOP_BUILD)
	$(call synthesize,txc_top,$(TOP_BUILD),constraints/txc_top.func.sdc,txc_bank,$(RTL_FILES))

# Run-time copy of the register file's LEF with its M4 obstruction up to the pins
$(TOP_BUILD)/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	mkdir -p $(TOP_BUILD)
	sed '/LAYER M4 ;/{n;s/RECT 0.1 0 8.260 33.600 ;/RECT 0 0 8.360 33.600 ;/}' $< > $@
	grep -q 'RECT 0 0 8.360 33.600 ;' $@

$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/synth.v $(BANK_BUILD)/txc_bank.lef $(BANK_BUDGET_VIEW) $(BANK_TREE_VIEW_FF) $(TOP_BUILD)/fakeregfile_128x64.lef flow/netlist.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/netlist.tcl,netlist)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.odb flow/txc_top/floorplan.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/txc_top/floorplan.tcl,floorplan)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb flow/place.tcl flow/txc_top/eco.tcl flow/txc_top/spares.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/place.tcl,place)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/place.odb flow/txc_top/scan.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/txc_top/scan.tcl,scan)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/scan.odb flow/txc_top/clock.tcl flow/txc_top/scan_order.tcl flow/txc_top/eco.tcl flow/txc_top/latency.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/txc_top/clock.tcl,clock)

# Global route with its congestion record and picture; detailed route; fill
$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb flow/txc_top/global_route.tcl flow/txc_top/eco.tcl flow/txc_top/latency.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/txc_top/global_route.tcl,grt)
	python3 flow/txc_top/congestion_map.py $(TOP_BUILD)/grt.first.csv $(TOP_BUILD)/grt.blocked.csv $(TOP_BUILD)/congestion.png
	python3 flow/txc_top/congestion_map.py $(TOP_BUILD)/grt.csv $(TOP_BUILD)/grt.blocked.csv $(TOP_BUILD)/congestion.repaired.png

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/grt.odb flow/txc_top/detail_route.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/txc_top/detail_route.tcl,route)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb flow/txc_top/eco_routed.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/txc_top/eco_routed.tcl,eco)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb flow/txc_top/finish.tcl flow/txc_top/latency.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/txc_top/finish.tcl,final)

# GDS of the top with the kit's cells and the bank's own layout, which is a
# prerequisite. The spine SRAMs have no layout in the kit.
TOP_BLOCK_GDS := $(BANK_BUILD)/final.gds

# The DEF reader takes relative LEF paths from the DEF's folder
TOP_LEFS := $(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_BUILD)/fakeregfile_128x64.lef $(BANK_BUILD)/txc_bank.lef)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb flow/txc_top/stream_gds.py $(TOP_BLOCK_GDS)
	klayout -zz -r flow/txc_top/stream_gds.py -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(TOP_BUILD)/final.def \
		-rd top=txc_top -rd gds_file=$@ -rd lef_files='$(TOP_LEFS)' -rd block_files='$(TOP_BLOCK_GDS)' \
		-rd empty_cells='fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram_256x128' \
		> $(TOP_BUILD)/gds.log 2>&1 $(call log_tail,$(TOP_BUILD)/gds.log)

# Equivalence of the placed bank netlist with the RTL. The checker works in
# the real folder of the build, with its inputs one folder below.
BANK_EQ = $(realpath $(BANK_BUILD))/eq

eq-bank: $(BANK_BUILD)/place.odb
	rm -rf $(BANK_EQ) && mkdir -p $(BANK_EQ)/in
	$(call reference,txc_bank,$(BANK_EQ)/in/ref.v,scan_out,,$(BANK_RTL_FILES)) \
		> $(BANK_EQ)/ref.log 2>&1 $(call log_tail,$(BANK_EQ)/ref.log)
	$(call strip_ports,$(BANK_BUILD)/place.v,$(BANK_EQ)/in/place.v,scan_out)
	$(call equivalence_job,$(EQ_BANK_JOB),$(BANK_EQ)/job.yaml)
	$(call prove,$(BANK_EQ),job.yaml) > $(BANK_EQ)/eq.log 2>&1 $(call log_tail,$(BANK_EQ)/eq.log)

# Equivalence of the routed bank netlist with the RTL, for sign-off. The
# routed netlist goes in under the job's name for the placed one.
BANK_EQ_ROUTED = $(realpath $(BANK_BUILD))/eq_routed

.PHONY: eq-bank-routed eq-bank-routed-bad
eq-bank-routed: $(BANK_BUILD)/final.odb
	rm -rf $(BANK_EQ_ROUTED) && mkdir -p $(BANK_EQ_ROUTED)/in
	$(call reference,txc_bank,$(BANK_EQ_ROUTED)/in/ref.v,scan_out,,$(BANK_RTL_FILES)) \
		> $(BANK_EQ_ROUTED)/ref.log 2>&1 $(call log_tail,$(BANK_EQ_ROUTED)/ref.log)
	$(call strip_ports,$(BANK_BUILD)/final.v,$(BANK_EQ_ROUTED)/in/place.v,scan_out)
	$(call equivalence_job,$(EQ_BANK_JOB),$(BANK_EQ_ROUTED)/job.yaml)
	$(call prove,$(BANK_EQ_ROUTED),job.yaml) > $(BANK_EQ_ROUTED)/eq.log 2>&1 $(call log_tail,$(BANK_EQ_ROUTED)/eq.log)

# The routed bank with its first NAND2 made a NOR2 must be found different
eq-bank-routed-bad: eq-bank-routed
	rm -rf $(BANK_EQ_ROUTED)_bad && mkdir -p $(BANK_EQ_ROUTED)_bad/in
	cp $(BANK_EQ_ROUTED)/in/ref.v* $(BANK_EQ_ROUTED)/job.yaml $(BANK_EQ_ROUTED)_bad/
	mv $(BANK_EQ_ROUTED)_bad/ref.v* $(BANK_EQ_ROUTED)_bad/in/
	sed '0,/ NAND2x1_ASAP7_75t_\([RL]\|SL\) /s// NOR2x1_ASAP7_75t_\1 /' $(BANK_EQ_ROUTED)/in/place.v > $(BANK_EQ_ROUTED)_bad/in/place.v
	! cmp -s $(BANK_EQ_ROUTED)/in/place.v $(BANK_EQ_ROUTED)_bad/in/place.v
	$(call disprove,$(BANK_EQ_ROUTED)_bad,job.yaml,$(BANK_EQ_ROUTED)_bad/eq.log)

# Equivalence of the routed top netlist with the RTL, the banks as black boxes
TOP_EQ = $(realpath $(TOP_BUILD))/eq

eq-top: $(TOP_BUILD)/final.odb
	rm -rf $(TOP_EQ) && mkdir -p $(TOP_EQ)/in
	$(call reference,txc_top,$(TOP_EQ)/in/ref.v,scan_out,txc_bank,$(RTL_FILES)) \
		> $(TOP_EQ)/ref.log 2>&1 $(call log_tail,$(TOP_EQ)/ref.log)
	$(call strip_ports,$(TOP_BUILD)/final.v,$(TOP_EQ)/in/final.v,scan_out)
	$(call equivalence_job,$(EQ_TOP_JOB),$(TOP_EQ)/job.yaml)
	$(call prove,$(TOP_EQ),job.yaml) > $(TOP_EQ)/eq.log 2>&1 $(call log_tail,$(TOP_EQ)/eq.log)

# Floorplan and scan targets of the placed layouts
check-floorplan-bank: $(BANK_BUILD)/place.odb
	python3 scripts/check_floorplan.py --level txc_bank --stage placed --def $(BANK_BUILD)/place.def

# A placed bank with one data SRAM turned by 90 degrees must fail the check
check-floorplan-bank-bad: $(BANK_BUILD)/place.odb
	sed '0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/s//\1 E ;/' \
		$(BANK_BUILD)/place.def > $(BANK_BUILD)/place.bad.def
	! python3 scripts/check_floorplan.py --level txc_bank --stage placed --def $(BANK_BUILD)/place.bad.def

check-floorplan-top: $(TOP_BUILD)/place.odb
	python3 scripts/check_floorplan.py --level txc_top --stage placed --def $(TOP_BUILD)/place.def

# Buffers that the layout steps added to the routed top, by class
# (scripts/buffer_report.tcl), in build/txc_top/buffers.log
.PHONY: buffer-report-top
buffer-report-top: $(TOP_BUILD)/final.odb scripts/buffer_report.tcl
	$(call lay_out,txc_top,scripts/buffer_report.tcl,buffers,DB=$(TOP_BUILD)/final.odb)
	grep -q '^added   buffers' $(TOP_BUILD)/buffers.log

# How much the setup repair's buffers of the top are still needed, on its
# global routes (scripts/timing_buffer_trace.tcl), in build/txc_top/timing_buffers.log
TRACE_LIMIT ?= 150
.PHONY: timing-buffer-trace
timing-buffer-trace: $(TOP_BUILD)/grt.odb scripts/timing_buffer_trace.tcl
	$(call lay_out,txc_top,scripts/timing_buffer_trace.tcl,timing_buffers,LIMIT=$(TRACE_LIMIT))
	grep -q '^repair again:' $(TOP_BUILD)/timing_buffers.log

# Pictures of the placed and routed top, drawn by openroad
picture = QT_QPA_PLATFORM=offscreen BUILD_DIR=$(TOP_BUILD) DEF=$(1) VIEW=$(2) RESOLUTION=$(3) PICTURE=$(4) \
	openroad -no_splash -exit flow/txc_top/picture.tcl > $(4).log 2>&1 $(call log_tail,$(4).log) && \
	klayout -zz -r flow/txc_top/shrink_png.py -rd picture=$(4) >> $(4).log 2>&1 $(call log_tail,$(4).log)

.PHONY: pictures-top
pictures-top: $(TOP_BUILD)/final.odb
	$(call picture,$(TOP_BUILD)/scan.def,placed,0.27,$(TOP_BUILD)/placed.png)
	$(call picture,$(TOP_BUILD)/final.def,routed,0.27,$(TOP_BUILD)/routed.png)

# Hand-off views
# The top's abstract, like the bank's, takes a session for each corner. Then
# for each level the parasitics at every sign-off corner, and the constraints
# of each mode as the timer reads them on the final layout at each corner,
# resolved into one standalone SDC.
.PHONY: abstract-top spef-bank spef-top sdc-bank sdc-top
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

TOP_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/txc_top.$(corner).lib)
abstract-top: $(TOP_BUILD)/txc_top.lef

$(TOP_BUILD)/txc_top.lef: $(TOP_BUILD)/final.odb flow/abstract.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/abstract.tcl,abstract_SS,CORNER=SS ABSTRACT_FROM=final)
	$(call lay_out,txc_top,flow/abstract.tcl,abstract_TT,CORNER=TT ABSTRACT_FROM=final)
	$(call lay_out,txc_top,flow/abstract.tcl,abstract_FF,CORNER=FF ABSTRACT_FROM=final)

$(TOP_VIEWS): $(TOP_BUILD)/txc_top.lef

BANK_SPEF := $(foreach corner,$(VIEW_CORNERS),$(BANK_BUILD)/txc_bank.$(corner).spef)
TOP_SPEF := $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/txc_top.$(corner).spef)
spef-bank: $(BANK_SPEF)
spef-top: $(TOP_SPEF)

$(BANK_BUILD)/txc_bank.%.spef: $(BANK_BUILD)/final.odb flow/spef.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/spef.tcl,spef_$*,CORNER=$*)

$(TOP_BUILD)/txc_top.%.spef: $(TOP_BUILD)/final.odb flow/spef.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/spef.tcl,spef_$*,CORNER=$*)

# Each session writes sdc/MODE.CORNER.sdc and the mean arrival beside it
BANK_WRITTEN_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BANK_BUILD)/sdc/$(mode).$(corner).sdc))
TOP_WRITTEN_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/sdc/$(mode).$(corner).sdc))
.SECONDARY: $(BANK_WRITTEN_SDC) $(TOP_WRITTEN_SDC)
view_session = $(call lay_out,$(1),flow/sdc.tcl,sdc_$(subst .,_,$(2)),MODE=$(basename $(2)) CORNER=$(subst .,,$(suffix $(2))))

$(BANK_BUILD)/sdc/%.sdc: $(BANK_BUILD)/final.odb $(BANK_SPEF) flow/sdc.tcl $(wildcard constraints/txc_bank.*.sdc) $(BANK_SETUP)
	$(call view_session,txc_bank,$*)

$(TOP_BUILD)/sdc/%.sdc: $(TOP_BUILD)/final.odb $(TOP_SPEF) $(BANK_VIEWS) flow/sdc.tcl $(wildcard constraints/txc_top.*.sdc) $(TOP_SETUP)
	$(call view_session,txc_top,$*)

# write_sdc keeps each port delay's reference pin, a register inside the
# layout, which a timer that sees the level as one Liberty cell cannot find
resolve_sdc = python3 scripts/resolve_sdc.py --slow $(1)/sdc/$(3).SS --typical $(1)/sdc/$(3).TT --fast $(1)/sdc/$(3).FF \
	--title "$(2), $(3) mode, standalone constraints of the final layout" \
	--budgets constraints/$(2).$(3).sdc -o $(1)/$(2).$(3).sdc

BANK_SDC := $(foreach mode,$(VIEW_MODES),$(BANK_BUILD)/txc_bank.$(mode).sdc)
TOP_SDC := $(foreach mode,$(VIEW_MODES),$(TOP_BUILD)/txc_top.$(mode).sdc)
sdc-bank: $(BANK_SDC)
sdc-top: $(TOP_SDC)

$(BANK_BUILD)/txc_bank.%.sdc: $(foreach corner,$(VIEW_CORNERS),$(BANK_BUILD)/sdc/%.$(corner).sdc) scripts/resolve_sdc.py
	$(call resolve_sdc,$(BANK_BUILD),txc_bank,$*)

$(TOP_BUILD)/txc_top.%.sdc: $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/sdc/%.$(corner).sdc) scripts/resolve_sdc.py
	$(call resolve_sdc,$(TOP_BUILD),txc_top,$*)

# Every pin of the bank along its spine edge, in order
.PHONY: pins-bank
pins-bank: $(BANK_BUILD)/txc_bank.pins.csv

$(BANK_BUILD)/txc_bank.pins.csv: $(BANK_BUILD)/final.odb scripts/pin_order.py
	python3 scripts/pin_order.py $(BANK_BUILD)/final.def --csv $@ > /dev/null

# Setup and hold of each routed level with and without crosstalk, by the
# layout tool's coupling model (information; no limit applies)
.PHONY: crosstalk-bank crosstalk-top
crosstalk-bank: $(BANK_BUILD)/final.odb scripts/crosstalk.tcl
	$(call lay_out,txc_bank,scripts/crosstalk.tcl,crosstalk)
	grep '^crosstalk coupled:' $(BANK_BUILD)/crosstalk.log

crosstalk-top: $(TOP_BUILD)/final.odb scripts/crosstalk.tcl
	$(call lay_out,txc_top,scripts/crosstalk.tcl,crosstalk)
	grep '^crosstalk coupled:' $(TOP_BUILD)/crosstalk.log
