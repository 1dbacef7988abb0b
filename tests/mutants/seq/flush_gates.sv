// Bins unit, flush streams and clock control: the gates open behind every stream
module scope_core
  import txc_pkg::*;
(
  input  logic          global_clock,
  input  logic          clk,
  input  logic [4095:0] free,
  output logic          assumed,
  output logic [63:0]   checked
);

  localparam int NUM_BINS = 16;

  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] FLUSHING = 2'd3;

  // scope inputs
  logic                    rst_n;
  logic [1:0]              tile_valid;
  logic [1:0][LINE_W-1:0]  tile_line;
  logic [1:0][1:0]         tile_bank;
  logic [1:0][ENTRY_W-1:0] tile_entry;
  logic [9:0]              timeout;
  logic [1:0]              wr_hold;
  logic [3:0]              wbuf_valid;
  logic [3:0][6:0]         wbuf_row;
  logic [3:0][ENTRY_W-1:0] rd_data;
  logic [3:0]              stream_credit;
  logic                    inval_hold;
  logic [3:0]              bank_rst_n;
  logic [3:0]              flush_route_busy;
  logic [3:0]              rsp_path_busy;
  logic [3:0]              bank_in_valid;
  logic [3:0]              bank_busy;
  logic                    inval_active;
  logic [1:0]              req_holding;
  logic                    lane_busy;
  logic                    desc_pending;
  logic                    desc_we;
  logic [3:0]              rsp_route_busy;
  logic                    rsp_busy;
  logic                    tracker_busy;
  logic                    l2_busy;

  localparam int INPUTS_W = 1 + 2 + 2 * LINE_W + 4 + 2 * ENTRY_W + 10 + 2 + 4 + 28 + 4 * ENTRY_W + 4 + 1
                          + 4 + 4 + 4 + 4 + 4 + 1 + 2 + 1 + 1 + 1 + 4 + 1 + 1 + 1;

  logic [INPUTS_W-1:0] inputs;

  assign inputs = free[INPUTS_W-1:0];
  assign {l2_busy, tracker_busy, rsp_busy, rsp_route_busy, desc_we, desc_pending, lane_busy, req_holding,
          inval_active, bank_busy, bank_in_valid, rsp_path_busy, flush_route_busy, bank_rst_n, inval_hold,
          stream_credit, rd_data, wbuf_row, wbuf_valid, wr_hold, timeout, tile_entry, tile_bank, tile_line,
          tile_valid, rst_n} = inputs;

  // clock control
  logic [3:0] bank_clk;
  logic       lanes_clk;
  logic       bins_clk;
  logic       flush_clk;
  logic       rsp_clk;
  logic       l2_clk;
  logic [3:0] flush_chosen;
  logic [3:0] flush_holding;
  logic       bin_busy;
  logic       flush_busy;

  txc_clock_ctl u_clock_ctl (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .rsp_busy         (rsp_busy),
    .tracker_busy     (tracker_busy),
    .l2_busy          (l2_busy),
    .bank_clk         (bank_clk),
    .lanes_clk        (lanes_clk),
    .bins_clk         (bins_clk),
    .flush_clk        (flush_clk),
    .rsp_clk          (rsp_clk),
    .l2_clk           (l2_clk)
  );

  // bins unit
  logic [1:0]              tile_ready;
  logic [1:0]              wr_valid;
  logic [1:0][3:0]         wr_file;
  logic [1:0][6:0]         wr_row;
  logic [1:0][ENTRY_W-1:0] wr_data;
  logic [3:0]              cand_valid;
  logic [3:0][3:0]         cand_bin;
  logic [3:0][4:0]         cand_last;
  logic [3:0][3:0]         cand_older;
  logic [1:0]              take_valid;
  logic [1:0][1:0]         take_bank;
  logic [1:0]              free_valid;
  logic [1:0][3:0]         free_bin;
  logic [1:0][3:0]         send_bin;
  logic [1:0][LINE_W-1:0]  send_line;
  logic                    closed_any;
  logic [1:0]              closed_full;
  logic [4:0]              closed_timeout;
  logic                    closed_forced;

  txc_bin #(
    .NUM_BINS (NUM_BINS)
  ) u_bin (
    .clk            (bins_clk),
    .rst_n          (rst_n),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_line      (tile_line),
    .tile_bank      (tile_bank),
    .tile_entry     (tile_entry),
    .timeout        (timeout),
    .wr_valid       (wr_valid),
    .wr_file        (wr_file),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_hold        (wr_hold),
    .wbuf_valid     (wbuf_valid),
    .wbuf_row       (wbuf_row),
    .cand_valid     (cand_valid),
    .cand_bin       (cand_bin),
    .cand_last      (cand_last),
    .cand_older     (cand_older),
    .take_valid     (take_valid),
    .take_bank      (take_bank),
    .free_valid     (free_valid),
    .free_bin       (free_bin),
    .send_bin       (send_bin),
    .send_line      (send_line),
    .closed_any     (closed_any),
    .closed_full    (closed_full),
    .closed_timeout (closed_timeout),
    .closed_forced  (closed_forced),
    .bin_busy       (bin_busy)
  );

  // flush streams
  logic [3:0]              rd_enable;
  logic [3:0][6:0]         rd_row;
  logic [3:0]              stream_valid;
  logic [3:0][LINE_W-1:0]  stream_line;
  logic [3:0][ENTRY_W-1:0] stream_entry;
  logic                    flush_idle;

  txc_flush u_flush (
    .clk               (flush_clk),
    .rst_n             (rst_n),
    .cand_valid        (cand_valid),
    .cand_bin          (cand_bin),
    .cand_last         (cand_last),
    .cand_older        (cand_older),
    .closed_any        (closed_any),
    .take_valid        (take_valid),
    .take_bank         (take_bank),
    .free_valid        (free_valid),
    .free_bin          (free_bin),
    .send_bin          (send_bin),
    .send_line         (send_line),
    .rd_enable         (rd_enable),
    .rd_row            (rd_row),
    .rd_data           (rd_data),
    .bank_flush_valid  (stream_valid),
    .bank_flush_line   (stream_line),
    .bank_flush_entry  (stream_entry),
    .bank_flush_credit (stream_credit),
    .flush_chosen      (flush_chosen),
    .flush_holding     (flush_holding),
    .inval_hold        (inval_hold),
    .flush_idle        (flush_idle),
    .flush_busy        (flush_busy)
  );

  // history
  logic                first = 1'b1;
  logic                clk_past;
  logic                rst_past;
  logic [INPUTS_W-1:0] inputs_past;
  logic [1:0]          edges = 2'd0;
  logic [1:0]          reset_edges;
  logic [1:0]          reset_edges_next;
  logic                rising;
  logic                current_past;
  logic                stream_past;
  logic                offer_past;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    rst_past <= rst_n;
    inputs_past <= inputs;
    if (rising && edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    reset_edges <= reset_edges_next;
    current_past <= |u_flush.cur_valid;
    stream_past <= |stream_valid;
    offer_past <= |cand_valid;
  end

  assign rising = !first && clk && !clk_past;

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

  assign stable = inputs[INPUTS_W-1:1] == inputs_past[INPUTS_W-1:1];

  always_comb begin
    reset_ok = 1'b1;
    if (edges < 2'd2 && rst_n) begin
      reset_ok = 1'b0;
    end
    if (!first && rst_n && !rst_past && !(rising && reset_edges_next >= 2'd2)) begin
      reset_ok = 1'b0;
    end
  end

  // lemma: the bins and flush gates pass every edge that a stream needs
  logic gates_ok;

  assign gates_ok = !(rising && edges != 2'd0)
                 || ((!current_past || (bins_clk && flush_clk))
                  && (!stream_past || flush_clk)
                  && (!offer_past || (bins_clk && flush_clk)));

  // The bins unit's own facts, proved by mutant-seq-bin-offers once the unit
  // has taken a reset edge: the oldest waiting bin of a bank is one bin, the
  // age bits that will be offered order the banks, and an offer names a
  // closed or flushing bin of its bank.
  logic       bins_reset = 1'b0;
  logic       bins_clk_past;
  logic       bins_facts;

  always_ff @(posedge global_clock) begin
    bins_clk_past <= bins_clk;
    if (!first && bins_clk && !bins_clk_past && !rst_past) begin
      bins_reset <= 1'b1;
    end
  end

  bin_facts u_bin_facts (
    .in_bank    (u_bin.in_bank),
    .oldest     (u_bin.oldest),
    .none_older (u_bin.none_older),
    .state      (u_bin.state),
    .bin_bank   (u_bin.bin_bank),
    .cand_valid (cand_valid),
    .cand_bin   (cand_bin),
    .cand_older (cand_older),
    .hold       (bins_facts)
  );

  // invariants, from the cycle after the second edge on
  logic       clean;
  logic [1:0] current_ok;
  logic [1:0] next_ok;
  logic [3:0] offer_ok;

  assign clean = edges >= 2'd2;

  // Held bins are flushing in their own bank, and an offer not taken at the
  // last edge is still closed.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      current_ok[s] = !u_flush.cur_valid[s]
                   || (u_bin.state[u_flush.cur_bin[s]] == FLUSHING
                    && u_bin.bin_bank[u_flush.cur_bin[s]] == u_flush.cur_bank[s]);
      next_ok[s] = !u_flush.next_valid[s]
                || (u_flush.cur_valid[s] && u_flush.next_bin[s] != u_flush.cur_bin[s]
                 && u_bin.state[u_flush.next_bin[s]] == FLUSHING
                 && u_bin.bin_bank[u_flush.next_bin[s]] == u_flush.next_bank[s]);
    end
    for (int k = 0; k < 4; k++) begin
      offer_ok[k] = !cand_valid[k] || u_flush.taken_last[k] || u_bin.state[cand_bin[k]] == CLOSED;
    end
  end

  // The enable flops are loaded from the activity of the cycle before, so
  // they are already set in the cycle after a stream takes its bin.
  logic bins_enabled;
  logic flush_enabled;
  logic enables_ok;

  assign bins_enabled = u_clock_ctl.enable_q[5];
  assign flush_enabled = u_clock_ctl.enable_q[6];
  assign enables_ok = (!(|u_flush.cur_valid) || (bins_enabled && flush_enabled))
                   && (!(|stream_valid) || flush_enabled)
                   && (!(|cand_valid) || (bins_enabled && flush_enabled));

  logic [63:0] all_checks;

  assign all_checks = {
    56'hffffffffffffff,
    gates_ok,
    !clean || bins_reset,
    !clean || enables_ok,
    !clean || &current_ok,
    !clean || &next_ok,
    !clean || (u_flush.bank_used[0] & u_flush.bank_used[1]) == 4'd0,
    !clean || &offer_ok,
    1'b1
  };

  // No register may take an edge in the first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && (first || stable || rising) && reset_ok
                && (!bins_reset || bins_facts);
  assign checked = all_checks;

endmodule
