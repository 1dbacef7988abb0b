# Bins and flush counts

# The bins unit, bin store and flush streams give out no more fragments of a
# tracker entry than the bins unit took. mutant-cons-bins-write proves it of
# the write path (bins unit and bin store) together with facts on which
# slots of a bin are written, and mutant-cons-bins-fill the rest of those
# facts. mutant-cons-bins-slot proves, for a symbolic register file row,
# that the flush streams give out each word written to it at most once.
# The bad inputs break the write path or the flush streams and must fail.

CONS_BINS_RTL_WRITE := txc_bin.sv txc_bin_store.sv txc_sram_bin.sv
CONS_BINS_RTL_SLOT := txc_bin.sv txc_bin_store.sv txc_sram_bin.sv txc_flush.sv txc_clock_ctl.sv txc_clock_gate.sv
CONS_BINS_MODELS := tb/cells/icg_asap7.sv $(SEQ_DIR)/bin_facts.sv $(SEQ_DIR)/cons_bins_facts.sv $(SEQ_DIR)/cons_bins_regfile.sv

.PHONY: mutant-cons-bins mutant-cons-bins-bad mutant-cons-bins-write mutant-cons-bins-fill mutant-cons-bins-slot \
	mutant-cons-bins-bad-store mutant-cons-bins-bad-lines mutant-cons-bins-bad-fill mutant-cons-bins-bad-flush \
	mutant-cons-bins-bad-gates

mutant-cons-bins: mutant-cons-bins-write mutant-cons-bins-fill mutant-cons-bins-slot
mutant-cons-bins-bad: mutant-cons-bins-bad-store mutant-cons-bins-bad-lines mutant-cons-bins-bad-fill mutant-cons-bins-bad-flush \
	mutant-cons-bins-bad-gates

# $(call cons_bins_scope,NAME,CORE,SOURCES,PATCH): one copy of SOURCES from
# the RTL, patched when PATCH is given, with the register file model's
# free words and watched row made inputs of the run
define cons_bins_scope
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/src
cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/$(1)/src/
$(if $(4),patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(4))
cat $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(3)) $(CONS_BINS_MODELS) > $(SEQ_BUILD)/$(1)/right.sv
: > $(SEQ_BUILD)/$(1)/mutated.sv
cp $(SOURCE_ROOT)/rtl/txc_pkg.sv $(SEQ_DIR)/$(2).sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/$(2)/g; s/@DEPTH@/$(cons_bins_depth_$(2))/g; s/^prep -flatten/setundef -undriven -anyseq\nprep -flatten/' \
	$(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call cons_bins_run,NAME,STATUS): as seq_run, out of make's jobserver
define cons_bins_run
cd $(SEQ_BUILD)/$(1) && { env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL /usr/bin/time -f 'elapsed %e s' timeout $(SEQ_TIMEOUT) sby -f scope.sby > run.log 2>&1; echo "exit $$?" >> run.log; }
tail -n 12 $(SEQ_BUILD)/$(1)/run.log
grep -q 'DONE ($(2), rc=' $(SEQ_BUILD)/$(1)/run.log
endef

cons_bins_depth_cons_bins_write := 2
cons_bins_depth_cons_bins_slot := 4

# The write path runs on the bins clock as its only clock. Its facts are
# proved in two layers, each run checking the facts set in CHECKED and
# assuming those in ASSUMED (bits of cons_bins_facts' hold). These runs use
# Z3 for k-induction, because Yices gave no answer within minutes on the
# induction step of the open bins' lines, where Z3 needs seconds.
# $(call cons_bins_one_clock,NAME,CHECKED,ASSUMED)
define cons_bins_one_clock
sed -i "/^multiclock on/d; s/^smtbmc yices/smtbmc z3/; s/^read_slang --ignore-assertions/& -D FACTS_CHECKED=6'h$(2) -D FACTS_ASSUMED=6'h$(3)/" \
	$(SEQ_BUILD)/$(1)/scope.sby
endef

mutant-cons-bins-write: $(SOURCE_RTL)
	$(call cons_bins_scope,cons-bins-write,cons_bins_write,$(CONS_BINS_RTL_WRITE),)
	$(call cons_bins_one_clock,cons-bins-write,07,00)
	$(call cons_bins_run,cons-bins-write,PASS)

mutant-cons-bins-fill: $(SOURCE_RTL)
	$(call cons_bins_scope,cons-bins-fill,cons_bins_write,$(CONS_BINS_RTL_WRITE),)
	$(call cons_bins_one_clock,cons-bins-fill,38,07)
	$(call cons_bins_run,cons-bins-fill,PASS)

mutant-cons-bins-slot: $(SOURCE_RTL)
	$(call cons_bins_scope,cons-bins-slot,cons_bins_slot,$(CONS_BINS_RTL_SLOT),)
	$(call cons_bins_run,cons-bins-slot,PASS)

# bad inputs
mutant-cons-bins-bad-store: $(SEQ_DIR)/cons-bins-store-bad.patch $(SOURCE_RTL)
	$(call cons_bins_scope,cons-bins-store-bad,cons_bins_write,$(CONS_BINS_RTL_WRITE),$<)
	$(call cons_bins_one_clock,cons-bins-store-bad,07,00)
	$(call cons_bins_run,cons-bins-store-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bins-store-bad/run.log

mutant-cons-bins-bad-lines: $(SEQ_DIR)/cons-bins-lines-bad.patch $(SOURCE_RTL)
	$(call cons_bins_scope,cons-bins-lines-bad,cons_bins_write,$(CONS_BINS_RTL_WRITE),$<)
	$(call cons_bins_one_clock,cons-bins-lines-bad,07,00)
	$(call cons_bins_run,cons-bins-lines-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bins-lines-bad/run.log

mutant-cons-bins-bad-fill: $(SEQ_DIR)/cons-bins-fill-bad.patch $(SOURCE_RTL)
	$(call cons_bins_scope,cons-bins-fill-bad,cons_bins_write,$(CONS_BINS_RTL_WRITE),$<)
	$(call cons_bins_one_clock,cons-bins-fill-bad,38,07)
	$(call cons_bins_run,cons-bins-fill-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bins-fill-bad/run.log

# The flush side's bad inputs run as a bounded check of the claims alone,
# deep enough to take a bin and read past its last slot.
CONS_BINS_BAD_DEPTH := 28

# $(call cons_bins_claims,NAME,DEFINES)
define cons_bins_claims
sed -i 's/^mode prove/mode bmc/; s/^depth .*/depth $(CONS_BINS_BAD_DEPTH)/; /^abc pdr/d; s/^read_slang --ignore-assertions/& -D CLAIMS_ONLY$(2)/' \
	$(SEQ_BUILD)/$(1)/scope.sby
endef

mutant-cons-bins-bad-flush: $(SEQ_DIR)/cons-bins-flush-bad.patch $(SOURCE_RTL)
	$(call cons_bins_scope,cons-bins-flush-bad,cons_bins_slot,$(CONS_BINS_RTL_SLOT),$<)
	$(call cons_bins_claims,cons-bins-flush-bad,)
	$(call cons_bins_run,cons-bins-flush-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bins-flush-bad/run.log

# The slot scope keeps the real clock control, so the gate lemma holds in it
# and leaving the lemma out alone changes nothing. This bad input also takes
# bin_busy out of the bins gate term (seq/flush-gates-bad.patch).
mutant-cons-bins-bad-gates: $(SEQ_DIR)/flush-gates-bad.patch $(SOURCE_RTL)
	$(call cons_bins_scope,cons-bins-gates-bad,cons_bins_slot,$(CONS_BINS_RTL_SLOT),$<)
	$(call cons_bins_claims,cons-bins-gates-bad, -D WITHOUT_GATES)
	$(call cons_bins_run,cons-bins-gates-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bins-gates-bad/run.log
