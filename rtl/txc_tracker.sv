// Fragment tracker. Each entry counts the tile requests of one split request
// that have not yet answered. Two different free entries are offered to the
// split unit in every cycle from registers. The search for the next offers
// takes the lowest and the highest free entry and runs on registered state
// only, so an entry is offered from the cycle after the one that freed it.
// Two offers that wait for the last free entry get it in turn.
module txc_tracker
  import txc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  output logic [1:0]               free_valid,
  output logic [1:0][TRACK_W-1:0]  free_index,
  input  logic [1:0]               alloc,
  input  logic [1:0]               alloc_four,

  input  logic [1:0]               rel_valid,
  input  logic [1:0][TRACK_W-1:0]  rel_index,
  output logic [1:0]               rel_last,

  output logic                     busy
);

  logic [2:0]                count [NUM_TRACK];
  logic [NUM_TRACK-1:0]      used;
  logic [NUM_TRACK-1:0]      offered;
  logic [1:0][NUM_TRACK-1:0] offer_mask;
  logic [1:0][NUM_TRACK-1:0] offer_mask_next;
  logic [NUM_TRACK-1:0]      candidates;
  logic [NUM_TRACK-1:0]      below;
  logic [NUM_TRACK-1:0]      above;
  logic [NUM_TRACK-1:0]      first_mask;
  logic [NUM_TRACK-1:0]      last_mask;
  logic [NUM_TRACK-1:0]      second_mask;
  logic                      first_valid;
  logic [TRACK_W-1:0]        first_index;
  logic                      second_valid;
  logic [TRACK_W-1:0]        second_index;
  logic [1:0]                take;
  logic [1:0]                free_valid_next;
  logic [1:0][TRACK_W-1:0]   free_index_next;
  logic                      same_index;
  logic [NUM_TRACK-1:0]      count_one;
  logic [NUM_TRACK-1:0]      count_two;
  logic [2:0]                rel_count [2];

  // occupancy
  always_comb begin
    for (int e = 0; e < NUM_TRACK; e++) begin
      used[e] = count[e] != 3'd0;
    end
  end

  assign busy = |used;

  // next free entries, excluding the ones on offer now
  assign offered = offer_mask[0] | offer_mask[1];
  assign candidates = ~used & ~offered;

  // The lowest and highest free entries are found as one-hot masks, and
  // their indices are encoded from the masks beside the offer muxes.
  always_comb begin
    for (int e = 0; e < NUM_TRACK; e++) begin
      below[e] = 1'b0;
      above[e] = 1'b0;
      for (int j = 0; j < e; j++) begin
        below[e] = below[e] | candidates[j];
      end
      for (int j = e + 1; j < NUM_TRACK; j++) begin
        above[e] = above[e] | candidates[j];
      end
    end
    first_mask = candidates & ~below;
    last_mask = candidates & ~above;
  end

  // With a single free entry the two masks are equal, so the second is empty.
  assign second_mask = last_mask & ~first_mask;
  assign first_valid = |candidates;
  assign second_valid = |second_mask;

  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int e = 0; e < NUM_TRACK; e++) begin
      if (first_mask[e]) begin
        first_index = first_index | TRACK_W'(e);
      end
      if (last_mask[e]) begin
        second_index = second_index | TRACK_W'(e);
      end
    end
  end

  // offers: an offer that was taken or empty is replaced
  assign take[0] = alloc[0] | ~free_valid[0];
  assign take[1] = alloc[1] | ~free_valid[1];

  // When both offers are replaced and only one entry is free, the lanes take
  // turns: lane 1 gets it when lane 0 got the last one so contested.
  logic turn1;
  logic contest;

  assign contest = first_valid & ~second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn1 <= 1'b0;
    end else if (take == 2'b11 && contest) begin
      turn1 <= ~turn1;
    end
  end

  // The late alloc inputs only steer these muxes.
  always_comb begin
    free_valid_next = free_valid;
    free_index_next = free_index;
    offer_mask_next = offer_mask;
    case (take)
      2'b11: begin
        if (contest && turn1) begin
          free_valid_next[0] = 1'b0;
          free_index_next[0] = first_index;
          offer_mask_next[0] = '0;
          free_valid_next[1] = 1'b1;
          free_index_next[1] = first_index;
          offer_mask_next[1] = first_mask;
        end else begin
          free_valid_next[0] = first_valid;
          free_index_next[0] = first_index;
          offer_mask_next[0] = first_mask;
          free_valid_next[1] = second_valid;
          free_index_next[1] = second_index;
          offer_mask_next[1] = second_mask;
        end
      end
      2'b01: begin
        free_valid_next[0] = first_valid;
        free_index_next[0] = first_index;
        offer_mask_next[0] = first_mask;
      end
      2'b10: begin
        free_valid_next[1] = first_valid;
        free_index_next[1] = first_index;
        offer_mask_next[1] = first_mask;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
      offer_mask <= '0;
    end else begin
      free_valid <= free_valid_next;
      offer_mask <= offer_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    free_index <= free_index_next;
  end

  // release side
  // The count compares are made on every entry ahead of the late release
  // index, which then only selects one bit.
  always_comb begin
    for (int e = 0; e < NUM_TRACK; e++) begin
      count_one[e] = count[e] == 3'd1;
      count_two[e] = count[e] == 3'd2;
    end
  end

  assign same_index = rel_valid[0] & rel_valid[1] & (rel_index[0] == rel_index[1]);
  assign rel_count[0] = count[rel_index[0]];
  assign rel_count[1] = count[rel_index[1]];

  // Two fragments of one request in one cycle take the count down by two, and
  // only lane 1 may then carry last.
  assign rel_last[0] = rel_valid[0] & ~same_index & count_one[rel_index[0]];
  assign rel_last[1] = rel_valid[1] & (same_index ? count_two[rel_index[1]] : count_one[rel_index[1]]);

  // counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < NUM_TRACK; e++) begin
        count[e] <= 3'd0;
      end
    end else begin
      for (int e = 0; e < NUM_TRACK; e++) begin
        if (alloc[0] && offer_mask[0][e]) begin
          count[e] <= alloc_four[0] ? 3'd4 : 3'd2;
        end else if (alloc[1] && offer_mask[1][e]) begin
          count[e] <= alloc_four[1] ? 3'd4 : 3'd2;
        end else begin
          count[e] <= count[e] - 3'(rel_valid[0] && rel_index[0] == TRACK_W'(e)) - 3'(rel_valid[1] && rel_index[1] == TRACK_W'(e));
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!alloc[0] || free_valid[0]);
      assert (!alloc[1] || free_valid[1]);
      assert (!rel_valid[0] || rel_count[0] != 3'd0);
      assert (!rel_valid[1] || rel_count[1] != 3'd0);
      assert (!same_index || rel_count[1] >= 3'd2);
    end
  end

endmodule
