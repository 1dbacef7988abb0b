# Murphi models, checked with rumur

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_NAMES ?= txc_l2_protocol txc_bank_pipeline
MODEL_RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_TIMEOUT ?= 300

MODEL_BINS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model

# A run passes only if the verifier exits 0 within the time limit and its
# summary says that no error was found, so a crash or a cut-off run fails.
model: $(MODEL_BINS)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: no result after $(MODEL_TIMEOUT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found\.' $$log; then \
	    grep -A3 'error trace for the error' $$log; \
	    echo "model $$name: failed (exit $$status), see $$log"; exit 1; \
	  fi; \
	  echo "model $$name: passed in $$seconds s, $$(grep 'states,' $$log | sed 's/^[[:space:]]*//')"; \
	done

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BINS:=.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<
