# Bank counts, outside CI

# mutant-cons-bank proves on bank 0, clocked through the clock
# control's gate, that the bank gives no more fragments of a tracker entry
# than it takes, with the reset facts that the chain of unit runs needs. The
# bad runs are copies of the bank or the clock control that break the count,
# and the scope without each credit rule. They run as bounded checks of the
# claims alone and pass only when a counterexample is found.

CONS_BANK_RTL := $(filter-out txc_pkg.sv,$(notdir $(BANK_RTL_FILES))) txc_clock_ctl.sv txc_clock_gate.sv txc_reset_sync.sv
CONS_BANK_MODELS := tb/cells/icg_asap7.sv $(SEQ_DIR)/sram_free.sv
CONS_BANK_DEPTH := 4
CONS_BANK_BAD_DEPTH := 36
CONS_BANK_RULE_DEPTH := 64
CONS_BANK_SKIP := 62
CONS_BANK_PATCHES := head kill gate
CONS_BANK_RULES := flush landing

# The bank's data path beyond the fragment bits only widens the solver's
# problem, so flip-flops and muxes are split into bits and the unused ones
# removed after the clocks are modelled.
CONS_BANK_PRUNE := opt_clean\nsimplemap t:$$dff\nsplitcells\nopt_clean\nsplitcells\nopt_clean\nsplitcells\nopt_clean

.PHONY: mutant-cons-bank mutant-cons-bank-bad $(addprefix mutant-cons-bank-bad-,$(CONS_BANK_PATCHES) $(CONS_BANK_RULES))

mutant-seq: mutant-cons-bank
mutant-seq-bad: mutant-cons-bank-bad
mutant-cons-bank-bad: $(addprefix mutant-cons-bank-bad-,$(CONS_BANK_PATCHES) $(CONS_BANK_RULES))

# $(call cons_bank_scope,NAME,PATCH): the scope's folder, with PATCH applied
# to its copy of the RTL when given
define cons_bank_scope
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/src
cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/$(1)/src/
$(if $(2),patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(2))
cat $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(CONS_BANK_RTL)) $(CONS_BANK_MODELS) > $(SEQ_BUILD)/$(1)/right.sv
: > $(SEQ_BUILD)/$(1)/mutated.sv
cp $(SOURCE_ROOT)/rtl/txc_pkg.sv $(SEQ_DIR)/cons_bank.sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/cons_bank/g; s/@DEPTH@/$(CONS_BANK_DEPTH)/g; s/^prep -flatten/setundef -undriven -anyseq\n&/; /^formalff/a $(CONS_BANK_PRUNE)' \
	$(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call cons_bank_bounded,NAME,DEPTH,DEFINES): a bounded check of the claims alone
define cons_bank_bounded
sed -i 's/^mode prove/mode bmc/; s/^depth .*/depth $(2)/; /^smtbmc yices/d; s/^abc pdr/abc bmc3/; s/^read_slang --ignore-assertions/& -D CLAIMS_ONLY $(3)/' \
	$(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call cons_bank_deep,NAME,DEFINES): one bounded query at the last steps.
# The claims' flag is sticky, so checking only from CONS_BANK_SKIP on still
# finds every earlier failure, and the solver is spared the unsatisfiable
# queries of the shallower steps.
define cons_bank_deep
sed -i 's/^mode prove/mode bmc\nskip $(CONS_BANK_SKIP)/; s/^depth .*/depth $(CONS_BANK_RULE_DEPTH)/; /^abc pdr/d; s/^read_slang --ignore-assertions/& -D CLAIMS_ONLY $(2)/' \
	$(SEQ_BUILD)/$(1)/scope.sby
endef

# PDR was seen not to end on this scope within the induction's time, so the
# proof runs k-induction alone.
mutant-cons-bank: $(SOURCE_RTL)
	$(call cons_bank_scope,cons-bank,)
	sed -i '/^abc pdr/d' $(SEQ_BUILD)/cons-bank/scope.sby
	$(call seq_run,cons-bank,PASS)

$(addprefix mutant-cons-bank-bad-,$(CONS_BANK_PATCHES)): mutant-cons-bank-bad-%: $(SEQ_DIR)/cons-bank-%-bad.patch $(SOURCE_RTL)
	$(call cons_bank_scope,cons-bank-$*-bad,$<)
	$(call cons_bank_bounded,cons-bank-$*-bad,$(CONS_BANK_BAD_DEPTH),)
	$(call seq_run,cons-bank-$*-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bank-$*-bad/run.log

mutant-cons-bank-bad-flush: $(SOURCE_RTL)
	$(call cons_bank_scope,cons-bank-flush-bad,)
	$(call cons_bank_deep,cons-bank-flush-bad,-D WITHOUT_FLUSH_RULE -D NARROW)
	$(call seq_run,cons-bank-flush-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bank-flush-bad/run.log

mutant-cons-bank-bad-landing: $(SOURCE_RTL)
	$(call cons_bank_scope,cons-bank-landing-bad,)
	$(call cons_bank_deep,cons-bank-landing-bad,-D WITHOUT_LANDING_RULE -D NARROW)
	$(call seq_run,cons-bank-landing-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bank-landing-bad/run.log
