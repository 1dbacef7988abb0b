# Fragment tracker counts: split unit and tracker

# mutant-cons-lanes-count proves, for a symbolic tracker entry, that its count
# equals the fragments that the split unit still holds or has to issue plus
# those it gave less the releases, and from that the tracker's release checks
# (e). It also proves that the lanes clock rises at every clk edge at which
# the split unit allocates or offers a tile. mutant-cons-lanes-lod proves the
# lane unit's busy term that the count run assumes. Each bad input must fail
# with a counterexample.

CONS_LANES_RTL := txc_split.sv txc_tracker.sv txc_clock_ctl.sv txc_clock_gate.sv txc_reset_sync.sv
CONS_LANES_LOD_RTL := txc_lod.sv txc_sram_desc.sv
CONS_LANES_DEPTH ?= 6

.PHONY: mutant-cons-lanes mutant-cons-lanes-bad mutant-cons-lanes-count mutant-cons-lanes-count-a1 mutant-cons-lanes-lod \
	mutant-cons-lanes-split-bad mutant-cons-lanes-release-bad mutant-cons-lanes-gate-bad \
	mutant-cons-lanes-footprint-bad mutant-cons-lanes-lod-bad

mutant-cons-lanes: mutant-cons-lanes-count mutant-cons-lanes-count-a1 mutant-cons-lanes-lod
mutant-cons-lanes-bad: mutant-cons-lanes-split-bad mutant-cons-lanes-release-bad mutant-cons-lanes-gate-bad \
	mutant-cons-lanes-footprint-bad mutant-cons-lanes-lod-bad

# $(call cons_lanes_scope,NAME,CORE,RTL,PATCH,DEFINES): the run's folder, with
# the RTL patched by PATCH and the core read with DEFINES when given
define cons_lanes_scope
rm -rf $(SEQ_BUILD)/$(1) && mkdir -p $(SEQ_BUILD)/$(1)/src
cp -r $(SOURCE_ROOT)/rtl $(SEQ_BUILD)/$(1)/src/
$(if $(4),patch -d $(SEQ_BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(4))
cat $(addprefix $(SEQ_BUILD)/$(1)/src/rtl/,$(3)) tb/cells/icg_asap7.sv > $(SEQ_BUILD)/$(1)/right.sv
: > $(SEQ_BUILD)/$(1)/mutated.sv
cp $(SOURCE_ROOT)/rtl/txc_pkg.sv $(SEQ_DIR)/$(2).sv $(SEQ_DIR)/scope_check.sv $(SEQ_BUILD)/$(1)/
sed 's/@CORE@/$(2)/g; s/@DEPTH@/$(CONS_LANES_DEPTH)/g; $(if $(5),s/^read_slang --ignore-assertions/& $(5)/)' \
	$(SEQ_DIR)/scope.sby > $(SEQ_BUILD)/$(1)/scope.sby
endef

# $(call cons_lanes_run,NAME,STATUS): as seq_run, outside make's jobserver
define cons_lanes_run
cd $(SEQ_BUILD)/$(1) && { env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL /usr/bin/time -f 'elapsed %e s' timeout $(SEQ_TIMEOUT) sby -f scope.sby > run.log 2>&1; echo "exit $$?" >> run.log; }
tail -n 12 $(SEQ_BUILD)/$(1)/run.log
grep -q 'DONE ($(2), rc=' $(SEQ_BUILD)/$(1)/run.log
$(if $(filter FAIL,$(2)),grep -q 'counterexample trace' $(SEQ_BUILD)/$(1)/run.log)
endef

mutant-cons-lanes-count: $(SOURCE_RTL)
	$(call cons_lanes_scope,cons-lanes-count,cons_lanes,$(CONS_LANES_RTL),,)
	$(call cons_lanes_run,cons-lanes-count,PASS)

# The count run without (A2), which (A1) at reset edges already gives
mutant-cons-lanes-count-a1: $(SOURCE_RTL)
	$(call cons_lanes_scope,cons-lanes-count-a1,cons_lanes,$(CONS_LANES_RTL),,-D WITHOUT_RELEASE_AFTER_RESET)
	$(call cons_lanes_run,cons-lanes-count-a1,PASS)

# The descriptor macro's read word is left undriven and made free.
mutant-cons-lanes-lod: $(SOURCE_RTL)
	$(call cons_lanes_scope,cons-lanes-lod,cons_lanes_lod,$(CONS_LANES_LOD_RTL),,)
	$(call seq_free_words,cons-lanes-lod)
	$(call cons_lanes_run,cons-lanes-lod,PASS)

# Bad inputs: a split unit that keeps a tile after its pop, the count run
# without (A1), a clock control whose lanes term leaves out lane_busy, the
# count run without the lane unit's busy term, and a lane unit whose busy
# term leaves out its output register. The count run's bad inputs are checked
# on the claims alone.
mutant-cons-lanes-split-bad: $(SEQ_DIR)/cons-lanes-split-bad.patch $(SOURCE_RTL)
	$(call cons_lanes_scope,cons-lanes-split-bad,cons_lanes,$(CONS_LANES_RTL),$<,-D CLAIMS_ONLY)
	$(call cons_lanes_run,cons-lanes-split-bad,FAIL)

mutant-cons-lanes-release-bad: $(SOURCE_RTL)
	$(call cons_lanes_scope,cons-lanes-release-bad,cons_lanes,$(CONS_LANES_RTL),,-D CLAIMS_ONLY -D WITHOUT_RELEASE_BOUND)
	$(call cons_lanes_run,cons-lanes-release-bad,FAIL)

mutant-cons-lanes-gate-bad: $(SEQ_DIR)/cons-lanes-gate-bad.patch $(SOURCE_RTL)
	$(call cons_lanes_scope,cons-lanes-gate-bad,cons_lanes,$(CONS_LANES_RTL),$<,-D CLAIMS_ONLY)
	$(call cons_lanes_run,cons-lanes-gate-bad,FAIL)

mutant-cons-lanes-footprint-bad: $(SOURCE_RTL)
	$(call cons_lanes_scope,cons-lanes-footprint-bad,cons_lanes,$(CONS_LANES_RTL),,-D CLAIMS_ONLY -D WITHOUT_FOOTPRINT_BUSY)
	$(call cons_lanes_run,cons-lanes-footprint-bad,FAIL)

mutant-cons-lanes-lod-bad: $(SEQ_DIR)/cons-lanes-lod-bad.patch $(SOURCE_RTL)
	$(call cons_lanes_scope,cons-lanes-lod-bad,cons_lanes_lod,$(CONS_LANES_LOD_RTL),$<,)
	$(call seq_free_words,cons-lanes-lod-bad)
	$(call cons_lanes_run,cons-lanes-lod-bad,FAIL)
