# Latency and four-state reset checks of txc_top

PYTHON ?= python3
BUILD ?= build
CHECKS_BUILD = $(BUILD)/checks

.PHONY: check-latency check-latency-bad check-reset-x check-reset-x-bad

# Verilator, or the simulator with SIM=NAME
check-latency:
	$(PYTHON) scripts/check_latency.py --build $(CHECKS_BUILD)/latency $(if $(SIM),--sim $(SIM))

# A limit below the design's own latency must fail, and on the limit.
check-latency-bad:
	@out=$$($(PYTHON) scripts/check_latency.py --build $(CHECKS_BUILD)/latency --limit 9 $(if $(SIM),--sim $(SIM))); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q 'over the limit of 9'

# The simulator only, since Verilator has no unknown values
check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --build $(CHECKS_BUILD)/reset_x $(if $(SIM),--sim $(SIM))

# A copy of txc_ctl without the reset of its ack flop must fail on ctl_ack.
check-reset-x-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	sed '/if (!rst_n) begin/{n;/ack_q <= 1.b0;/d;}' rtl/txc_ctl.sv > $(CHECKS_BUILD)/bad/txc_ctl.sv
	! cmp -s rtl/txc_ctl.sv $(CHECKS_BUILD)/bad/txc_ctl.sv
	@out=$$($(PYTHON) scripts/check_reset_x.py --build $(CHECKS_BUILD)/reset_x_bad $(if $(SIM),--sim $(SIM)) \
		--replace rtl/txc_ctl.sv=$(CHECKS_BUILD)/bad/txc_ctl.sv); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q 'ctl_ack: unknown'
