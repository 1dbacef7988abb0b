# Credit rules at the bank pins

# mutant-cons-credit-flush proves that the flush streams and the flush routes
# keep every bank's flush rule (0 to BANK_IN_DEPTH entries owed), and
# mutant-cons-credit-landing that the response lanes and the response routes
# keep every bank's landing rule (never more credits than responses), with
# the response clock rising at every edge at which a credit is returned. The
# bank's side of each rule is assumed at its pins. Each bad input must fail
# with a counterexample.

CONS_CREDIT_FLUSH_RTL := txc_flush.sv txc_route.sv txc_clock_ctl.sv txc_clock_gate.sv txc_reset_sync.sv
CONS_CREDIT_LANDING_RTL := txc_rsp.sv txc_route.sv txc_clock_ctl.sv txc_clock_gate.sv txc_reset_sync.sv
CONS_CREDIT_DEPTH ?= 8

.PHONY: mutant-cons-credit mutant-cons-credit-bad mutant-cons-credit-flush mutant-cons-credit-landing \
	mutant-cons-credit-flush-bad mutant-cons-credit-rule-bad mutant-cons-credit-landing-bad mutant-cons-credit-gate-bad

mutant-cons: mutant-cons-credit
mutant-cons-bad: mutant-cons-credit-bad
mutant-cons-credit: mutant-cons-credit-flush mutant-cons-credit-landing
mutant-cons-credit-bad: mutant-cons-credit-flush-bad mutant-cons-credit-rule-bad mutant-cons-credit-landing-bad \
	mutant-cons-credit-gate-bad

# $(call cons_credit_scope,NAME,CORE,RTL,MODELS,PATCH,DEFINES): the run's
# folder, with the RTL patched by PATCH and the core read with DEFINES
define cons_credit_scope
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/src
cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/$(1)/src/
$(if $(5),patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(5))
cat $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(3)) tb/cells/icg_asap7.sv $(4) > $(SEQ_BUILD)/$(1)/right.sv
: > $(SEQ_BUILD)/$(1)/mutated.sv
cp $(SOURCE_ROOT)/rtl/txc_pkg.sv $(SEQ_DIR)/$(2).sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/$(2)/g; s/@DEPTH@/$(CONS_CREDIT_DEPTH)/g; $(if $(6),s/^read_slang --ignore-assertions/& $(6)/)' \
	$(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call cons_credit_run,NAME,STATUS): as seq_run, outside make's jobserver
define cons_credit_run
cd $(SEQ_BUILD)/$(1) && { env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL /usr/bin/time -f 'elapsed %e s' timeout $(SEQ_TIMEOUT) sby -f scope.sby > run.log 2>&1; echo "exit $$?" >> run.log; }
tail -n 12 $(SEQ_BUILD)/$(1)/run.log
grep -q 'DONE ($(2), rc=' $(SEQ_BUILD)/$(1)/run.log
$(if $(filter FAIL,$(2)),grep -q 'counterexample trace' $(SEQ_BUILD)/$(1)/run.log)
endef

mutant-cons-credit-flush: $(SOURCE_RTL)
	$(call cons_credit_scope,cons-credit-flush,cons_credit_flush,$(CONS_CREDIT_FLUSH_RTL),,,)
	$(call cons_credit_run,cons-credit-flush,PASS)

mutant-cons-credit-landing: $(SOURCE_RTL)
	$(call cons_credit_scope,cons-credit-landing,cons_credit_landing,$(CONS_CREDIT_LANDING_RTL),$(SEQ_DIR)/bank_pins.sv,,)
	$(call cons_credit_run,cons-credit-landing,PASS)

# Bad inputs, checked on the claims alone: a flush unit whose credit counter
# starts at 9, the flush run without the bank's credit rule, a response unit
# that returns a credit for an empty head, and a clock control whose response
# gate term leaves out rsp_busy. Their counterexamples are longer than the
# proofs' depth, so the base case searches deeper.
CONS_CREDIT_BAD := mutant-cons-credit-flush-bad mutant-cons-credit-rule-bad mutant-cons-credit-landing-bad \
	mutant-cons-credit-gate-bad

$(CONS_CREDIT_BAD): CONS_CREDIT_DEPTH := 32

mutant-cons-credit-flush-bad: $(SEQ_DIR)/cons-credit-flush-bad.patch $(SOURCE_RTL)
	$(call cons_credit_scope,cons-credit-flush-bad,cons_credit_flush,$(CONS_CREDIT_FLUSH_RTL),,$<,-D CLAIMS_ONLY)
	$(call cons_credit_run,cons-credit-flush-bad,FAIL)

mutant-cons-credit-rule-bad: $(SOURCE_RTL)
	$(call cons_credit_scope,cons-credit-rule-bad,cons_credit_flush,$(CONS_CREDIT_FLUSH_RTL),,,-D CLAIMS_ONLY -D WITHOUT_BANK_CREDIT_RULE)
	$(call cons_credit_run,cons-credit-rule-bad,FAIL)

mutant-cons-credit-landing-bad: $(SEQ_DIR)/cons-credit-landing-bad.patch $(SOURCE_RTL)
	$(call cons_credit_scope,cons-credit-landing-bad,cons_credit_landing,$(CONS_CREDIT_LANDING_RTL),$(SEQ_DIR)/bank_pins.sv,$<,-D CLAIMS_ONLY)
	$(call cons_credit_run,cons-credit-landing-bad,FAIL)

mutant-cons-credit-gate-bad: $(SEQ_DIR)/cons-credit-gate-bad.patch $(SOURCE_RTL)
	$(call cons_credit_scope,cons-credit-gate-bad,cons_credit_landing,$(CONS_CREDIT_LANDING_RTL),$(SEQ_DIR)/bank_pins.sv,$<,-D CLAIMS_ONLY)
	$(call cons_credit_run,cons-credit-gate-bad,FAIL)
