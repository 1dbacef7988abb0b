// Landing slot 2 of bank 1 on an inverted clock: response lanes, tracker,
// route registers, reset synchronizer, clock control and bank 1's pins
module scope_core
  import txc_pkg::*;
(
  input  logic          global_clock,
  input  logic          clk,
  input  logic [4095:0] free,
  output logic          assumed,
  output logic [63:0]   checked
);

  // scope inputs
  logic                       rst_n;
  logic [3:0]                 pin_rsp_valid;
  logic [3:0][BANK_RSP_W-1:0] pin_rsp_data;
  logic                       bank1_rsp_valid_next;
  logic                       bank1_busy_next;
  logic [1:0]                 alloc;
  logic [1:0]                 alloc_four;
  logic [3:0]                 flush_chosen;
  logic [3:0]                 flush_holding;
  logic [3:0]                 flush_route_busy;
  logic [3:0]                 other_path_busy;
  logic [3:0]                 other_in_valid;
  logic [3:0]                 other_bank_busy;
  logic                       inval_active;
  logic [1:0]                 req_holding;
  logic                       lane_busy;
  logic                       desc_pending;
  logic                       desc_we;
  logic                       bin_busy;
  logic                       flush_busy;
  logic                       l2_busy;

  assign {l2_busy, flush_busy, bin_busy, desc_we, desc_pending, lane_busy, req_holding, inval_active,
          other_bank_busy, other_in_valid, other_path_busy, flush_route_busy, flush_holding, flush_chosen,
          alloc_four, alloc, bank1_busy_next, bank1_rsp_valid_next, pin_rsp_data, pin_rsp_valid,
          rst_n} = free[387:0];

  // outputs of the right copy
  logic                 right_rsp0_valid;
  logic [RSP_W-1:0]     right_rsp0_data;
  logic                 right_rsp1_valid;
  logic [RSP_W-1:0]     right_rsp1_data;
  logic [3:0]           right_credit;
  logic [1:0]           right_rel_valid;
  logic [1:0][4:0]      right_rel_index;
  logic [1:0]           right_rel_last;
  logic [1:0]           right_rsp_count;
  logic [3:0]           right_land_busy;
  logic                 right_rsp_busy;
  logic [1:0]           right_free_valid;
  logic [1:0][4:0]      right_free_index;
  logic                 tracker_busy;

  // reset
  logic       rst_sync_n;
  logic [3:0] bank_rst_n;

  txc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank_rst_reg
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= rst_sync_n;
    end
  end

  // clock control
  logic [3:0] bank_clk;
  logic       lanes_clk;
  logic       bins_clk;
  logic       flush_clk;
  logic       rsp_clk;
  logic       l2_clk;
  logic [3:0] rsp_route_busy;
  logic [3:0] rsp_path_busy;
  logic [3:0] bank_in_valid;
  logic [3:0] bank_busy;
  logic       rsp_credit1;
  logic       credit_route_busy1;
  logic       bank1_rsp_valid;
  logic       bank1_busy;

  assign rsp_path_busy = rsp_route_busy | right_land_busy | other_path_busy & 4'b1101
                       | {2'b00, credit_route_busy1, 1'b0};
  assign bank_in_valid = other_in_valid | {2'b00, rsp_credit1, 1'b0};
  assign bank_busy = other_bank_busy & 4'b1101 | {2'b00, bank1_busy, 1'b0};

  txc_clock_ctl u_clock_ctl (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (1'b0),
    .bank_rst_n       (bank_rst_n),
    .flush_chosen     (flush_chosen),
    .flush_holding    (flush_holding),
    .flush_route_busy (flush_route_busy),
    .rsp_path_busy    (rsp_path_busy),
    .bank_in_valid    (bank_in_valid),
    .bank_busy        (bank_busy),
    .inval_active     (inval_active),
    .req_holding      (req_holding),
    .lane_busy        (lane_busy),
    .desc_pending     (desc_pending),
    .desc_we          (desc_we),
    .bin_busy         (bin_busy),
    .flush_busy       (flush_busy),
    .rsp_route_busy   (rsp_route_busy),
    .rsp_busy         (right_rsp_busy),
    .tracker_busy     (tracker_busy),
    .l2_busy          (l2_busy),
    .bank_clk         (bank_clk),
    .lanes_clk        (lanes_clk),
    .bins_clk         (bins_clk),
    .flush_clk        (flush_clk),
    .rsp_clk          (rsp_clk),
    .l2_clk           (l2_clk)
  );

  // bank 1's response pins, registers on its gated clock
  always_ff @(posedge bank_clk[1]) begin
    bank1_rsp_valid <= bank1_rsp_valid_next;
    bank1_busy <= bank1_busy_next;
  end

  logic       contract_seen;
  logic [3:0] contract_credits;
  logic       contract_holds;

  bank_pin_monitor u_bank1_pins (
    .clk        (bank_clk[1]),
    .rst_n      (bank_rst_n[1]),
    .rsp_valid  (bank1_rsp_valid),
    .rsp_credit (rsp_credit1),
    .busy       (bank1_busy),
    .reset_seen (contract_seen),
    .credits    (contract_credits),
    .holds      (contract_holds)
  );

  // route registers
  logic [3:0]                 bank_rsp_valid;
  logic [3:0][BANK_RSP_W-1:0] bank_rsp_data;

  for (genvar b = 0; b < 4; b++) begin : g_route
    txc_route #(
      .WIDTH  (BANK_RSP_W),
      .STAGES (1)
    ) u_rsp_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (1'b0),
      .in_valid  ((b == 1) ? bank1_rsp_valid : pin_rsp_valid[b]),
      .in_data   (pin_rsp_data[b]),
      .out_valid (bank_rsp_valid[b]),
      .out_data  (bank_rsp_data[b]),
      .busy      (rsp_route_busy[b])
    );
  end

  logic credit_data1;

  txc_route #(
    .WIDTH  (0),
    .STAGES (1)
  ) u_rsp_credit_route1 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (1'b0),
    .in_valid  (right_credit[1]),
    .in_data   (1'b0),
    .out_valid (rsp_credit1),
    .out_data  (credit_data1),
    .busy      (credit_route_busy1)
  );

  // right copy
  txc_rsp right_rsp (
    .clk             (rsp_clk),
    .rst_n           (rst_sync_n),
    .scan_en         (1'b0),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_credit (right_credit),
    .rsp0_valid      (right_rsp0_valid),
    .rsp0_data       (right_rsp0_data),
    .rsp1_valid      (right_rsp1_valid),
    .rsp1_data       (right_rsp1_data),
    .rel_valid       (right_rel_valid),
    .rel_index       (right_rel_index),
    .rel_last        (right_rel_last),
    .rsp_count       (right_rsp_count),
    .land_busy       (right_land_busy),
    .rsp_busy        (right_rsp_busy)
  );

  txc_tracker right_tracker (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .free_valid (right_free_valid),
    .free_index (right_free_index),
    .alloc      (alloc),
    .alloc_four (alloc_four),
    .rel_valid  (right_rel_valid),
    .rel_index  (right_rel_index),
    .rel_last   (right_rel_last),
    .busy       (tracker_busy)
  );

  // mutated copy
  logic                 mutant_rsp0_valid;
  logic [RSP_W-1:0]     mutant_rsp0_data;
  logic                 mutant_rsp1_valid;
  logic [RSP_W-1:0]     mutant_rsp1_data;
  logic [3:0]           mutant_credit;
  logic [1:0]           mutant_rel_valid;
  logic [1:0][4:0]      mutant_rel_index;
  logic [1:0]           mutant_rsp_count;
  logic [3:0]           mutant_land_busy;
  logic                 mutant_rsp_busy;

  txc_rsp_mutant mutant_rsp (
    .clk             (rsp_clk),
    .rst_n           (rst_sync_n),
    .scan_en         (1'b0),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_credit (mutant_credit),
    .rsp0_valid      (mutant_rsp0_valid),
    .rsp0_data       (mutant_rsp0_data),
    .rsp1_valid      (mutant_rsp1_valid),
    .rsp1_data       (mutant_rsp1_data),
    .rel_valid       (mutant_rel_valid),
    .rel_index       (mutant_rel_index),
    .rel_last        (right_rel_last),
    .rsp_count       (mutant_rsp_count),
    .land_busy       (mutant_land_busy),
    .rsp_busy        (mutant_rsp_busy)
  );

  // history
  logic first = 1'b1;
  logic clk_past;
  logic rst_past;
  logic reset_held = 1'b0;
  logic [1:0] edges = 2'd0;
  logic rising;
  logic rsp_passed;
  logic rsp_passed_q;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    rst_past <= rst_n;
    rsp_passed_q <= rsp_passed;
    if (rising && edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    if (rst_n && !rst_past) begin
      reset_held <= 1'b0;
    end else if (rising && !rst_n && !rst_past) begin
      reset_held <= 1'b1;
    end
  end

  assign rising = !first && clk && !clk_past;
  assign rsp_passed = rising ? rsp_clk : rsp_passed_q;

  // environment
  // rst_n is low at power-up, and each time it is low at one rising edge of
  // clk at least before it rises again.
  logic reset_ok;

  assign reset_ok = first ? !rst_n : (!rst_n || rst_past || reset_held);

  // checks
  logic [3:0]                 state_equal;
  logic [3:0][LAND_DEPTH-1:0] slot_equal;
  logic [3:0][LAND_DEPTH-1:0] gate_equal;
  logic                       outputs_equal;
  logic                       pointers_ok;
  logic                       live;
  logic [2:0]                 read_index;
  logic [2:0]                 distance;

  assign outputs_equal = right_rsp0_valid == mutant_rsp0_valid && right_rsp0_data == mutant_rsp0_data
                      && right_rsp1_valid == mutant_rsp1_valid && right_rsp1_data == mutant_rsp1_data
                      && right_credit == mutant_credit && right_rsp_count == mutant_rsp_count
                      && right_land_busy == mutant_land_busy && right_rsp_busy == mutant_rsp_busy
                      && right_rel_valid == mutant_rel_valid && right_rel_index == mutant_rel_index;

  // slot 2 of bank 1 holds a response between its push and its pop
  logic [LAND_DEPTH-1:0] write_expected;

  always_comb begin
    write_expected = right_rsp.read_slot[1];
    for (int i = 0; i < LAND_DEPTH; i++) begin
      if (3'(i) < right_rsp.level[1]) begin
        write_expected = {write_expected[LAND_DEPTH-2:0], write_expected[LAND_DEPTH-1]};
      end
    end
  end

  always_comb begin
    read_index = '0;
    for (int k = 0; k < LAND_DEPTH; k++) begin
      if (right_rsp.read_slot[1][k]) begin
        read_index = read_index | 3'(k);
      end
    end
    distance = (read_index <= 3'd2) ? 3'd2 - read_index : 3'(LAND_DEPTH) + 3'd2 - read_index;
    live = distance < right_rsp.level[1];
  end

  always_comb begin
    pointers_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      state_equal[b] = right_rsp.read_slot[b] == mutant_rsp.read_slot[b]
                    && right_rsp.write_slot[b] == mutant_rsp.write_slot[b]
                    && right_rsp.level[b] == mutant_rsp.level[b];
      for (int k = 0; k < LAND_DEPTH; k++) begin
        slot_equal[b][k] = right_rsp.slot[b][k] == mutant_rsp.slot[b][k];
      end
    end
    slot_equal[1][2] = slot_equal[1][2] || !live;

    // Bank 1's pointers only, since the other banks' pins keep no credit rule.
    if ($countones(right_rsp.read_slot[1]) != 1 || right_rsp.level[1] > 3'(LAND_DEPTH)
        || right_rsp.write_slot[1] != write_expected) begin
      pointers_ok = 1'b0;
    end
  end

  // clock gate latches, all but the mutated one
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar k = 0; k < LAND_DEPTH; k++) begin : g_slot
      if (b == 1 && k == 2) begin : g_mutated
        assign gate_equal[b][k] = 1'b1;
      end else begin : g_same
        assign gate_equal[b][k] = right_rsp.g_fifo[b].g_slot[k].u_slot_gate.u_icg.enable_latch
                               == mutant_rsp.g_fifo[b].g_slot[k].u_slot_gate.u_icg.enable_latch;
      end
    end
  end

  // Credit loop of bank 1 and the gates that its responses need, from the
  // bank's first reset on, which the third edge has passed. Every credit is
  // with the bank, a response in the route register or the landing FIFO, or
  // a credit in its route register.
  logic [4:0] loop_count;
  logic       loop_ok;
  logic       bank_gate_ok;
  logic       rsp_gate_ok;
  logic       head_gate_ok;
  logic       landing_ok;

  assign loop_count = 5'(contract_credits) + 5'(bank_rsp_valid[1]) + 5'(right_rsp.level[1]) + 5'(rsp_credit1);
  assign loop_ok = loop_count <= 5'(LAND_DEPTH);
  assign bank_gate_ok = !bank1_rsp_valid || u_clock_ctl.enable_q[1];
  assign rsp_gate_ok = !bank1_rsp_valid || u_clock_ctl.enable_q[7];
  assign head_gate_ok = !(right_land_busy[1] || bank_rsp_valid[1]) || u_clock_ctl.enable_q[7];
  assign landing_ok = !bank_rsp_valid[1] || rsp_passed;

  // While the bank's reset port register is low, the loop outside the bank is empty.
  logic reset_empty;

  assign reset_empty = u_bank1_pins.port_reset_n
                    || (!bank_rsp_valid[1] && right_rsp.level[1] == '0 && !rsp_credit1);

  logic [63:0] all_checks;
  logic        power_up_equal;

  assign power_up_equal = right_rsp.slot[1][2] == mutant_rsp.slot[1][2]
                       && right_rsp.g_fifo[1].g_slot[2].u_slot_gate.u_icg.enable_latch
                       == mutant_rsp.g_fifo[1].g_slot[2].u_slot_gate.u_icg.enable_latch;

  assign all_checks = {
    30'h3fffffff,
    outputs_equal,
    &state_equal,
    &slot_equal,
    &gate_equal,
    right_rsp.from_bank == mutant_rsp.from_bank,
    right_rsp.u_rsp0_gate.u_icg.enable_latch == mutant_rsp.u_rsp0_gate.u_icg.enable_latch,
    right_rsp.u_rsp1_gate.u_icg.enable_latch == mutant_rsp.u_rsp1_gate.u_icg.enable_latch,
    pointers_ok || !contract_seen,
    loop_ok || !contract_seen,
    bank_gate_ok || !contract_seen,
    rsp_gate_ok || !contract_seen,
    head_gate_ok || !contract_seen,
    landing_ok || !contract_seen,
    contract_seen || edges != 2'd3,
    !rst_past || !reset_held || first,
    reset_empty || !contract_seen,
    18'h3ffff
  };

  // Both copies power up in one state, which is checked from then on. No
  // register may take an edge in the first step, whose clock history is free.
`ifdef WITHOUT_BANK_CONTRACT
  assign assumed = (first ? !clk : clk != clk_past) && reset_ok
                && (!first || (&all_checks && power_up_equal));
`else
  assign assumed = (first ? !clk : clk != clk_past) && reset_ok && contract_holds
                && (!first || (&all_checks && power_up_equal));
`endif
  assign checked = all_checks;

endmodule
