# Own checks of txc_top: latency and four-state reset of the RTL, and the
# targets of the routed layouts that the sign-off command does not measure

PYTHON ?= python3
BUILD ?= build
CHECKS_BUILD = $(BUILD)/checks

# Sign-off runs whose parasitics the layout checks read
TOP_RUN ?= $(BUILD)/signoff/txc_top_1200
BANK_RUN ?= $(BUILD)/signoff/txc_bank_1200
SIGNOFF_RUNS = --top-run $(TOP_RUN) --bank-run $(BANK_RUN)

.PHONY: check-latency check-latency-bad check-reset-x check-reset-x-bad
.PHONY: check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-bad
.PHONY: check-floorplan-targets check-floorplan-targets-bad check-slvt check-slvt-bad
.PHONY: check-idle-ratio check-idle-ratio-bad check-scan-shift check-scan-shift-bad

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

# Flat timing of both modes at SS and FF, and the partition budgets
check-flat-timing:
	$(PYTHON) scripts/check_flat_timing.py --layouts $(BUILD) $(SIGNOFF_RUNS) --build $(CHECKS_BUILD)/flat_timing

# The functional constraints with a 600 ps clock must fail on setup.
check-flat-timing-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	sed 's/-period 833 /-period 600 /' constraints/txc_top.func.sdc > $(CHECKS_BUILD)/bad/txc_top.func.sdc
	! cmp -s constraints/txc_top.func.sdc $(CHECKS_BUILD)/bad/txc_top.func.sdc
	@out=$$($(PYTHON) scripts/check_flat_timing.py --layouts $(BUILD) $(SIGNOFF_RUNS) --build $(CHECKS_BUILD)/flat_timing_bad \
		--sessions func:SS --sdc func=$(CHECKS_BUILD)/bad/txc_top.func.sdc); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q 'func SS: setup slack -'

# Clock insertion and skew of the flat design at SS
check-clock-tree:
	$(PYTHON) scripts/check_clock_tree.py --layouts $(BUILD) $(SIGNOFF_RUNS) --build $(CHECKS_BUILD)/clock_tree

# A clock tree made 60% slower by a derate must fail on insertion.
check-clock-tree-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	cp constraints/txc_top.func.sdc $(CHECKS_BUILD)/bad/txc_top.slow_clock.sdc
	echo 'set_timing_derate -clock -late 1.60' >> $(CHECKS_BUILD)/bad/txc_top.slow_clock.sdc
	@out=$$($(PYTHON) scripts/check_clock_tree.py --layouts $(BUILD) $(SIGNOFF_RUNS) --build $(CHECKS_BUILD)/clock_tree_bad \
		--sdc $(CHECKS_BUILD)/bad/txc_top.slow_clock.sdc); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q 'insertion .* over 595'

# Utilization, bank channels and routing layers of the routed layouts
check-floorplan-targets:
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --level txc_bank --def $(BUILD)/txc_bank/final.def \
		--checks utilization,routing_layers || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level txc_top --def $(BUILD)/txc_top/final.def \
		--checks bank_channels,routing_layers || status=1; \
	exit $$status

# A routed top with u_bank0 moved 4 um north must fail on its channel.
check-floorplan-targets-bad:
	mkdir -p $(CHECKS_BUILD)/bad/txc_top
	awk '$$2 == "u_bank0" && $$3 == "txc_bank" { $$8 += 4000 } { print }' $(BUILD)/txc_top/final.def \
		> $(CHECKS_BUILD)/bad/txc_top/final.def
	! cmp -s $(BUILD)/txc_top/final.def $(CHECKS_BUILD)/bad/txc_top/final.def
	@out=$$($(PYTHON) scripts/check_floorplan.py --level txc_top --def $(CHECKS_BUILD)/bad/txc_top/final.def \
		--lef $(BUILD)/txc_bank/txc_bank.lef --checks bank_channels,routing_layers); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q 'FAIL bank_channels: the channel between u_bank0 and u_bank1'

# Share of SLVT cells in the final netlists
check-slvt:
	$(PYTHON) scripts/check_slvt.py --bank $(BUILD)/txc_bank/final.v --top $(BUILD)/txc_top/final.v

# A bank netlist with every RVT cell swapped for its SLVT twin must fail.
check-slvt-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(BUILD)/txc_bank/final.v > $(CHECKS_BUILD)/bad/txc_bank.all_slvt.v
	@out=$$($(PYTHON) scripts/check_slvt.py --bank $(CHECKS_BUILD)/bad/txc_bank.all_slvt.v --top $(BUILD)/txc_top/final.v); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q 'txc_bank: .* SLVT, over the limit of 32%'

# Idle over full-load standard-cell power at SS, TT and FF, from one
# gate-level activity
check-idle-ratio:
	$(PYTHON) scripts/check_idle_ratio.py --layouts $(BUILD) $(SIGNOFF_RUNS) --build $(CHECKS_BUILD)/idle_ratio \
		--jobs $(THREADS)

# A top whose first-level clock gates are all held open must fail on the
# ratio at every corner. The leaf gates stay, since they act as the data
# registers' enables.
check-idle-ratio-bad:
	mkdir -p $(CHECKS_BUILD)/bad/open_gates/txc_top $(CHECKS_BUILD)/bad/open_gates/txc_bank
	awk '/^ ICGx.*u_clock_ctl\.g_gate/ { gate = 1 } gate && /\.ENA\(/ { sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'b1)") } /;$$/ { gate = 0 } { print }' \
		$(BUILD)/txc_top/final.v > $(CHECKS_BUILD)/bad/open_gates/txc_top/final.v
	! cmp -s $(BUILD)/txc_top/final.v $(CHECKS_BUILD)/bad/open_gates/txc_top/final.v
	ln -sf $(abspath $(BUILD))/txc_top/final.def $(CHECKS_BUILD)/bad/open_gates/txc_top/final.def
	ln -sf $(abspath $(BUILD))/txc_bank/final.v $(CHECKS_BUILD)/bad/open_gates/txc_bank/final.v
	ln -sf $(abspath $(BUILD))/txc_bank/final.def $(CHECKS_BUILD)/bad/open_gates/txc_bank/final.def
	@out=$$($(PYTHON) scripts/check_idle_ratio.py $(SIGNOFF_RUNS) --layouts $(CHECKS_BUILD)/bad/open_gates \
		--build $(CHECKS_BUILD)/idle_ratio_bad --jobs $(THREADS)); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && for corner in SS TT FF; do \
		echo "$$out" | grep -q "^$$corner: idle power is .* of full load, over 15%" || \
		{ echo "the open gates pass at $$corner"; exit 1; }; done

# Gate-level shift through all twenty chains
check-scan-shift:
	$(PYTHON) scripts/check_scan_shift.py --bank-netlist $(BUILD)/txc_bank/final.v \
		--top-netlist $(BUILD)/txc_top/final.v --build $(CHECKS_BUILD)/scan_shift $(if $(SIM),--sim $(SIM))

# A bank whose first scan flop has its scan enable tied low must break its chain.
check-scan-shift-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(BUILD)/txc_bank/final.v > $(CHECKS_BUILD)/bad/txc_bank.scan_enable.v
	! cmp -s $(BUILD)/txc_bank/final.v $(CHECKS_BUILD)/bad/txc_bank.scan_enable.v
	@out=$$($(PYTHON) scripts/check_scan_shift.py --bank-netlist $(CHECKS_BUILD)/bad/txc_bank.scan_enable.v \
		--top-netlist $(BUILD)/txc_top/final.v --build $(CHECKS_BUILD)/scan_shift_bad $(if $(SIM),--sim $(SIM))); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q 'the pattern does not come out'

# Every hand-off view of both levels read back in fresh sessions
.PHONY: views-check views-check-bad
views-check:
	$(PYTHON) scripts/check_views.py --layouts $(BUILD) --build $(CHECKS_BUILD)/views

# The top's functional constraints with one port misspelled must fail.
views-check-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	sed 's/{req0_valid}/{req0_vaild}/' $(BUILD)/txc_top/txc_top.func.sdc > $(CHECKS_BUILD)/bad/txc_top.func.sdc
	! cmp -s $(BUILD)/txc_top/txc_top.func.sdc $(CHECKS_BUILD)/bad/txc_top.func.sdc
	@out=$$($(PYTHON) scripts/check_views.py --layouts $(BUILD) --build $(CHECKS_BUILD)/views_bad \
		--sdc txc_top.func=$(CHECKS_BUILD)/bad/txc_top.func.sdc); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q "txc_top func SS: .* names in the constraints match nothing"
