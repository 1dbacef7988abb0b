# Equivalence runs of mutant survivors, outside CI

# Each patch under tests/mutants/bank/ mutates a copy of the bank's RTL, and
# each under tests/mutants/top/ a copy of the top's RTL. The copy is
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
$(call mutant_copy,$(1),$(SOURCE_ROOT),$(2))
$(call reference,txc_bank,$(MUTANT_BUILD)/$(1)/eq/in/ref.v,scan_out,,$(addprefix $(SOURCE_ROOT)/,$(BANK_RTL_FILES))) \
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

# Top mutants: the top's RTL, the banks as black boxes
$(addprefix mutant-eq-,$(MUTANTS_TOP)): mutant-eq-%: tests/mutants/top/%.patch $(SOURCE_RTL)
	$(call mutant_copy,$*,$(SOURCE_ROOT),$<)
	$(call reference,txc_top,$(MUTANT_BUILD)/$*/eq/in/ref.v,scan_out,txc_bank,$(SOURCE_RTL)) \
		> $(MUTANT_BUILD)/$*/ref.log 2>&1 $(call log_tail,$(MUTANT_BUILD)/$*/ref.log)
	THREADS=$(MUTANT_THREADS) $(call synthesize,txc_top,$(MUTANT_BUILD)/$*/synth,constraints/txc_top.func.sdc,txc_bank,$(patsubst $(SOURCE_ROOT)/%,$(MUTANT_BUILD)/$*/src/%,$(SOURCE_RTL)))
	$(call strip_ports,$(MUTANT_BUILD)/$*/synth/synth.v,$(MUTANT_BUILD)/$*/eq/in/final.v,scan_out)
	$(call equivalence_job_threads,$(EQ_TOP_JOB),$(MUTANT_BUILD)/$*/eq/job.yaml,$(MUTANT_THREADS))
	$(call prove,$$(realpath $(MUTANT_BUILD)/$*/eq),job.yaml) > $(abspath $(MUTANT_BUILD))/$*/eq/eq.log 2>&1 \
		$(call log_tail,$(abspath $(MUTANT_BUILD))/$*/eq/eq.log)

# Sequential proofs of top survivors, outside CI

# Each run puts the unmutated and the mutated copy of a few modules of the
# top side by side (tests/mutants/seq/), and SymbiYosys proves by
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

seq_core_top-s2-0 := tracker_reset
seq_rtl_top-s2-0 := txc_tracker.sv
seq_depth_top-s2-0 := 4

seq_core_top-s4-27 := tracker_reset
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
cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/$(1)/src/
patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < tests/mutants/top/$(1).patch
python3 $(SEQ_DIR)/scope_copy.py --out $(SEQ_BUILD)/$(1) \
	--right $(addprefix $(SOURCE_ROOT)/rtl/,$(seq_rtl_$(1))) $(seq_models_$(1)) \
	--mutated $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(seq_rtl_$(1))) $(seq_models_$(1))
cp $(SOURCE_ROOT)/rtl/txc_pkg.sv $(SEQ_DIR)/$(seq_core_$(1)).sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/$(seq_core_$(1))/g; s/@DEPTH@/$(seq_depth_$(1))/g' $(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call seq_run,NAME,STATUS): the run must end with STATUS (PASS or FAIL)
# Each run keeps out of make's jobserver. Under make -j a run that has its
# result can otherwise wait on the jobserver until its time-out.
define seq_run
cd $(SEQ_BUILD)/$(1) && { env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL /usr/bin/time -f 'elapsed %e s' timeout $(SEQ_TIMEOUT) sby -f scope.sby > run.log 2>&1; echo "exit $$?" >> run.log; }
tail -n 12 $(SEQ_BUILD)/$(1)/run.log
grep -q 'DONE ($(2), rc=' $(SEQ_BUILD)/$(1)/run.log
endef

$(addprefix mutant-seq-,$(MUTANTS_SEQ)): mutant-seq-%: tests/mutants/top/%.patch $(SOURCE_RTL)
	$(call seq_scope,$*)
	$(call seq_run,$*,PASS)

mutant-seq-bad: tests/mutants/top/top-s3-11.patch $(SOURCE_RTL)
	$(call seq_scope,top-s3-11)
	$(call seq_run,top-s3-11,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/top-s3-11/run.log

# Bank pin contract

# mutant-seq-bank-pins proves the response side of the bank at its pins
# (tests/mutants/seq/bank_pins.sv) on the bank's RTL for every input,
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
cp $(addprefix $(SOURCE_ROOT)/rtl/,$(SEQ_BANK_FILES)) $(SEQ_BUILD)/$(1)/rtl/
$(if $(2),patch -d $(SEQ_BUILD)/$(1) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(2))
cp $(SEQ_DIR)/bank_pins.sv $(SEQ_DIR)/sram_free.sv $(SEQ_DIR)/bank-pins.sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
{ sed 's/@CORE@/bank-pins/g; s/@DEPTH@/$(SEQ_BANK_DEPTH)/g; s/@SOURCES@/$(SEQ_BANK_FILES)/g' $(SEQ_DIR)/bank.sby; \
	printf 'rtl/%s\n' $(SEQ_BANK_FILES); } > $(SEQ_BUILD)/$(1)/scope.sby
endef

mutant-seq-bank-pins: $(SOURCE_RTL)
	$(call seq_bank_scope,bank-pins,)
	$(call seq_run,bank-pins,PASS)

$(addprefix mutant-seq-,$(SEQ_BANK_BAD)): mutant-seq-%: $(SEQ_DIR)/%.patch $(SOURCE_RTL)
	$(call seq_bank_scope,$*,$<)
	$(call seq_run,$*,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/$*/run.log

# The scope of top-s2-23 without bank 1's pin contract, which must fail
.PHONY: mutant-seq-bad-top-s2-23

mutant-seq-bad: mutant-seq-bad-top-s2-23

mutant-seq-bad-top-s2-23: tests/mutants/top/top-s2-23.patch $(SOURCE_RTL)
	rm -rf $(SEQ_BUILD)/bad-top-s2-23 && mkdir -p $(SEQ_BUILD)/bad-top-s2-23/src
	cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/bad-top-s2-23/src/
	patch -d $(SEQ_BUILD)/bad-top-s2-23/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $<
	python3 $(SEQ_DIR)/scope_copy.py --out $(SEQ_BUILD)/bad-top-s2-23 \
		--right $(addprefix $(SOURCE_ROOT)/rtl/,$(seq_rtl_top-s2-23)) $(seq_models_top-s2-23) \
		--mutated $(addprefix $(SEQ_BUILD)/bad-top-s2-23/src/rtl/,$(seq_rtl_top-s2-23)) $(seq_models_top-s2-23)
	cp $(SOURCE_ROOT)/rtl/txc_pkg.sv $(SEQ_DIR)/top-s2-23.sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/bad-top-s2-23/
	sed 's/@CORE@/top-s2-23/g; s/@DEPTH@/$(seq_depth_top-s2-23)/g; s/^read_slang --ignore-assertions/& -D WITHOUT_BANK_CONTRACT/' \
		$(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/bad-top-s2-23/scope.sby
	$(call seq_run,bad-top-s2-23,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/bad-top-s2-23/run.log

# The tracker scope of top-s2-0 without the release rule, which must fail
.PHONY: mutant-seq-bad-top-s2-0

mutant-seq-bad: mutant-seq-bad-top-s2-0

mutant-seq-bad-top-s2-0: tests/mutants/top/top-s2-0.patch $(SOURCE_RTL)
	$(call seq_scope_as,top-s2-0-bad,top-s2-0)
	sed -i 's/^                && (!reset_seen || release_ok);$$/                ;/' $(SEQ_BUILD)/top-s2-0-bad/tracker_reset.sv
	! grep -q 'release_ok);' $(SEQ_BUILD)/top-s2-0-bad/tracker_reset.sv
	$(call seq_run,top-s2-0-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/top-s2-0-bad/run.log

# Bin store file 1 read on every bins clock edge (top-s3-22)

# The mutant run compares the flush streams, the bin store and the flush route
# registers of both copies, with the register files' contents free but equal
# in both. It assumes that the bins and flush gates pass every edge at which a
# stream holds a bin or a stream register is full, and mutant-seq-flush-gates
# proves that on the bins unit, the flush streams and the clock control. That
# run in turn assumes facts of the bins unit's offers, which the four layer
# runs prove on the unit alone, each assuming the layers before it.

MUTANTS_SEQ_BINS := top-s3-22
SEQ_BIN_LAYERS := bin-order bin-oldest bin-ages bin-offers
SEQ_LEMMAS := $(SEQ_BIN_LAYERS) flush-gates

seq_core_top-s3-22 := top-s3-22
seq_rtl_top-s3-22 := txc_flush.sv txc_bin_store.sv txc_sram_bin.sv txc_route.sv txc_clock_gate.sv
seq_models_top-s3-22 := tb/cells/icg_asap7.sv $(SEQ_DIR)/regfile_free.sv
seq_depth_top-s3-22 := 4

$(foreach name,$(SEQ_BIN_LAYERS),$(eval seq_core_$(name) := bin_offers))
$(foreach name,$(SEQ_BIN_LAYERS),$(eval seq_rtl_$(name) := txc_bin.sv))
$(foreach name,$(SEQ_BIN_LAYERS),$(eval seq_models_$(name) := $(SEQ_DIR)/bin_facts.sv))
$(foreach name,$(SEQ_BIN_LAYERS),$(eval seq_depth_$(name) := 2))
seq_layer_bin-order := 1
seq_layer_bin-oldest := 2
seq_layer_bin-ages := 3
seq_layer_bin-offers := 4

seq_core_flush-gates := flush_gates
seq_rtl_flush-gates := txc_bin.sv txc_flush.sv txc_clock_ctl.sv txc_clock_gate.sv
seq_models_flush-gates := tb/cells/icg_asap7.sv $(SEQ_DIR)/bin_facts.sv
seq_depth_flush-gates := 4

.PHONY: $(addprefix mutant-seq-,$(MUTANTS_SEQ_BINS) $(SEQ_LEMMAS)) mutant-bank-loads \
	mutant-seq-bad-top-s3-22 mutant-seq-bad-flush-gates mutant-seq-bad-bin-order mutant-bank-loads-bad

mutant-seq: $(addprefix mutant-seq-,$(MUTANTS_SEQ_BINS) $(SEQ_LEMMAS)) mutant-bank-loads \
	mutant-seq-bad-top-s3-22 mutant-seq-bad-flush-gates mutant-seq-bad-bin-order mutant-bank-loads-bad

seq_core_flush-gates-bad := $(seq_core_flush-gates)
seq_rtl_flush-gates-bad := $(seq_rtl_flush-gates)
seq_models_flush-gates-bad := $(seq_models_flush-gates)
seq_depth_flush-gates-bad := $(seq_depth_flush-gates)
seq_core_bin-order-bad := bin_offers
seq_rtl_bin-order-bad := txc_bin.sv
seq_models_bin-order-bad := $(SEQ_DIR)/bin_facts.sv
seq_depth_bin-order-bad := 3
seq_layer_bin-order-bad := 1

# The register file model's read word is left undriven and made free before
# the design is flattened, so that the scope can tie both copies' words.
define seq_free_words
sed -i 's/^prep -flatten/setundef -undriven -anyseq\nprep -flatten/' $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call seq_lemma,NAME,PATCH): the scope of a property run on one copy,
# mutated by PATCH when given
define seq_lemma
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/src
cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/$(1)/src/
$(if $(2),patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(2))
cat $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(seq_rtl_$(1))) $(seq_models_$(1)) > $(SEQ_BUILD)/$(1)/right.sv
: > $(SEQ_BUILD)/$(1)/mutated.sv
cp $(SOURCE_ROOT)/rtl/txc_pkg.sv $(SEQ_DIR)/$(seq_core_$(1)).sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/$(seq_core_$(1))/g; s/@DEPTH@/$(seq_depth_$(1))/g' $(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

# The bins unit's layers run on its own clock as the only one, so multiclock
# is dropped, and the layer is passed as a define.
define seq_bin_layer
sed -i '/^multiclock on/d; s/^read_slang --ignore-assertions/read_slang --ignore-assertions -D BIN_LAYER=$(seq_layer_$(1))/' $(SEQ_BUILD)/$(1)/scope.sby
endef

$(addprefix mutant-seq-,$(MUTANTS_SEQ_BINS)): mutant-seq-%: tests/mutants/top/%.patch $(SOURCE_RTL)
	$(call seq_scope,$*)
	$(call seq_free_words,$*)
	$(call seq_run,$*,PASS)

$(addprefix mutant-seq-,$(SEQ_LEMMAS)): mutant-seq-%: $(SOURCE_RTL)
	$(call seq_lemma,$*)
	$(if $(seq_layer_$*),$(call seq_bin_layer,$*))
	$(call seq_run,$*,PASS)

# Bad inputs: the mutant scope without the gate lemma, the lemma on a clock
# control whose bins gate ignores bin_busy, and the age order on a bins unit
# that makes a new bin older than the bins above it
# $(call seq_scope_as,NAME,MUTANT): the scope of MUTANT in a folder of its own
define seq_scope_as
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/src
cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/$(1)/src/
patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < tests/mutants/top/$(2).patch
python3 $(SEQ_DIR)/scope_copy.py --out $(SEQ_BUILD)/$(1) \
	--right $(addprefix $(SOURCE_ROOT)/rtl/,$(seq_rtl_$(2))) $(seq_models_$(2)) \
	--mutated $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(seq_rtl_$(2))) $(seq_models_$(2))
cp $(SOURCE_ROOT)/rtl/txc_pkg.sv $(SEQ_DIR)/$(seq_core_$(2)).sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/$(seq_core_$(2))/g; s/@DEPTH@/$(seq_depth_$(2))/g' $(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

mutant-seq-bad-top-s3-22: tests/mutants/top/top-s3-22.patch $(SOURCE_RTL)
	$(call seq_scope_as,top-s3-22-bad,top-s3-22)
	$(call seq_free_words,top-s3-22-bad)
	sed -i 's/ && reset_ok && gates_ok$$/ \&\& reset_ok/' $(SEQ_BUILD)/top-s3-22-bad/top-s3-22.sv
	! grep -q 'reset_ok && gates_ok' $(SEQ_BUILD)/top-s3-22-bad/top-s3-22.sv
	$(call seq_run,top-s3-22-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/top-s3-22-bad/run.log

mutant-seq-bad-flush-gates: $(SEQ_DIR)/flush-gates-bad.patch $(SOURCE_RTL)
	$(call seq_lemma,flush-gates-bad,$<)
	$(call seq_run,flush-gates-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/flush-gates-bad/run.log

mutant-seq-bad-bin-order: $(SEQ_DIR)/bin-order-bad.patch $(SOURCE_RTL)
	$(call seq_lemma,bin-order-bad,$<)
	$(call seq_bin_layer,bin-order-bad)
	$(call seq_run,bin-order-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/bin-order-bad/run.log

# The bank loads flush_line and flush_entry only into its port registers,
# enabled by flush_valid, so the mutant scope compares the entry at a bank's
# pins only while flush_valid is high. This checks that load structure on
# the bank's netlist after elaboration, and the bad input is a bank that
# also loads in the cycle after an entry.
BANK_LOADS_MACROS := $(SOURCE_ROOT)/tb/macros/fakeram7_64x28.sv $(SOURCE_ROOT)/tb/macros/fakeram_256x128.sv

# $(call bank_loads,NAME,TREE)
define bank_loads
mkdir -p $(SEQ_BUILD)/$(1)
yosys -q -l $(SEQ_BUILD)/$(1)/yosys.log -p 'read_slang --ignore-assertions $(addprefix $(2)/,$(BANK_RTL_FILES)) $(BANK_LOADS_MACROS) --top txc_bank; prep -flatten -top txc_bank; opt_dff; opt_clean; write_json $(SEQ_BUILD)/$(1)/bank.json'
python3 $(SEQ_DIR)/port_loads.py $(SEQ_BUILD)/$(1)/bank.json --top txc_bank --data flush_line flush_entry --enable flush_valid \
	> $(SEQ_BUILD)/$(1)/check.log 2>&1; echo "exit $$?" >> $(SEQ_BUILD)/$(1)/check.log
tail -n 4 $(SEQ_BUILD)/$(1)/check.log
endef

mutant-bank-loads: $(SOURCE_RTL)
	rm -rf $(SEQ_BUILD)/bank-loads
	$(call bank_loads,bank-loads,$(SOURCE_ROOT))
	grep -q '^exit 0$$' $(SEQ_BUILD)/bank-loads/check.log

mutant-bank-loads-bad: $(SEQ_DIR)/bank-loads-bad.patch $(SOURCE_RTL)
	rm -rf $(SEQ_BUILD)/bank-loads-bad && mkdir -p $(SEQ_BUILD)/bank-loads-bad/src
	cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/bank-loads-bad/src/
	patch -d $(SEQ_BUILD)/bank-loads-bad/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $<
	$(call bank_loads,bank-loads-bad,$(SEQ_BUILD)/bank-loads-bad/src)
	grep -q '^exit 1$$' $(SEQ_BUILD)/bank-loads-bad/check.log
	grep -q 'which flush_valid does not enable' $(SEQ_BUILD)/bank-loads-bad/check.log

# Fragment conservation runs (draws 2, 0 and 4, 27)

# Each unit on a fragment's path from the split unit to the tracker's release
# inputs has a run of its own that proves it gives no more fragments of a
# symbolic tracker entry than it takes. Together they prove the release rule
# that the tracker scope of top-s2-0 and top-s4-27 assumes.
.PHONY: mutant-cons mutant-cons-bad

mutant-cons: mutant-cons-lanes mutant-cons-bins mutant-cons-rsp mutant-cons-bank
mutant-cons-bad: mutant-cons-lanes-bad mutant-cons-bins-bad mutant-cons-rsp-bad mutant-cons-bank-bad

include tests/mutants/cons-lanes.mk
include tests/mutants/cons-bins.mk
include tests/mutants/cons-credit.mk
include tests/mutants/cons-rsp.mk
include tests/mutants/cons-bank.mk
