// L2 miss and fill port. Each bank's miss pulse is caught in a pending
// register, and the pending misses are sent in round-robin order with the
// bank number as the request id. A fill is passed to its bank only while that
// bank has a miss outstanding and no drain runs; any other fill is dropped and
// counted. The drain follows every reset, so that the L2's answers to misses
// from before the reset never reach a bank. The port register drives the
// north banks (0 and 2). A fill that is taken for a south bank (1 or 3) passes
// one more register, placed beside the south banks' fill pins, and reaches
// its bank a cycle later.
module txc_l2
  import txc_pkg::*;
#(
  parameter int DRAIN_CYCLES = 512
) (
  input  logic                    clk,
  input  logic                    free_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [3:0]              bank_miss_valid,
  input  logic [3:0][LINE_W-1:0]  bank_miss_line,
  output logic [3:0]              bank_fill_valid,
  output logic [FILL_W-1:0]       fill_data_north,
  output logic [FILL_W-1:0]       fill_data_south,

  output logic                    l2_req_valid,
  input  logic                    l2_req_ready,
  output logic [33:0]             l2_req_addr,
  output logic [1:0]              l2_req_id,
  input  logic                    l2_fill_valid,
  input  logic [1:0]              l2_fill_id,
  input  logic [FILL_W-1:0]       l2_fill_data,

  output logic                    l2_req_count,
  output logic                    fill_drop_count,
  output logic                    draining,
  output logic                    l2_busy
);

  localparam int DRAIN_W = $clog2(DRAIN_CYCLES + 1);

  logic [3:0]        pending;
  logic [3:0]        outstanding;
  logic              fill_valid_q;
  logic [1:0]        fill_id_q;
  logic              fill_take;
  logic              fill_port_clk;
  logic [FILL_W-1:0] fill_data;
  logic [3:0]        take_bank;
  logic              south_take;
  logic              south_stage_clk;
  logic [1:0]        south_valid_q;
  logic [DRAIN_W-1:0] drain_left;
  logic              accept;
  logic              load;
  logic              pick_valid;
  logic [1:0]        pick_bank;
  logic [1:0]        next_bank;
  logic [LINE_W-1:0] req_line;

  // The miss and fill capture runs on the free clock. A miss pulse can come
  // while this unit's gate is shut, and its pending bit is what opens it.

  // miss capture
  // The line is not captured here. A bank holds its miss line in its own
  // port register from the miss until its fill, and it cannot miss again
  // before that fill, which the L2 sends only after the request.
  for (genvar b = 0; b < 4; b++) begin : g_miss
    always_ff @(posedge free_clk) begin
      if (!rst_n) begin
        pending[b] <= 1'b0;
        outstanding[b] <= 1'b0;
      end else begin
        if (bank_miss_valid[b]) begin
          pending[b] <= 1'b1;
        end else if (accept && l2_req_id == 2'(b)) begin
          pending[b] <= 1'b0;
        end
        if (bank_miss_valid[b]) begin
          outstanding[b] <= 1'b1;
        end else if (fill_take && fill_id_q == 2'(b)) begin
          outstanding[b] <= 1'b0;
        end
      end
    end

    // one miss per bank at a time
    always_ff @(posedge free_clk) begin
      if (rst_n) begin
        assert (!(bank_miss_valid[b] && outstanding[b]));
      end
    end
  end

  // fill port registers
  // The data register drives the north banks' pins in the cycle after the
  // port, and the south stage below. A north bank registers the fill at the
  // end of that cycle, so the next fill, taken or dropped, may replace it at
  // once.
  txc_clock_gate u_fill_port_gate (
    .clk         (free_clk),
    .enable      (l2_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_port_clk)
  );

  always_ff @(posedge fill_port_clk) begin
    fill_data <= l2_fill_data;
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= l2_fill_valid;
    end
  end

  always_ff @(posedge free_clk) begin
    if (l2_fill_valid) begin
      fill_id_q <= l2_fill_id;
    end
  end

  // fill filter
  assign fill_take = fill_valid_q & outstanding[fill_id_q] & ~draining;
  assign fill_drop_count = fill_valid_q & ~fill_take;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      take_bank[b] = fill_take && fill_id_q == 2'(b);
    end
  end

  // south fill stage
  // The stage loads only a fill taken for bank 1 or 3, so its data stays
  // steady while nothing is taken for the south pair. Its valid bits are the
  // fill valids of banks 1 and 3, one cycle after the port register's.
  assign south_take = take_bank[1] | take_bank[3];

  txc_clock_gate u_south_stage_gate (
    .clk         (free_clk),
    .enable      (south_take),
    .test_enable (scan_en),
    .gated_clk   (south_stage_clk)
  );

  always_ff @(posedge south_stage_clk) begin
    fill_data_south <= fill_data;
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      south_valid_q <= '0;
    end else begin
      south_valid_q <= {take_bank[3], take_bank[1]};
    end
  end

  assign fill_data_north = fill_data;
  assign bank_fill_valid = {south_valid_q[1], take_bank[2], south_valid_q[0], take_bank[0]};

  // drain after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_left <= DRAIN_W'(DRAIN_CYCLES);
      draining <= 1'b1;
    end else if (draining) begin
      drain_left <= drain_left - 1'b1;
      draining <= drain_left != DRAIN_W'(1);
    end
  end

  // request arbiter
  assign accept = l2_req_valid & l2_req_ready;

  always_comb begin
    pick_valid = 1'b0;
    pick_bank = '0;
    for (int k = 0; k < 4; k++) begin
      if (!pick_valid && pending[next_bank + 2'(k)]) begin
        pick_valid = 1'b1;
        pick_bank = next_bank + 2'(k);
      end
    end
  end

  // A new request is loaded only into an empty request register, which costs
  // a cycle between requests but keeps l2_req_ready off the arbiter.
  assign load = pick_valid & ~draining & ~l2_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      next_bank <= '0;
      l2_req_count <= 1'b0;
    end else begin
      if (load) begin
        l2_req_valid <= 1'b1;
        next_bank <= pick_bank + 2'd1;
      end else if (l2_req_ready) begin
        l2_req_valid <= 1'b0;
      end
      l2_req_count <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      l2_req_id <= pick_bank;
      req_line <= bank_miss_line[pick_bank];
    end
  end

  assign l2_req_addr = {req_line, 6'b0};

  assign l2_busy = (|outstanding) | (|pending) | fill_valid_q | (|south_valid_q) | l2_req_valid | draining | l2_req_count;

endmodule
