# Layout flow of the bank partition and the top, through placement.
# The including Makefile includes tools/tools.mk first.

BANK_BUILD := $(BUILD)/txc_bank
TOP_BUILD := $(BUILD)/txc_top
RTL_FILES ?= rtl/txc_pkg.sv $(filter-out rtl/txc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

COMMON_FLOW := flow/common.tcl
BANK_SETUP := $(COMMON_FLOW) flow/txc_bank/setup.tcl
TOP_SETUP := $(COMMON_FLOW) flow/txc_top/setup.tcl

.PHONY: synth-bank floorplan-bank place-bank abstract-bank synth-top floorplan-top place-top clock-bank clock-top
.PHONY: eq-bank check-floorplan-bank check-floorplan-bank-bad check-floorplan-top

synth-bank: $(BANK_BUILD)/synth.odb
floorplan-bank: $(BANK_BUILD)/floorplan.odb
place-bank: $(BANK_BUILD)/place.odb
abstract-bank: $(BANK_BUILD)/txc_bank.lef
synth-top: $(TOP_BUILD)/synth.odb
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb
clock-bank: $(BANK_BUILD)/cts.odb
clock-top: $(TOP_BUILD)/cts.odb

# Bank partition
$(BANK_BUILD)/synth.v: $(RTL_FILES) $(wildcard constraints/txc_bank.*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(BANK_BUILD)
	$(call synthesize,txc_bank,$(BANK_BUILD),constraints/txc_bank.func.sdc,,$(RTL_FILES))

$(BANK_BUILD)/synth.odb: $(BANK_BUILD)/synth.v flow/netlist.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/netlist.tcl,netlist)

$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/synth.odb flow/txc_bank/floorplan.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/txc_bank/floorplan.tcl,floorplan)

$(BANK_BUILD)/place.odb: $(BANK_BUILD)/floorplan.odb flow/place.tcl flow/txc_bank/eco.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/place.tcl,place)

$(BANK_BUILD)/cts.odb: $(BANK_BUILD)/place.odb flow/txc_bank/clock.tcl flow/txc_bank/eco.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/txc_bank/clock.tcl,clock)

# Abstract of the placed bank with its clock tree, for the top: LEF, and
# Liberty at each corner in a session of its own
BANK_VIEWS := $(foreach corner,SS TT FF,$(BANK_BUILD)/txc_bank.$(corner).lib)

$(BANK_BUILD)/txc_bank.lef: $(BANK_BUILD)/cts.odb flow/abstract.tcl $(BANK_SETUP)
	$(call lay_out,txc_bank,flow/abstract.tcl,abstract_SS,CORNER=SS)
	$(call lay_out,txc_bank,flow/abstract.tcl,abstract_TT,CORNER=TT)
	$(call lay_out,txc_bank,flow/abstract.tcl,abstract_FF,CORNER=FF)

$(BANK_VIEWS): $(BANK_BUILD)/txc_bank.lef

# Top
$(TOP_BUILD)/synth.v: $(RTL_FILES) $(wildcard constraints/txc_top.*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(TOP_BUILD)
	$(call synthesize,txc_top,$(TOP_BUILD),constraints/txc_top.func.sdc,txc_bank,$(RTL_FILES))

$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/synth.v $(BANK_BUILD)/txc_bank.lef flow/netlist.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/netlist.tcl,netlist)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.odb flow/txc_top/floorplan.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/txc_top/floorplan.tcl,floorplan)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb flow/place.tcl flow/txc_top/eco.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/place.tcl,place)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb flow/txc_top/clock.tcl flow/txc_top/eco.tcl $(TOP_SETUP)
	$(call lay_out,txc_top,flow/txc_top/clock.tcl,clock)

# Equivalence of the placed bank netlist with the RTL. The checker works in
# the real folder of the build, with its inputs one folder below.
BANK_EQ = $(realpath $(BANK_BUILD))/eq

eq-bank: $(BANK_BUILD)/place.odb
	rm -rf $(BANK_EQ) && mkdir -p $(BANK_EQ)/in
	$(call reference,txc_bank,$(BANK_EQ)/in/ref.v,scan_out,,$(RTL_FILES)) \
		> $(BANK_EQ)/ref.log 2>&1 $(call log_tail,$(BANK_EQ)/ref.log)
	$(call strip_ports,$(BANK_BUILD)/place.v,$(BANK_EQ)/in/place.v,scan_out)
	$(call equivalence_job,$(EQ_BANK_JOB),$(BANK_EQ)/job.yaml)
	$(call prove,$(BANK_EQ),job.yaml) > $(BANK_EQ)/eq.log 2>&1 $(call log_tail,$(BANK_EQ)/eq.log)

# Floorplan and scan targets of the placed layouts
check-floorplan-bank: $(BANK_BUILD)/place.odb
	python3 scripts/check_floorplan.py --level txc_bank --def $(BANK_BUILD)/place.def

# A placed bank with one data SRAM turned by 90 degrees must fail the check
check-floorplan-bank-bad: $(BANK_BUILD)/place.odb
	sed '0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/s//\1 E ;/' \
		$(BANK_BUILD)/place.def > $(BANK_BUILD)/place.bad.def
	! python3 scripts/check_floorplan.py --level txc_bank --def $(BANK_BUILD)/place.bad.def

check-floorplan-top: $(TOP_BUILD)/place.odb
	python3 scripts/check_floorplan.py --level txc_top --def $(TOP_BUILD)/place.def
