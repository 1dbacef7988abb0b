// Bins unit, bin store and flush streams: a row gives out no more fragments than were written to it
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

  localparam int SPLIT_BIT = 16;
  localparam int INDEX_LSB = 17;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] FLUSHING = 2'd3;

  // scope inputs
  logic                    rst_n;
  logic [1:0]              tile_valid;
  logic [1:0][LINE_W-1:0]  tile_line;
  logic [1:0][1:0]         tile_bank;
  logic [1:0][ENTRY_W-1:0] tile_entry;
  logic [9:0]              timeout;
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
  logic [4:0]              entry_index;
  logic [3:0]              slot_bin;
  logic [4:0]              slot;

  localparam int INPUTS_W = 1 + 2 + 2 * LINE_W + 4 + 2 * ENTRY_W + 10 + 4 + 1
                          + 4 + 4 + 4 + 4 + 4 + 1 + 2 + 1 + 1 + 1 + 4 + 1 + 1 + 1 + 5 + 4 + 5;

  logic [INPUTS_W-1:0] inputs;

  assign inputs = free[INPUTS_W-1:0];
  assign {slot, slot_bin, entry_index, l2_busy, tracker_busy, rsp_busy, rsp_route_busy, desc_we, desc_pending,
          lane_busy, req_holding, inval_active, bank_busy, bank_in_valid, rsp_path_busy, flush_route_busy,
          bank_rst_n, inval_hold, stream_credit, timeout, tile_entry, tile_bank, tile_line, tile_valid,
          rst_n} = inputs;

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
  logic [1:0]              wr_hold;
  logic [3:0]              wbuf_valid;
  logic [3:0][6:0]         wbuf_row;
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

  // bin store
  logic [3:0]              rd_enable;
  logic [3:0][6:0]         rd_row;
  logic [3:0][ENTRY_W-1:0] rd_data;

  txc_bin_store u_store (
    .clk        (bins_clk),
    .rst_n      (rst_n),
    .wr_valid   (wr_valid),
    .wr_file    (wr_file),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .wr_hold    (wr_hold),
    .wbuf_valid (wbuf_valid),
    .wbuf_row   (wbuf_row),
    .rd_enable  (rd_enable),
    .rd_row     (rd_row),
    .rd_data    (rd_data)
  );

  // flush streams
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
  logic fixed;
  logic reset_ok;

  assign stable = inputs[INPUTS_W-15:1] == inputs_past[INPUTS_W-15:1];
  assign fixed = first || inputs[INPUTS_W-1:INPUTS_W-14] == inputs_past[INPUTS_W-1:INPUTS_W-14];

  always_comb begin
    reset_ok = 1'b1;
    if (edges < 2'd2 && rst_n) begin
      reset_ok = 1'b0;
    end
    if (!first && rst_n && !rst_past && !(rising && reset_edges_next >= 2'd2)) begin
      reset_ok = 1'b0;
    end
  end

  // proved by mutant-seq-flush-gates, and left out by a bad input's run
  logic gates_ok;

`ifdef WITHOUT_GATES
  assign gates_ok = 1'b1;
`else
  assign gates_ok = !(rising && edges != 2'd0)
                 || ((!current_past || (bins_clk && flush_clk))
                  && (!stream_past || flush_clk)
                  && (!offer_past || (bins_clk && flush_clk)));
`endif

  // proved by mutant-seq-bin-offers once the unit has taken a reset edge
  logic bins_reset = 1'b0;
  logic bins_clk_past;
  logic flush_clk_past;
  logic bins_facts;

  always_ff @(posedge global_clock) begin
    bins_clk_past <= bins_clk;
    flush_clk_past <= flush_clk;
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

  // symbolic row
  function automatic logic fragment(input logic [ENTRY_W-1:0] entry, input logic [4:0] index);
    fragment = entry[SPLIT_BIT] && entry[INDEX_LSB +: 5] == index;
  endfunction

  logic [1:0]         file;
  logic [6:0]         row;
  logic [3:0]         watched;
  logic [3:0][63:0]   kept;
  logic [3:0]         file_write;
  logic [3:0][6:0]    file_write_row;

  assign file = slot[1:0];
  assign row = {slot_bin, slot[4:2]};

  assign watched[0] = u_store.g_file[0].u_file.u_macro.watch == row;
  assign watched[1] = u_store.g_file[1].u_file.u_macro.watch == row;
  assign watched[2] = u_store.g_file[2].u_file.u_macro.watch == row;
  assign watched[3] = u_store.g_file[3].u_file.u_macro.watch == row;
  assign kept[0] = u_store.g_file[0].u_file.u_macro.kept;
  assign kept[1] = u_store.g_file[1].u_file.u_macro.kept;
  assign kept[2] = u_store.g_file[2].u_file.u_macro.kept;
  assign kept[3] = u_store.g_file[3].u_file.u_macro.kept;
  assign file_write[0] = u_store.g_file[0].write_enable;
  assign file_write[1] = u_store.g_file[1].write_enable;
  assign file_write[2] = u_store.g_file[2].write_enable;
  assign file_write[3] = u_store.g_file[3].write_enable;
  assign file_write_row[0] = u_store.g_file[0].write_row;
  assign file_write_row[1] = u_store.g_file[1].write_row;
  assign file_write_row[2] = u_store.g_file[2].write_row;
  assign file_write_row[3] = u_store.g_file[3].write_row;

  // what the row and the streams do at the coming edge
  logic       read_here;
  logic       write_here;
  logic [3:0] load_here;
  logic       kept_fragment;
  logic [3:0] stream_fragment;

  always_comb begin
    read_here = rd_enable[file] && rd_row[file] == row;
    write_here = file_write[file] && file_write_row[file] == row;
    kept_fragment = fragment(kept[file], entry_index);
    for (int b = 0; b < 4; b++) begin
      load_here[b] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        load_here[b] = load_here[b] | (u_flush.go[s] && u_flush.cur_bank[s] == 2'(b)
                                     && u_flush.cur_bin[s] == slot_bin && u_flush.cur_slot[s] == slot);
      end
      stream_fragment[b] = fragment(stream_entry[b], entry_index);
    end
  end

  // The bins unit's run assumes these of the flush streams at its edges.
  logic flush_terms;

  assign flush_terms = (!take_valid[0] || cand_valid[take_bank[0]]) && (!take_valid[1] || cand_valid[take_bank[1]])
                    && (!free_valid[0] || u_bin.state[free_bin[0]] == FLUSHING)
                    && (!free_valid[1] || u_bin.state[free_bin[1]] == FLUSHING);

  logic       read_past;
  logic       write_past;
  logic       alloc_past;
  logic       flush_past;
  logic [3:0] load_past;
  logic       kept_past;
  logic [3:0] sent_past;
  logic [3:0] valid_past;
  logic [3:0] fragment_past;
  logic [3:0][1:0] entry_file_past;

  always_ff @(posedge global_clock) begin
    read_past <= read_here;
    write_past <= write_here;
    alloc_past <= u_bin.alloc[slot_bin];
    flush_past <= flush_terms;
    load_past <= load_here;
    kept_past <= kept_fragment;
    sent_past <= u_flush.sent;
    valid_past <= stream_valid;
    fragment_past <= stream_fragment;
    entry_file_past <= u_flush.entry_file;
  end

  logic bins_rise;
  logic flush_rise;

  assign bins_rise = rising && bins_clk && !bins_clk_past;
  assign flush_rise = rising && flush_clk && !flush_clk_past;

  // Ghost state, updated at each rising edge of clk from the values before
  // it. live: the last reset edge reset both units. written: the row was
  // written since its bin was allocated, as in the bins unit's run. held:
  // the row holds a word written since the last reset edge and not yet read
  // by a stream. source: stream register b holds the word of a read at the
  // last edge, here from the symbolic row, and whether that word was a
  // fragment.
  logic       live_q = 1'b0;
  logic       written_q;
  logic       written;
  logic       held_q;
  logic [3:0] source_q;
  logic [3:0] source_here_q;
  logic [3:0] source_fragment_q;
  logic       live;
  logic       held;
  logic [3:0] source;
  logic [3:0] source_here;
  logic [3:0] source_fragment;

  always_comb begin
    live = live_q;
    written = written_q;
    held = held_q;
    source = source_q;
    source_here = source_here_q;
    source_fragment = source_fragment_q;
    if (rising) begin
      live = rst_past ? live_q : bins_rise && flush_rise;
      if (bins_rise) begin
        written = rst_past && !alloc_past && (written_q || write_past);
      end
      held = rst_past && ((held_q && !(bins_rise && read_past)) || (bins_rise && write_past));
      for (int b = 0; b < 4; b++) begin
        source[b] = rst_past && flush_rise && bins_rise && sent_past[b];
        source_here[b] = load_past[b];
        source_fragment[b] = kept_past;
      end
    end
  end

  always_ff @(posedge global_clock) begin
    live_q <= live;
    written_q <= written;
    held_q <= held;
    source_q <= source;
    source_here_q <= source_here;
    source_fragment_q <= source_fragment;
  end

  // claims at each rising edge of clk out of reset
  logic       counted;
  logic       live_ok;
  logic       flush_ok;
  logic       read_ok;
  logic [3:0] give_ok;
  logic       files_ok;

  assign counted = rising && rst_past;
  assign live_ok = !counted || live_q;
  assign flush_ok = !(counted && bins_rise) || flush_past;
  assign read_ok = !(counted && bins_rise && read_past) || held_q;

  always_comb begin
    files_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      give_ok[b] = !(counted && valid_past[b])
                || (source_q[b] && (!source_here_q[b] || fragment_past[b] == source_fragment_q[b]));
      for (int c = b + 1; c < 4; c++) begin
        if (counted && valid_past[b] && valid_past[c] && entry_file_past[b] == entry_file_past[c]) begin
          files_ok = 1'b0;
        end
      end
    end
  end

  // proved by mutant-cons-bins-write on the bins unit and bin store, from
  // the unit's first reset edge on
  logic [5:0] slot_facts;
  logic       lines_differ;

  cons_bins_facts u_slot_facts (
    .state        (u_bin.state),
    .count        (u_bin.count),
    .bin_line     (u_bin.bin_line),
    .bin_bank     (u_bin.bin_bank),
    .wr_valid     (wr_valid),
    .wr_file      (wr_file),
    .wr_row       (wr_row),
    .wbuf_valid   (wbuf_valid),
    .wbuf_row     (wbuf_row),
    .cand_valid   (cand_valid),
    .cand_bin     (cand_bin),
    .cand_last    (cand_last),
    .slot_bin     (slot_bin),
    .slot         (slot),
    .written      (written),
    .line         ('0),
    .hold         (slot_facts),
    .lines_differ (lines_differ)
  );

  // invariants while live
  logic [1:0] current_ok;
  logic [1:0] next_ok;
  logic [3:0] offer_ok;
  logic       held_ok;
  logic [1:0] stream_ok;
  logic [3:0] source_ok;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      current_ok[s] = !u_flush.cur_valid[s]
                   || (u_bin.state[u_flush.cur_bin[s]] == FLUSHING
                    && u_bin.bin_bank[u_flush.cur_bin[s]] == u_flush.cur_bank[s]
                    && u_flush.cur_slot[s] <= u_flush.cur_last[s]);
      next_ok[s] = !u_flush.next_valid[s]
                || (u_flush.cur_valid[s] && u_flush.next_bin[s] != u_flush.cur_bin[s]
                 && u_bin.state[u_flush.next_bin[s]] == FLUSHING
                 && u_bin.bin_bank[u_flush.next_bin[s]] == u_flush.next_bank[s]);
      stream_ok[s] = (!(u_flush.cur_valid[s] && u_flush.cur_bin[s] == slot_bin
                        && u_flush.cur_slot[s] <= slot && slot <= u_flush.cur_last[s])
                   && !(u_flush.next_valid[s] && u_flush.next_bin[s] == slot_bin && slot <= u_flush.next_last[s]))
                  || held;
    end
    for (int k = 0; k < 4; k++) begin
      offer_ok[k] = !cand_valid[k] || u_flush.taken_last[k] || u_bin.state[cand_bin[k]] == CLOSED;
    end
    held_ok = !((u_bin.state[slot_bin] == OPEN || u_bin.state[slot_bin] == CLOSED) && written) || held;
    for (int b = 0; b < 4; b++) begin
      source_ok[b] = source[b] == stream_valid[b]
                  && (!(source[b] && source_here[b])
                      || (u_flush.entry_file[b] == file && stream_fragment[b] == source_fragment[b]));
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

  // Every reset edge opens both gates for the next edge, so the last edge
  // of a reset resets both units.
  logic reset_open;

  assign reset_open = edges == 2'd0 || reset_edges_next == 2'd0 || (bins_enabled && flush_enabled);

  logic [63:0] all_checks;

  assign all_checks = {
    48'hffffffffffff,
    reset_open,
    edges < 2'd2 || !rst_n || live,
    live_ok,
    read_ok,
    &give_ok,
    files_ok,
    !live_q || bins_reset,
    !live || enables_ok,
    !live || &current_ok,
    !live || &next_ok,
    !live || (u_flush.bank_used[0] & u_flush.bank_used[1]) == 4'd0,
    !live || &offer_ok,
    !live || held_ok,
    flush_ok,
    !live || &stream_ok,
    !live || &source_ok
  };

  // No register may take an edge in the first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && (first || stable || rising) && fixed && reset_ok
                && gates_ok && (!bins_reset || (bins_facts && lines_differ && slot_facts[5:3] == 3'b111 && slot_facts[1:0] == 2'b11))
                && &watched;
  // A bad input's run checks the claims alone, so that it fails at a claim
  // and not first at an invariant that the claim rests on.
`ifdef CLAIMS_ONLY
  assign checked = all_checks | 64'h0000_0000_0000_c3fb;
`else
  assign checked = all_checks;
`endif

endmodule
