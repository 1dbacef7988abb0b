// Landing slot 2 of bank 1 on an inverted clock: response lanes and tracker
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
  logic                       rsp_enable;
  logic [3:0]                 bank_rsp_valid;
  logic [3:0][BANK_RSP_W-1:0] bank_rsp_data;
  logic [1:0]                 alloc;
  logic [1:0]                 alloc_four;

  assign {alloc_four, alloc, bank_rsp_data, bank_rsp_valid, rsp_enable, rst_n} = free[353:0];

  // response unit clock
  logic rsp_clk;

  ICGx1_ASAP7_75t_R u_rsp_gate (
    .GCLK (rsp_clk),
    .ENA  (rsp_enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

  // right copy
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
  logic                 right_tracker_busy;

  txc_rsp right_rsp (
    .clk             (rsp_clk),
    .rst_n           (rst_n),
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
    .rst_n      (rst_n),
    .free_valid (right_free_valid),
    .free_index (right_free_index),
    .alloc      (alloc),
    .alloc_four (alloc_four),
    .rel_valid  (right_rel_valid),
    .rel_index  (right_rel_index),
    .rel_last   (right_rel_last),
    .busy       (right_tracker_busy)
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
    .rst_n           (rst_n),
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
  logic                       first = 1'b1;
  logic                       clk_past;
  logic                       rst_past;
  logic                       enable_past;
  logic [3:0]                 valid_past;
  logic [3:0][BANK_RSP_W-1:0] data_past;
  logic [1:0]                 alloc_past;
  logic [1:0]                 four_past;
  logic [1:0]                 edges = 2'd0;
  logic [1:0]                 reset_edges;
  logic                       rising;
  logic                       reset_fall;
  logic [1:0]                 reset_edges_next;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    rst_past <= rst_n;
    enable_past <= rsp_enable;
    valid_past <= bank_rsp_valid;
    data_past <= bank_rsp_data;
    alloc_past <= alloc;
    four_past <= alloc_four;
    if (rising && edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    reset_edges <= reset_edges_next;
  end

  assign rising = !first && clk && !clk_past;
  assign reset_fall = !first && !rst_n && rst_past;

  // rising edges at which the registers saw rst_n low, this one included
  always_comb begin
    reset_edges_next = rst_past ? 2'd0 : reset_edges;
    if (rising && !rst_past && reset_edges_next != 2'd3) begin
      reset_edges_next = reset_edges_next + 2'd1;
    end
  end

  // environment
  logic stable;
  logic reset_ok;
  logic gate_ok;
  logic credit_ok;

  assign stable = rsp_enable == enable_past && bank_rsp_valid == valid_past && bank_rsp_data == data_past
               && alloc == alloc_past && alloc_four == four_past;

  always_comb begin
    reset_ok = 1'b1;
    if (edges < 2'd2 && rst_n) begin
      reset_ok = 1'b0;
    end
    if (rising && !rst_past && !rsp_enable) begin
      reset_ok = 1'b0;
    end
    if (!first && rst_n && !rst_past && !(rising && reset_edges_next >= 2'd2)) begin
      reset_ok = 1'b0;
    end
  end

  assign gate_ok = !(rising && bank_rsp_valid[1] && !enable_past);
  assign credit_ok = !(bank_rsp_valid[1] && right_rsp.level[1] == 3'(LAND_DEPTH));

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

    // Bank 1's pointers only, since the other banks' inputs keep no credit rule.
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
    pointers_ok || edges != 2'd3,
    26'h3ffffff
  };

  // Both copies power up in one state, which is checked from then on. No
  // register may take an edge in the first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && (first || stable || rising || reset_fall)
                && reset_ok && gate_ok && credit_ok && (!first || (&all_checks && power_up_equal));
  assign checked = all_checks;

endmodule
