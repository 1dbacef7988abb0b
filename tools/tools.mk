# How each stage of the flow is run. flow/flow.mk calls these and names no tool.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
BUILD ?= build
export PLATFORM_DIR THREADS

# The layout tool's own settings, which flow/common.tcl sources at each stage
LAYOUT_SETTINGS := $(abspath tools/layout_settings.tcl)
export LAYOUT_SETTINGS

# A failed step prints the end of its log
log_tail = || { tail -n 40 $(1); exit 1; }

# $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES,SOURCES)
synthesize = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) '$(4)' $(5) \
	> $(2)/synth.log 2>&1 $(call log_tail,$(2)/synth.log)

# Synthesis script, for dependencies
SYNTH_SCRIPT := tools/gatesyn_synth.tcl

# The layout tool as a command that runs one Tcl script, for checks that
# start their own sessions
LAYOUT_CMD ?= laypnr -exit
export LAYOUT_CMD

# $(call lay_out,LEVEL,SCRIPT,LOG_NAME[,VARIABLES])
lay_out = $(4) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) laypnr -exit $(2) \
	> $(BUILD)/$(1)/$(3).log 2>&1 $(call log_tail,$(BUILD)/$(1)/$(3).log)

# $(call reference,TOP,OUT_FILE,REMOVED_PORTS,BLACKBOXES,SOURCES): the RTL as
# the golden side of an equivalence check, with the macros and the clock gate
# cell known by their Liberty
REFERENCE_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
reference = gatesyn ref --top $(1) -o $(2) --findings $(2).findings $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) \
	$(foreach port,$(3),--remove-port $(port)) $(foreach box,$(4),--blackbox $(box)) $(5)

# $(call prove,FOLDER,JOB): run in the real folder, inputs one folder below it
prove = cd $(1) && eqcheck --config $(2)

# $(call disprove,FOLDER,JOB,LOG): passes only where the tool ends with its
# verdict of a difference (exit 1), not with no answer (exit 2) or a crash
disprove = cd $(1) && { eqcheck --config $(2) > $(3) 2>&1; test $$? -eq 1; }

# $(call strip_ports,NETLIST,COPY,PORTS): a copy of a netlist without some outputs
strip_ports = python3 tools/strip_ports.py $(1) $(2) $(3)

# $(call equivalence_job,TEMPLATE,JOB)
equivalence_job = sed -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|g' $(1) > $(2)
EQ_BANK_JOB := tools/eqcheck_bank.yaml
EQ_TOP_JOB := tools/eqcheck_top.yaml

# $(call check_stage_logs,LOGS): fail where a constraint matched nothing
check_stage_logs = python3 tools/check_log.py $(1)
# a log excerpt with such messages, which the check must fail on
STAGE_LOG_FAULT := tools/tests/unmatched_sdc.log

# $(call equivalence_job_threads,TEMPLATE,JOB,THREADS): the same job with a
# thread count of its own, for runs beside other users' work
equivalence_job_threads = $(call equivalence_job,$(1),$(2)) && echo 'threads: $(3)' >> $(2)
