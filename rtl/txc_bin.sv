// Binning unit. Both lanes' tile requests are matched against the open bins in
// one cycle, each joins its line's bin or takes the lowest free one, and the
// bin counts move by up to two. Two lanes that need the last free bin take
// turns. The slot gives the register file and row of the
// entry, which is registered here for txc_bin_store. A bin closes when it is
// full, when its age reaches the timeout, or when a lane needs a bin and none
// is free, and once its writes have drained it is offered to txc_flush as the
// oldest waiting bin of its bank.
module txc_bin
  import txc_pkg::*;
#(
  parameter int NUM_BINS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [1:0]              tile_valid,
  output logic [1:0]              tile_ready,
  input  logic [1:0][LINE_W-1:0]  tile_line,
  input  logic [1:0][1:0]         tile_bank,
  input  logic [1:0][ENTRY_W-1:0] tile_entry,

  input  logic [9:0]              timeout,

  output logic [1:0]              wr_valid,
  output logic [1:0][3:0]         wr_file,
  output logic [1:0][6:0]         wr_row,
  output logic [1:0][ENTRY_W-1:0] wr_data,
  input  logic [1:0]              wr_hold,
  input  logic [3:0]              wbuf_valid,
  input  logic [3:0][6:0]         wbuf_row,

  output logic [3:0]              cand_valid,
  output logic [3:0][3:0]         cand_bin,
  output logic [3:0][4:0]         cand_last,
  output logic [3:0][3:0]         cand_older,
  input  logic [1:0]              take_valid,
  input  logic [1:0][1:0]         take_bank,
  input  logic [1:0]              free_valid,
  input  logic [1:0][3:0]         free_bin,
  input  logic [1:0][3:0]         send_bin,
  output logic [1:0][LINE_W-1:0]  send_line,
  output logic                    closed_any,

  // bins that closed at the last edge, by cause
  output logic [1:0]              closed_full,
  output logic [4:0]              closed_timeout,
  output logic                    closed_forced,

  output logic                    bin_busy
);

  localparam int PAIRS = NUM_BINS * (NUM_BINS - 1) / 2;

  // Entry bits above 45 are zero and are not registered.
  localparam int USED_W = 46;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] FLUSHING = 2'd3;

  // Position of the pair (i, j), i < j, in the age triangle
  function automatic int pair_index(input int i, input int j);
    pair_index = i * (2 * NUM_BINS - i - 1) / 2 + (j - i - 1);
  endfunction

  // Bin state
  logic [NUM_BINS-1:0][1:0]        state;
  logic [NUM_BINS-1:0][LINE_W-1:0] bin_line;
  logic [NUM_BINS-1:0][1:0]        bin_bank;
  logic [NUM_BINS-1:0][5:0]        count;
  logic [NUM_BINS-1:0][9:0]        age;

  // Bit (i, j) of the triangle is set when bin i was allocated before bin j.
  logic [PAIRS-1:0]                first_in;
  logic [NUM_BINS-1:0][NUM_BINS-1:0] older;

  always_comb begin
    older = '0;
    for (int i = 0; i < NUM_BINS; i++) begin
      for (int j = 0; j < NUM_BINS; j++) begin
        if (i < j) begin
          older[i][j] = first_in[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~first_in[pair_index(j, i)];
        end
      end
    end
  end

  logic [NUM_BINS-1:0] is_free;
  logic [NUM_BINS-1:0] is_open;
  logic [NUM_BINS-1:0] is_closed;
  logic [NUM_BINS-1:0] is_flushing;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      is_free[b] = state[b] == FREE;
      is_open[b] = state[b] == OPEN;
      is_closed[b] = state[b] == CLOSED;
      is_flushing[b] = state[b] == FLUSHING;
    end
  end

  assign closed_any = |is_closed;

  // Match
  logic [1:0][NUM_BINS-1:0] hit;
  logic [1:0]               any_hit;
  logic [1:0][4:0]          hit_count;
  logic                     same_line;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      hit_count[lane] = '0;
      for (int b = 0; b < NUM_BINS; b++) begin
        hit[lane][b] = is_open[b] && bin_line[b] == tile_line[lane];
        hit_count[lane] = hit_count[lane] | (hit[lane][b] ? count[b][4:0] : 5'd0);
      end
      any_hit[lane] = |hit[lane];
    end
  end

  assign same_line = tile_line[0] == tile_line[1];

  // bins at their last slot
  logic [NUM_BINS-1:0] last_slot;
  logic [NUM_BINS-1:0] next_to_last;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      last_slot[b] = count[b] == 6'd31;
      next_to_last[b] = count[b] == 6'd30;
    end
  end

  // lowest two free bins
  logic [NUM_BINS-1:0] first_free;
  logic [NUM_BINS-1:0] second_free;
  logic [NUM_BINS-1:0] rest_free;
  logic                has_free;
  logic                has_two;

  assign first_free = is_free & (~is_free + NUM_BINS'(1));
  assign rest_free = is_free & ~first_free;
  assign second_free = rest_free & (~rest_free + NUM_BINS'(1));
  assign has_free = |is_free;
  assign has_two = |rest_free;

  // oldest open bin, closed when a lane needs a bin and none is free
  logic [NUM_BINS-1:0] oldest_open;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      oldest_open[b] = is_open[b];
      for (int c = 0; c < NUM_BINS; c++) begin
        if (c != b && is_open[c] && older[c][b]) begin
          oldest_open[b] = 1'b0;
        end
      end
    end
  end

  // A lane whose last entry still waits in its write register stalls.
  logic [1:0] valid;

  assign valid = tile_valid & ~wr_hold;

  // When both lanes need a new bin, for different lines, and only one bin is
  // free, lane 0 takes it unless lane 1 lost the last such contest. Lane 1 is
  // preferred from the edge at which lane 0 took the last free bin that lane 1
  // also needed until the edge at which lane 1's tile request is accepted, so
  // the lanes take turns and neither waits for bins without bound.
  logic                prefer1;
  logic                need1;
  logic                yield0;

  assign need1 = valid[1] & ~any_hit[1] & ~same_line;
  assign yield0 = prefer1 & need1 & ~has_two;

  // Lane 0 joins its line's bin or takes the lowest free bin.
  logic                free0;
  logic                go0;
  logic                alloc0;
  logic [4:0]          slot0;
  logic [NUM_BINS-1:0] join0;

  assign free0 = has_free & ~yield0;
  assign tile_ready[0] = (any_hit[0] | free0) & ~wr_hold[0];
  assign go0 = valid[0] & (any_hit[0] | free0);
  assign alloc0 = valid[0] & ~any_hit[0] & free0;
  assign slot0 = any_hit[0] ? hit_count[0] : 5'd0;
  assign join0 = valid[0] ? (hit[0] | (alloc0 ? first_free : '0)) : '0;

  // Lane 1 follows lane 0 into a shared bin unless that bin just filled.
  logic                share_old;
  logic                overflow;
  logic                share_new;
  logic                joins_old1;
  logic                own1;
  logic                own_ok1;
  logic [NUM_BINS-1:0] own_bin1;
  logic [NUM_BINS-1:0] target1;
  logic [4:0]          slot1;
  logic                ready1;
  logic                go1;
  logic [NUM_BINS-1:0] join1;

  assign share_old = valid[0] & any_hit[0] & same_line;
  assign overflow = share_old & |(hit[0] & last_slot);
  assign share_new = alloc0 & same_line;
  assign joins_old1 = any_hit[1] & ~overflow;
  assign own1 = ~joins_old1 & ~share_new;
  assign own_ok1 = alloc0 ? has_two : has_free;
  assign own_bin1 = alloc0 ? second_free : first_free;

  always_comb begin
    if (joins_old1) begin
      slot1 = hit_count[1] + 5'(share_old);
      target1 = hit[1];
    end else if (share_new) begin
      slot1 = 5'd1;
      target1 = first_free;
    end else begin
      slot1 = 5'd0;
      target1 = own_bin1;
    end
  end

  assign ready1 = joins_old1 | share_new | own_ok1;
  assign tile_ready[1] = ready1 & ~wr_hold[1];
  assign go1 = valid[1] & ready1;
  assign join1 = go1 ? target1 : '0;

  // A lane that needs a bin while none is free closes the oldest open bin.
  // We stop closing once two closed bins wait for the streams, one per stream,
  // because each extra close would only add a short bin to the flush.
  logic                starved;
  logic [NUM_BINS-1:0] closed_rest;
  logic                closed_two;

  assign closed_rest = is_closed & ~(is_closed & (~is_closed + NUM_BINS'(1)));
  assign closed_two = |closed_rest;
  assign starved = (valid[0] & ~any_hit[0] & ~free0) | (valid[1] & own1 & ~own_ok1);

  // Lane 1 lost a contest when it needed a bin of its own and lane 0 took the
  // last free one.
  logic lost1;

  assign lost1 = valid[1] & own1 & alloc0 & ~has_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer1 <= 1'b0;
    end else if (lost1) begin
      prefer1 <= 1'b1;
    end else if (go1) begin
      prefer1 <= 1'b0;
    end
  end

  // Flush side
  logic [NUM_BINS-1:0] take_now;
  logic [NUM_BINS-1:0] freed;
  logic [NUM_BINS-1:0] pending;
  logic [NUM_BINS-1:0] avail;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      take_now[b] = 1'b0;
      freed[b] = 1'b0;
      pending[b] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        take_now[b] = take_now[b] | (take_valid[s] && cand_bin[take_bank[s]] == 4'(b));
        freed[b] = freed[b] | (free_valid[s] && free_bin[s] == 4'(b));
        pending[b] = pending[b] | (wr_valid[s] && wr_row[s][6:3] == 4'(b));
      end
      for (int r = 0; r < 4; r++) begin
        pending[b] = pending[b] | (wbuf_valid[r] && wbuf_row[r][6:3] == 4'(b));
      end
      avail[b] = is_closed[b] & ~pending[b];
    end
  end

  // Bin updates
  logic [NUM_BINS-1:0][5:0] count_next;
  logic [NUM_BINS-1:0]      full;
  logic [NUM_BINS-1:0]      close;
  logic [NUM_BINS-1:0]      alloc;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      if (join0[b] && join1[b]) begin
        count_next[b] = count[b] + 6'd2;
      end else if (join0[b] || join1[b]) begin
        count_next[b] = count[b] + 6'd1;
      end else begin
        count_next[b] = count[b];
      end
      full[b] = (last_slot[b] & (join0[b] | join1[b])) | (next_to_last[b] & join0[b] & join1[b]);
      alloc[b] = is_free[b] & (join0[b] | join1[b]);
      close[b] = is_open[b] & (full[b] | (age[b] >= timeout) | (starved & ~closed_two & oldest_open[b]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BINS; b++) begin
        state[b] <= FREE;
        count[b] <= 6'd0;
      end
    end else begin
      for (int b = 0; b < NUM_BINS; b++) begin
        case (state[b])
          FREE: begin
            if (alloc[b]) begin
              state[b] <= OPEN;
            end
          end
          OPEN: begin
            if (close[b]) begin
              state[b] <= CLOSED;
            end
          end
          CLOSED: begin
            if (take_now[b]) begin
              state[b] <= FLUSHING;
            end
          end
          default: begin
            if (freed[b]) begin
              state[b] <= FREE;
            end
          end
        endcase
        count[b] <= freed[b] ? 6'd0 : count_next[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BINS; b++) begin
      if (alloc[b]) begin
        bin_line[b] <= join0[b] ? tile_line[0] : tile_line[1];
        bin_bank[b] <= join0[b] ? tile_bank[0] : tile_bank[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BINS; b++) begin
      if (alloc[b]) begin
        age[b] <= 10'd0;
      end else if (is_open[b] && age[b] != 10'h3FF) begin
        age[b] <= age[b] + 10'd1;
      end
    end
  end

  // A new bin is younger than every bin in use, and lane 0's is the older of two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_in <= '0;
    end else begin
      for (int i = 0; i < NUM_BINS; i++) begin
        for (int j = i + 1; j < NUM_BINS; j++) begin
          if (alloc[i] && alloc[j]) begin
            first_in[pair_index(i, j)] <= join0[i];
          end else if (alloc[i]) begin
            first_in[pair_index(i, j)] <= 1'b0;
          end else if (alloc[j]) begin
            first_in[pair_index(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // Write requests to the bin store
  logic [1:0][3:0]        join_index;
  logic [1:0][USED_W-1:0] wr_used;
  logic                   unused_entry;

  assign unused_entry = ^{tile_entry[1][ENTRY_W-1:USED_W], tile_entry[0][ENTRY_W-1:USED_W]};

  always_comb begin
    join_index = '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      if (join0[b]) begin
        join_index[0] = join_index[0] | 4'(b);
      end
      if (join1[b]) begin
        join_index[1] = join_index[1] | 4'(b);
      end
    end
  end

  // A held write keeps its register until the bin store takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      if (!wr_hold[0]) begin
        wr_valid[0] <= go0;
      end
      if (!wr_hold[1]) begin
        wr_valid[1] <= go1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go0) begin
      wr_file[0] <= 4'(1) << slot0[1:0];
      wr_row[0] <= {join_index[0], slot0[4:2]};
      wr_used[0] <= tile_entry[0][USED_W-1:0];
    end
    if (go1) begin
      wr_file[1] <= 4'(1) << slot1[1:0];
      wr_row[1] <= {join_index[1], slot1[4:2]};
      wr_used[1] <= tile_entry[1][USED_W-1:0];
    end
  end

  assign wr_data[0] = {{(ENTRY_W - USED_W){1'b0}}, wr_used[0]};
  assign wr_data[1] = {{(ENTRY_W - USED_W){1'b0}}, wr_used[1]};

  // The flush is offered the oldest waiting bin of each bank and their order.
  // The offers are registered, so a bin taken in this cycle is still offered in
  // the next one, and txc_flush skips that bank for a cycle.
  logic [3:0][NUM_BINS-1:0] in_bank;
  logic [3:0][NUM_BINS-1:0] none_older;
  logic [3:0][NUM_BINS-1:0] oldest;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < NUM_BINS; b++) begin
        in_bank[k][b] = avail[b] && bin_bank[b] == 2'(k);
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < NUM_BINS; b++) begin
        none_older[k][b] = 1'b1;
        for (int c = 0; c < NUM_BINS; c++) begin
          if (c != b && in_bank[k][c] && older[c][b]) begin
            none_older[k][b] = 1'b0;
          end
        end
        oldest[k][b] = in_bank[k][b] & none_older[k][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        cand_valid[k] <= |in_bank[k];
      end
    end
  end

  logic [3:0][3:0] next_bin;
  logic [3:0][4:0] next_last;

  always_comb begin
    next_bin = '0;
    next_last = '0;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < NUM_BINS; b++) begin
        if (oldest[k][b]) begin
          next_bin[k] = next_bin[k] | 4'(b);
          next_last[k] = next_last[k] | 5'(count[b] - 6'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_bin <= next_bin;
    cand_last <= next_last;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        cand_older[k][j] <= (j != k) && |(oldest[k] & none_older[j]);
      end
    end
  end

  // Line of each stream's bin
  // A bin's line register is written only when the bin is allocated, so it
  // holds the line for the whole flush and txc_flush keeps no copy.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      send_line[s] = '0;
      for (int b = 0; b < NUM_BINS; b++) begin
        if (send_bin[s] == 4'(b)) begin
          send_line[s] = send_line[s] | bin_line[b];
        end
      end
    end
  end

  assign bin_busy = |(~is_free) | |wr_valid | |wbuf_valid;

  // Close causes
  // A bin that was open before the last edge and is not open now closed at
  // that edge. It closed full if it now holds 32 entries, since only a full
  // bin reaches 32, else by timeout if its age had reached the timeout before
  // the edge, else because a lane needed a bin. So a full bin that also timed
  // out counts as full, and a forced close of a bin that had timed out counts
  // as a timeout. The flags are kept on this unit's clock, which runs in the
  // cycle after a bin was open, since the bin is busy then.
  logic [NUM_BINS-1:0] was_open;
  logic [NUM_BINS-1:0] timed_out;
  logic [NUM_BINS-1:0] closed_now;
  logic [NUM_BINS-1:0] by_full;
  logic [NUM_BINS-1:0] by_timeout;
  logic [NUM_BINS-1:0] by_forced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_open <= '0;
      timed_out <= '0;
    end else begin
      for (int b = 0; b < NUM_BINS; b++) begin
        was_open[b] <= is_open[b];
        timed_out[b] <= age[b] >= timeout;
      end
    end
  end

  always_comb begin
    closed_full = '0;
    closed_timeout = '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      closed_now[b] = was_open[b] & is_closed[b];
      by_full[b] = closed_now[b] & count[b][5];
      by_timeout[b] = closed_now[b] & ~count[b][5] & timed_out[b];
      by_forced[b] = closed_now[b] & ~count[b][5] & ~timed_out[b];
      closed_full = closed_full + 2'(by_full[b]);
      closed_timeout = closed_timeout + 5'(by_timeout[b]);
    end
  end

  assign closed_forced = |by_forced;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        assert (!valid[lane] || (hit[lane] & (hit[lane] - NUM_BINS'(1))) == '0);
      end
      for (int b = 0; b < NUM_BINS; b++) begin
        assert (!take_now[b] || (is_closed[b] && !pending[b]));
        assert (!freed[b] || is_flushing[b]);
        assert (count[b] <= 6'd32);
        assert (!was_open[b] || is_open[b] || is_closed[b]);
      end
      assert ((by_forced & (by_forced - NUM_BINS'(1))) == '0);
      assert (!(prefer1 && lost1));
      assert (NUM_BINS >= 2 && NUM_BINS <= 16);
    end
  end

endmodule
