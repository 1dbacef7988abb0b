# Fragment counts on the response side

# Each run takes a symbolic tracker entry and proves that a unit gives no more
# fragments of it than it takes since its last reset edge. The route runs
# take one route register alone, and the response run takes txc_rsp behind
# its four response routes, with the clock control and every bank's response
# pins under the bank's pin contract. The bad runs pass only when SymbiYosys
# finds a counterexample.

CONS_RSP_ROUTES := flush response
CONS_RSP_BAD := pointer gate-busy reset

cons_defines_flush :=
cons_defines_response := -D ROUTE_RESPONSE

# A bad run checks only the claims, so that its counterexample ends in a
# broken claim and not in an auxiliary invariant. PDR found none for the gate
# without rsp_busy in half an hour, so that run is a bounded search with
# ABC's bmc3 instead, which finds one at step 23.
CONS_RSP_CLAIMS := -D CLAIMS_ONLY
CONS_RSP_BMC_DEPTH := 30

CONS_RSP_RTL := txc_rsp.sv txc_route.sv txc_clock_ctl.sv txc_clock_gate.sv txc_reset_sync.sv
CONS_RSP_MODELS := tb/cells/icg_asap7.sv $(SEQ_DIR)/bank_pins.sv
CONS_RSP_DEPTH ?= 4

# $(call cons_scope,NAME,CORE,RTL,MODELS,DEPTH,DEFINES,PATCH)
define cons_scope
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/src
cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/$(1)/src/
$(if $(7),patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(7))
cat $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(3)) $(4) > $(SEQ_BUILD)/$(1)/right.sv
: > $(SEQ_BUILD)/$(1)/mutated.sv
cp $(SOURCE_ROOT)/rtl/txc_pkg.sv $(SEQ_DIR)/$(2).sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/$(2)/g; s/@DEPTH@/$(5)/g; s/^read_slang --ignore-assertions/& $(6)/' $(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call cons_bmc,NAME): a bounded search with ABC in place of the proof
define cons_bmc
sed -i 's/^mode prove/mode bmc/; s/^depth .*/depth $(CONS_RSP_BMC_DEPTH)/; s/^smtbmc yices/abc bmc3/; /^abc pdr/d' $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call cons_fails,NAME): the run ends with a counterexample
define cons_fails
$(call seq_run,$(1),FAIL)
grep -q 'counterexample trace' $(SEQ_BUILD)/$(1)/run.log
endef

.PHONY: mutant-cons-rsp mutant-cons-rsp-bad mutant-cons-rsp-count mutant-cons-route-bad \
	$(addprefix mutant-cons-route-,$(CONS_RSP_ROUTES)) $(addprefix mutant-cons-rsp-bad-,$(CONS_RSP_BAD))

mutant-cons-rsp: $(addprefix mutant-cons-route-,$(CONS_RSP_ROUTES)) mutant-cons-rsp-count
mutant-cons-rsp-bad: mutant-cons-route-bad $(addprefix mutant-cons-rsp-bad-,$(CONS_RSP_BAD))

$(addprefix mutant-cons-route-,$(CONS_RSP_ROUTES)): mutant-cons-route-%: $(SOURCE_RTL)
	$(call cons_scope,cons-route-$*,cons_route,txc_route.sv txc_clock_gate.sv,tb/cells/icg_asap7.sv,2,$(cons_defines_$*))
	$(call seq_run,cons-route-$*,PASS)

# a response route whose valid stays high for two cycles
mutant-cons-route-bad: $(SEQ_DIR)/cons-rsp-route-bad.patch $(SOURCE_RTL)
	$(call cons_scope,cons-route-bad,cons_route,txc_route.sv txc_clock_gate.sv,tb/cells/icg_asap7.sv,2,$(cons_defines_response) $(CONS_RSP_CLAIMS),$<)
	$(call cons_fails,cons-route-bad)

mutant-cons-rsp-count: $(SOURCE_RTL)
	$(call cons_scope,cons-rsp-count,cons_rsp,$(CONS_RSP_RTL),$(CONS_RSP_MODELS),$(CONS_RSP_DEPTH))
	$(call seq_run,cons-rsp-count,PASS)

$(addprefix mutant-cons-rsp-bad-,$(CONS_RSP_BAD)): mutant-cons-rsp-bad-%: $(SEQ_DIR)/cons-rsp-%-bad.patch $(SOURCE_RTL)
	$(call cons_scope,cons-rsp-bad-$*,cons_rsp,$(CONS_RSP_RTL),$(CONS_RSP_MODELS),$(CONS_RSP_DEPTH),$(CONS_RSP_CLAIMS),$<)
	$(if $(filter gate-busy,$*),$(call cons_bmc,cons-rsp-bad-$*))
	$(call cons_fails,cons-rsp-bad-$*)
