# Bins and flush counts

# No run of this part may give out more fragments of a tracker entry than
# the bins unit took. mutant-cons-bins-write proves it of the write path
# (bins unit and bin store), and mutant-cons-bins-slot of each register
# file row and the flush streams, for a symbolic entry and row. The bad
# inputs break the write path or the flush streams and must fail.

CONS_BINS_RTL_WRITE := txc_bin.sv txc_bin_store.sv txc_sram_bin.sv
CONS_BINS_RTL_SLOT := txc_bin.sv txc_bin_store.sv txc_sram_bin.sv txc_flush.sv txc_clock_ctl.sv txc_clock_gate.sv
CONS_BINS_MODELS := tb/cells/icg_asap7.sv $(SEQ_DIR)/bin_facts.sv $(SEQ_DIR)/cons_bins_regfile.sv

.PHONY: mutant-cons-bins mutant-cons-bins-write mutant-cons-bins-slot mutant-cons-bins-bad-store \
	mutant-cons-bins-bad-flush

mutant-cons-bins: mutant-cons-bins-write mutant-cons-bins-slot mutant-cons-bins-bad-store mutant-cons-bins-bad-flush

# $(call cons_bins_scope,NAME,CORE,SOURCES,PATCH): one copy of SOURCES from
# release 1.3, patched when PATCH is given, with the register file model's
# free words and watched row made inputs of the run
define cons_bins_scope
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/src
cp -r $(R13_SRC)/rtl $(SEQ_BUILD)/$(1)/src/
$(if $(4),patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(4))
cat $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(3)) $(CONS_BINS_MODELS) > $(SEQ_BUILD)/$(1)/right.sv
: > $(SEQ_BUILD)/$(1)/mutated.sv
cp $(R13_SRC)/rtl/txc_pkg.sv $(SEQ_DIR)/$(2).sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/$(2)/g; s/@DEPTH@/$(cons_bins_depth_$(2))/g; s/^prep -flatten/setundef -undriven -anyseq\nprep -flatten/' \
	$(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call cons_bins_run,NAME,STATUS): as seq_run, out of make's jobserver
define cons_bins_run
cd $(SEQ_BUILD)/$(1) && { env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL /usr/bin/time -f 'elapsed %e s' timeout $(SEQ_TIMEOUT) sby -f scope.sby > run.log 2>&1; echo "exit $$?" >> run.log; }
tail -n 12 $(SEQ_BUILD)/$(1)/run.log
grep -q 'DONE ($(2), rc=' $(SEQ_BUILD)/$(1)/run.log
endef

# The write path runs on the bins clock as its only clock.
cons_bins_depth_cons_bins_write := 2
cons_bins_depth_cons_bins_slot := 4

define cons_bins_one_clock
sed -i '/^multiclock on/d' $(SEQ_BUILD)/$(1)/scope.sby
endef

mutant-cons-bins-write: $(R13_SRC)/.patched
	$(call cons_bins_scope,cons-bins-write,cons_bins_write,$(CONS_BINS_RTL_WRITE),)
	$(call cons_bins_one_clock,cons-bins-write)
	$(call cons_bins_run,cons-bins-write,PASS)

mutant-cons-bins-slot: $(R13_SRC)/.patched
	$(call cons_bins_scope,cons-bins-slot,cons_bins_slot,$(CONS_BINS_RTL_SLOT),)
	$(call cons_bins_run,cons-bins-slot,PASS)

# bad inputs
mutant-cons-bins-bad-store: $(SEQ_DIR)/cons-bins-store-bad.patch $(R13_SRC)/.patched
	$(call cons_bins_scope,cons-bins-store-bad,cons_bins_write,$(CONS_BINS_RTL_WRITE),$<)
	$(call cons_bins_one_clock,cons-bins-store-bad)
	$(call cons_bins_run,cons-bins-store-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bins-store-bad/run.log

mutant-cons-bins-bad-flush: $(SEQ_DIR)/cons-bins-flush-bad.patch $(R13_SRC)/.patched
	$(call cons_bins_scope,cons-bins-flush-bad,cons_bins_slot,$(CONS_BINS_RTL_SLOT),$<)
	$(call cons_bins_run,cons-bins-flush-bad,FAIL)
	grep -q 'counterexample trace' $(SEQ_BUILD)/cons-bins-flush-bad/run.log
