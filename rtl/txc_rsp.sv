// Response lanes. Each bank's responses land in a FIFO of LAND_DEPTH entries,
// which a response skips when the FIFO is empty. In every cycle up to two FIFO
// heads are taken in round-robin order over the banks, lane 0 first, and each
// head that leaves returns a credit to its bank. The fragment tracker gives
// last for the fragments of split requests.
module txc_rsp
  import txc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [3:0]                  bank_rsp_valid,
  input  logic [3:0][BANK_RSP_W-1:0]  bank_rsp_data,
  output logic [3:0]                  bank_rsp_credit,

  output logic                        rsp0_valid,
  output logic [RSP_W-1:0]            rsp0_data,
  output logic                        rsp1_valid,
  output logic [RSP_W-1:0]            rsp1_data,

  output logic [1:0]                  rel_valid,
  output logic [1:0][TRACK_W-1:0]     rel_index,
  input  logic [1:0]                  rel_last,

  output logic [1:0]                  rsp_count,
  output logic [3:0]                  land_busy,
  output logic                        rsp_busy
);

  localparam int LEVEL_W = $clog2(LAND_DEPTH + 1);
  localparam int SPLIT_BIT = 80;
  localparam int INDEX_LSB = 81;

  logic [BANK_RSP_W-1:0] slot [4][LAND_DEPTH];
  logic [LAND_DEPTH-1:0] read_slot [4];
  logic [LAND_DEPTH-1:0] write_slot [4];
  logic [LEVEL_W-1:0]    level [4];
  logic [3:0]            head_valid;
  logic [BANK_RSP_W-1:0] head_data [4];
  logic [3:0]            selected;
  logic [3:0]            push;
  logic [3:0]            pop;
  logic [3:0]            from_bank;
  logic [3:0]            from_bank_next;
  logic [3:0]            upper;
  logic [3:0]            lower;
  logic [3:0]            upper_first;
  logic [3:0]            upper_rest;
  logic [3:0]            upper_second;
  logic [3:0]            lower_first;
  logic [3:0]            lower_rest;
  logic [3:0]            lower_second;
  logic [3:0]            grant0;
  logic [3:0]            grant1;
  logic [3:0]            last_grant;
  logic                  grant0_valid;
  logic                  grant1_valid;
  logic [BANK_RSP_W-1:0] lane0_data;
  logic [BANK_RSP_W-1:0] lane1_data;
  logic                  lane0_last;
  logic                  lane1_last;
  logic                  rsp0_clk;
  logic                  rsp1_clk;

  // FIFO heads, bypassed when empty
  for (genvar b = 0; b < 4; b++) begin : g_head
    logic [BANK_RSP_W-1:0] oldest;

    // The FIFO pointers are one-hot, so they steer the wide read mux with no
    // decoder in front of it.
    always_comb begin
      oldest = '0;
      for (int k = 0; k < LAND_DEPTH; k++) begin
        oldest = oldest | ({BANK_RSP_W{read_slot[b][k]}} & slot[b][k]);
      end
    end

    assign land_busy[b] = level[b] != '0;
    assign head_valid[b] = land_busy[b] | bank_rsp_valid[b];
    assign head_data[b] = land_busy[b] ? oldest : bank_rsp_data[b];
  end

  // two grants in round-robin order
  // The round-robin pointer is kept as the mask of banks at or above it, so
  // the grants come from two short priority searches with no rotation, and
  // they stay one-hot to steer the lane muxes directly.
  assign upper = head_valid & from_bank;
  assign lower = head_valid & ~from_bank;

  always_comb begin
    upper_first = upper & ~(upper - 4'd1);
    upper_rest = upper & ~upper_first;
    upper_second = upper_rest & ~(upper_rest - 4'd1);
    lower_first = lower & ~(lower - 4'd1);
    lower_rest = lower & ~lower_first;
    lower_second = lower_rest & ~(lower_rest - 4'd1);
    if (upper != '0) begin
      grant0 = upper_first;
      grant1 = (upper_second != '0) ? upper_second : lower_first;
    end else begin
      grant0 = lower_first;
      grant1 = lower_second;
    end
  end

  assign grant0_valid = |grant0;
  assign grant1_valid = |grant1;
  assign selected = grant0 | grant1;

  // The next search starts above the last bank granted.
  always_comb begin
    last_grant = grant1_valid ? grant1 : grant0;
    for (int k = 0; k < 4; k++) begin
      from_bank_next[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        from_bank_next[k] = from_bank_next[k] | last_grant[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_bank <= 4'hf;
    end else if (grant0_valid) begin
      from_bank <= from_bank_next;
    end
  end

  assign bank_rsp_credit = selected;

  // landing FIFOs
  for (genvar b = 0; b < 4; b++) begin : g_fifo
    assign pop[b] = selected[b] & land_busy[b];
    assign push[b] = bank_rsp_valid[b] & ~(selected[b] & ~land_busy[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_slot[b] <= LAND_DEPTH'(1);
        write_slot[b] <= LAND_DEPTH'(1);
        level[b] <= '0;
      end else begin
        if (pop[b]) begin
          read_slot[b] <= {read_slot[b][LAND_DEPTH-2:0], read_slot[b][LAND_DEPTH-1]};
        end
        if (push[b]) begin
          write_slot[b] <= {write_slot[b][LAND_DEPTH-2:0], write_slot[b][LAND_DEPTH-1]};
        end
        level[b] <= level[b] + LEVEL_W'(push[b]) - LEVEL_W'(pop[b]);
      end
    end

    // Each slot sits behind its own leaf gate. An arriving response is
    // written to the tail slot even when it bypasses the FIFO, which is safe
    // because the credits keep a full FIFO from receiving anything.
    for (genvar k = 0; k < LAND_DEPTH; k++) begin : g_slot
      logic                  slot_clk;
      logic [BANK_RSP_W-1:0] slot_q;

      txc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (bank_rsp_valid[b] & write_slot[b][k]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= bank_rsp_data[b];
      end

      assign slot[b][k] = slot_q;
    end

    // The bank sends only against a credit, so a full FIFO never takes a push.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(push[b] && !pop[b] && level[b] == LEVEL_W'(LAND_DEPTH)));
      end
    end
  end

  // tracker release
  always_comb begin
    lane0_data = '0;
    lane1_data = '0;
    for (int b = 0; b < 4; b++) begin
      lane0_data = lane0_data | ({BANK_RSP_W{grant0[b]}} & head_data[b]);
      lane1_data = lane1_data | ({BANK_RSP_W{grant1[b]}} & head_data[b]);
    end
  end

  assign rel_valid[0] = grant0_valid & lane0_data[SPLIT_BIT];
  assign rel_valid[1] = grant1_valid & lane1_data[SPLIT_BIT];
  assign rel_index[0] = lane0_data[INDEX_LSB +: TRACK_W];
  assign rel_index[1] = lane1_data[INDEX_LSB +: TRACK_W];

  assign lane0_last = lane0_data[SPLIT_BIT] ? rel_last[0] : 1'b1;
  assign lane1_last = lane1_data[SPLIT_BIT] ? rel_last[1] : 1'b1;

  // response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp0_valid <= 1'b0;
      rsp1_valid <= 1'b0;
    end else begin
      rsp0_valid <= grant0_valid;
      rsp1_valid <= grant1_valid;
    end
  end

  txc_clock_gate u_rsp0_gate (
    .clk         (clk),
    .enable      (grant0_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp0_clk)
  );

  txc_clock_gate u_rsp1_gate (
    .clk         (clk),
    .enable      (grant1_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp1_clk)
  );

  always_ff @(posedge rsp0_clk) begin
    rsp0_data <= {lane0_last, lane0_data[RSP_W-2:0]};
  end

  always_ff @(posedge rsp1_clk) begin
    rsp1_data <= {lane1_last, lane1_data[RSP_W-2:0]};
  end

  assign rsp_count = {1'b0, rsp0_valid} + {1'b0, rsp1_valid};
  assign rsp_busy = (|land_busy) | rsp0_valid | rsp1_valid;

endmodule
