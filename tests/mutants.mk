# Equivalence runs of mutant survivors, outside CI

# Each patch under tests/mutants/bank/ mutates a copy of the bank's RTL, and
# each under tests/mutants/top/ a copy of release 1.3's top RTL. The copy is
# synthesized and its netlist checked against the unmutated RTL, so a pass
# shows that the mutant changes nothing at the ports. The patch under
# tests/mutants/bad/ is a mutant that the bank's testbench kills, and its run
# passes only when equivalence finds the difference.

MUTANT_THREADS ?= 4
MUTANT_BUILD := $(BUILD)/mutants
MUTANTS_BANK := $(basename $(notdir $(wildcard tests/mutants/bank/*.patch)))
MUTANTS_TOP := $(basename $(notdir $(wildcard tests/mutants/top/*.patch)))
MUTANTS_BAD := $(basename $(notdir $(wildcard tests/mutants/bad/*.patch)))

.PHONY: mutant-eq mutant-eq-bad $(addprefix mutant-eq-,$(MUTANTS_BANK) $(MUTANTS_TOP)) \
	$(addprefix mutant-eq-bad-,$(MUTANTS_BAD))

mutant-eq: $(addprefix mutant-eq-,$(MUTANTS_BANK)) mutant-eq-bad
mutant-eq-bad: $(addprefix mutant-eq-bad-,$(MUTANTS_BAD))

# $(call mutant_copy,NAME,TREE,PATCH): the mutated copy of TREE/rtl
define mutant_copy
rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1)/src $(MUTANT_BUILD)/$(1)/eq/in $(MUTANT_BUILD)/$(1)/synth
cp -r $(2)/rtl $(MUTANT_BUILD)/$(1)/src/
patch -d $(MUTANT_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(3)
endef

# $(call bank_mutant_job,NAME,PATCH): the bank's RTL against the mutated netlist
define bank_mutant_job
$(call mutant_copy,$(1),.,$(2))
$(call reference,txc_bank,$(MUTANT_BUILD)/$(1)/eq/in/ref.v,scan_out,,$(BANK_RTL_FILES)) \
	> $(MUTANT_BUILD)/$(1)/ref.log 2>&1 $(call log_tail,$(MUTANT_BUILD)/$(1)/ref.log)
THREADS=$(MUTANT_THREADS) $(call synthesize,txc_bank,$(MUTANT_BUILD)/$(1)/synth,constraints/txc_bank.func.sdc,,$(addprefix $(MUTANT_BUILD)/$(1)/src/,$(BANK_RTL_FILES)))
$(call strip_ports,$(MUTANT_BUILD)/$(1)/synth/synth.v,$(MUTANT_BUILD)/$(1)/eq/in/place.v,scan_out)
$(call equivalence_job_threads,$(EQ_BANK_JOB),$(MUTANT_BUILD)/$(1)/eq/job.yaml,$(MUTANT_THREADS))
endef

$(addprefix mutant-eq-,$(MUTANTS_BANK)): mutant-eq-%: tests/mutants/bank/%.patch
	$(call bank_mutant_job,$*,$<)
	$(call prove,$$(realpath $(MUTANT_BUILD)/$*/eq),job.yaml) > $(abspath $(MUTANT_BUILD))/$*/eq/eq.log 2>&1 \
		$(call log_tail,$(abspath $(MUTANT_BUILD))/$*/eq/eq.log)

$(addprefix mutant-eq-bad-,$(MUTANTS_BAD)): mutant-eq-bad-%: tests/mutants/bad/%.patch
	$(call bank_mutant_job,$*,$<)
	$(call disprove,$$(realpath $(MUTANT_BUILD)/$*/eq),job.yaml,eq.log)

# Top mutants: release 1.3's patched RTL, the banks as black boxes
$(addprefix mutant-eq-,$(MUTANTS_TOP)): mutant-eq-%: tests/mutants/top/%.patch $(R13_SRC)/.patched
	$(call mutant_copy,$*,$(R13_SRC),$<)
	$(call reference,txc_top,$(MUTANT_BUILD)/$*/eq/in/ref.v,scan_out,txc_bank,$(R13_RTL_FILES)) \
		> $(MUTANT_BUILD)/$*/ref.log 2>&1 $(call log_tail,$(MUTANT_BUILD)/$*/ref.log)
	THREADS=$(MUTANT_THREADS) $(call synthesize,txc_top,$(MUTANT_BUILD)/$*/synth,constraints/txc_top.func.sdc,txc_bank,$(patsubst $(R13_SRC)/%,$(MUTANT_BUILD)/$*/src/%,$(R13_RTL_FILES)))
	$(call strip_ports,$(MUTANT_BUILD)/$*/synth/synth.v,$(MUTANT_BUILD)/$*/eq/in/final.v,scan_out)
	$(call equivalence_job_threads,$(EQ_TOP_JOB),$(MUTANT_BUILD)/$*/eq/job.yaml,$(MUTANT_THREADS))
	$(call prove,$$(realpath $(MUTANT_BUILD)/$*/eq),job.yaml) > $(abspath $(MUTANT_BUILD))/$*/eq/eq.log 2>&1 \
		$(call log_tail,$(abspath $(MUTANT_BUILD))/$*/eq/eq.log)

# Sequential proofs of top survivors, outside CI

# Each run puts the unmutated and the mutated copy of a few modules of release
# 1.3's top side by side (tests/mutants/seq/), and SymbiYosys proves by
# k-induction or PDR that their outputs stay equal under the scope's
# assumptions. mutant-seq-bad runs a port-visible survivor on the tracker's
# scope and passes only when a counterexample is found.

SEQ_BUILD := $(MUTANT_BUILD)/seq
SEQ_DIR := tests/mutants/seq
SEQ_TIMEOUT ?= 3600
MUTANTS_SEQ := top-s2-23 top-s2-0 top-s4-27

seq_core_top-s2-23 := top-s2-23
seq_rtl_top-s2-23 := txc_rsp.sv txc_tracker.sv txc_clock_gate.sv txc_clock_ctl.sv txc_reset_sync.sv txc_route.sv
seq_models_top-s2-23 := tb/cells/icg_asap7.sv $(SEQ_DIR)/bank_pins.sv
seq_depth_top-s2-23 := 10

seq_core_top-s2-0 := tracker
seq_rtl_top-s2-0 := txc_tracker.sv
seq_depth_top-s2-0 := 4

seq_core_top-s4-27 := tracker
seq_rtl_top-s4-27 := txc_tracker.sv
seq_depth_top-s4-27 := 4

seq_core_top-s3-11 := tracker
seq_rtl_top-s3-11 := txc_tracker.sv
seq_depth_top-s3-11 := 4

.PHONY: mutant-seq mutant-seq-bad $(addprefix mutant-seq-,$(MUTANTS_SEQ))

mutant-seq: $(addprefix mutant-seq-,$(MUTANTS_SEQ)) mutant-seq-bad

# $(call seq_scope,NAME): both copies of the scope and the run's files
define seq_scope
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/src
cp -r $(R13_SRC)/rtl $(SEQ_BUILD)/$(1)/src/
patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < tests/mutants/top/$(1).patch
python3 $(SEQ_DIR)/scope_copy.py --out $(SEQ_BUILD)/$(1) \
	--right $(addprefix $(R13_SRC)/rtl/,$(seq_rtl_$(1))) $(seq_models_$(1)) \
	--mutated $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(seq_rtl_$(1))) $(seq_models_$(1))
cp $(R13_SRC)/rtl/txc_pkg.sv $(SEQ_DIR)/$(seq_core_$(1)).sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/$(seq_core_$(1))/g; s/@DEPTH@/$(seq_depth_$(1))/g' $(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call seq_run,NAME,STATUS): the run must end with STATUS (PASS or FAIL)
define seq_run
cd $(SEQ_BUILD)/$(1) && { /usr/bin/time -f 'elapsed %e s' timeout $(SEQ_TIMEOUT) sby -f scope.sby > run.log 2>&1; echo "exit $$?" >> run.log; }
tail -n 12 $(SEQ_BUILD)/$(1)/run.log
grep -q 'DONE ($(2), rc=' $(SEQ_BUILD)/$(1)/run.log
endef

$(addprefix mutant-seq-,$(MUTANTS_SEQ)): mutant-seq-%: tests/mutants/top/%.patch $(R13_SRC)/.patched
	$(call seq_scope,$*)
	$(call seq_run,$*,PASS)

mutant-seq-bad: tests/mutants/top/top-s3-11.patch $(R13_SRC)/.patched
	$(call seq_scope,top-s3-11)
	$(call seq_run,top-s3-11,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/top-s3-11/run.log

# Bank pin contract

# mutant-seq-bank-pins proves the response side of the bank at its pins
# (tests/mutants/seq/bank_pins.sv) on release 1.3's bank RTL for every input,
# with the SRAM macros' read data free. The top scope of top-s2-23 assumes
# exactly this contract of bank 1. Each bad-bank patch breaks the contract in a
# copy of the bank, and its run passes only when a counterexample is found.

SEQ_BANK_FILES := $(notdir $(BANK_RTL_FILES))
SEQ_BANK_DEPTH := 4
SEQ_BANK_BAD := $(basename $(notdir $(wildcard $(SEQ_DIR)/bad-bank-*.patch)))

.PHONY: mutant-seq-bank-pins $(addprefix mutant-seq-,$(SEQ_BANK_BAD))

mutant-seq: mutant-seq-bank-pins
mutant-seq-bad: $(addprefix mutant-seq-,$(SEQ_BANK_BAD))

# $(call seq_bank_scope,NAME,PATCH): the bank's sources, patched if PATCH is given
define seq_bank_scope
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/rtl
cp $(addprefix $(R13_SRC)/rtl/,$(SEQ_BANK_FILES)) $(SEQ_BUILD)/$(1)/rtl/
$(if $(2),patch -d $(SEQ_BUILD)/$(1) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(2))
cp $(SEQ_DIR)/bank_pins.sv $(SEQ_DIR)/sram_free.sv $(SEQ_DIR)/bank-pins.sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
{ sed 's/@CORE@/bank-pins/g; s/@DEPTH@/$(SEQ_BANK_DEPTH)/g; s/@SOURCES@/$(SEQ_BANK_FILES)/g' $(SEQ_DIR)/bank.sby; \
	printf 'rtl/%s\n' $(SEQ_BANK_FILES); } > $(SEQ_BUILD)/$(1)/scope.sby
endef

mutant-seq-bank-pins: $(R13_SRC)/.patched
	$(call seq_bank_scope,bank-pins,)
	$(call seq_run,bank-pins,PASS)

$(addprefix mutant-seq-,$(SEQ_BANK_BAD)): mutant-seq-%: $(SEQ_DIR)/%.patch $(R13_SRC)/.patched
	$(call seq_bank_scope,$*,$<)
	$(call seq_run,$*,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/$*/run.log

# The scope of top-s2-23 without bank 1's pin contract, which must fail
.PHONY: mutant-seq-bad-top-s2-23

mutant-seq-bad: mutant-seq-bad-top-s2-23

mutant-seq-bad-top-s2-23: tests/mutants/top/top-s2-23.patch $(R13_SRC)/.patched
	rm -rf $(SEQ_BUILD)/bad-top-s2-23 && mkdir -p $(SEQ_BUILD)/bad-top-s2-23/src
	cp -r $(R13_SRC)/rtl $(SEQ_BUILD)/bad-top-s2-23/src/
	patch -d $(SEQ_BUILD)/bad-top-s2-23/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $<
	python3 $(SEQ_DIR)/scope_copy.py --out $(SEQ_BUILD)/bad-top-s2-23 \
		--right $(addprefix $(R13_SRC)/rtl/,$(seq_rtl_top-s2-23)) $(seq_models_top-s2-23) \
		--mutated $(addprefix $(SEQ_BUILD)/bad-top-s2-23/src/rtl/,$(seq_rtl_top-s2-23)) $(seq_models_top-s2-23)
	cp $(R13_SRC)/rtl/txc_pkg.sv $(SEQ_DIR)/top-s2-23.sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/bad-top-s2-23/
	sed 's/@CORE@/top-s2-23/g; s/@DEPTH@/$(seq_depth_top-s2-23)/g; s/^read_slang --ignore-assertions/& -D WITHOUT_BANK_CONTRACT/' \
		$(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/bad-top-s2-23/scope.sby
	$(call seq_run,bad-top-s2-23,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/bad-top-s2-23/run.log
