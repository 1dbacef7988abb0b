// Bin store file 1 read on every bins clock edge: flush streams, bin store and flush routes
module scope_core
  import txc_pkg::*;
(
  input  logic          global_clock,
  input  logic          clk,
  input  logic [4095:0] free,
  output logic          assumed,
  output logic [63:0]   checked
);

  localparam int USED_W = 46;
  localparam int FLUSH_W = LINE_W + USED_W;

  // scope inputs
  logic                    rst_n;
  logic                    bins_enable;
  logic                    flush_enable;
  logic [3:0]              cand_valid;
  logic [3:0][3:0]         cand_bin;
  logic [3:0][4:0]         cand_last;
  logic [3:0][3:0]         cand_older;
  logic                    closed_any;
  logic [1:0][LINE_W-1:0]  send_line;
  logic [3:0]              stream_credit;
  logic                    inval_hold;
  logic [1:0]              wr_valid;
  logic [1:0][3:0]         wr_file;
  logic [1:0][6:0]         wr_row;
  logic [1:0][ENTRY_W-1:0] wr_data;

  localparam int INPUTS_W = 1 + 1 + 1 + 4 + 16 + 20 + 16 + 1 + 2 * LINE_W + 4 + 1 + 2 + 8 + 14 + 2 * ENTRY_W;

  logic [INPUTS_W-1:0] inputs;

  assign inputs = free[INPUTS_W-1:0];
  assign {wr_data, wr_row, wr_file, wr_valid, inval_hold, stream_credit, send_line, closed_any, cand_older,
          cand_last, cand_bin, cand_valid, flush_enable, bins_enable, rst_n} = inputs;

  // unit clocks
  logic bins_clk;
  logic flush_clk;

  ICGx1_ASAP7_75t_R u_bins_gate (
    .GCLK (bins_clk),
    .ENA  (bins_enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

  ICGx1_ASAP7_75t_R u_flush_gate (
    .GCLK (flush_clk),
    .ENA  (flush_enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

  // right copy
  logic [1:0]               right_take_valid;
  logic [1:0][1:0]          right_take_bank;
  logic [1:0]               right_free_valid;
  logic [1:0][3:0]          right_free_bin;
  logic [1:0][3:0]          right_send_bin;
  logic [3:0]               right_rd_enable;
  logic [3:0][6:0]          right_rd_row;
  logic [3:0][ENTRY_W-1:0]  right_rd_data;
  logic [3:0]               right_stream_valid;
  logic [3:0][LINE_W-1:0]   right_stream_line;
  logic [3:0][ENTRY_W-1:0]  right_stream_entry;
  logic [3:0]               right_flush_chosen;
  logic [3:0]               right_flush_holding;
  logic                     right_flush_idle;
  logic                     right_flush_busy;
  logic [1:0]               right_wr_hold;
  logic [3:0]               right_wbuf_valid;
  logic [3:0][6:0]          right_wbuf_row;
  logic [3:0]               right_flush_valid;
  logic [3:0][FLUSH_W-1:0]  right_flush_data;
  logic [3:0]               right_route_busy;

  txc_flush right_flush (
    .clk               (flush_clk),
    .rst_n             (rst_n),
    .cand_valid        (cand_valid),
    .cand_bin          (cand_bin),
    .cand_last         (cand_last),
    .cand_older        (cand_older),
    .closed_any        (closed_any),
    .take_valid        (right_take_valid),
    .take_bank         (right_take_bank),
    .free_valid        (right_free_valid),
    .free_bin          (right_free_bin),
    .send_bin          (right_send_bin),
    .send_line         (send_line),
    .rd_enable         (right_rd_enable),
    .rd_row            (right_rd_row),
    .rd_data           (right_rd_data),
    .bank_flush_valid  (right_stream_valid),
    .bank_flush_line   (right_stream_line),
    .bank_flush_entry  (right_stream_entry),
    .bank_flush_credit (stream_credit),
    .flush_chosen      (right_flush_chosen),
    .flush_holding     (right_flush_holding),
    .inval_hold        (inval_hold),
    .flush_idle        (right_flush_idle),
    .flush_busy        (right_flush_busy)
  );

  txc_bin_store right_store (
    .clk        (bins_clk),
    .rst_n      (rst_n),
    .wr_valid   (wr_valid),
    .wr_file    (wr_file),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .wr_hold    (right_wr_hold),
    .wbuf_valid (right_wbuf_valid),
    .wbuf_row   (right_wbuf_row),
    .rd_enable  (right_rd_enable),
    .rd_row     (right_rd_row),
    .rd_data    (right_rd_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_right_route
    txc_route #(
      .WIDTH  (FLUSH_W),
      .STAGES (1)
    ) u_flush_route (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .in_valid  (right_stream_valid[b]),
      .in_data   ({right_stream_line[b], right_stream_entry[b][USED_W-1:0]}),
      .out_valid (right_flush_valid[b]),
      .out_data  (right_flush_data[b]),
      .busy      (right_route_busy[b])
    );
  end

  // mutated copy
  logic [1:0]               mutant_take_valid;
  logic [1:0][1:0]          mutant_take_bank;
  logic [1:0]               mutant_free_valid;
  logic [1:0][3:0]          mutant_free_bin;
  logic [1:0][3:0]          mutant_send_bin;
  logic [3:0]               mutant_rd_enable;
  logic [3:0][6:0]          mutant_rd_row;
  logic [3:0][ENTRY_W-1:0]  mutant_rd_data;
  logic [3:0]               mutant_stream_valid;
  logic [3:0][LINE_W-1:0]   mutant_stream_line;
  logic [3:0][ENTRY_W-1:0]  mutant_stream_entry;
  logic [3:0]               mutant_flush_chosen;
  logic [3:0]               mutant_flush_holding;
  logic                     mutant_flush_idle;
  logic                     mutant_flush_busy;
  logic [1:0]               mutant_wr_hold;
  logic [3:0]               mutant_wbuf_valid;
  logic [3:0][6:0]          mutant_wbuf_row;
  logic [3:0]               mutant_flush_valid;
  logic [3:0][FLUSH_W-1:0]  mutant_flush_data;
  logic [3:0]               mutant_route_busy;

  txc_flush_mutant mutant_flush (
    .clk               (flush_clk),
    .rst_n             (rst_n),
    .cand_valid        (cand_valid),
    .cand_bin          (cand_bin),
    .cand_last         (cand_last),
    .cand_older        (cand_older),
    .closed_any        (closed_any),
    .take_valid        (mutant_take_valid),
    .take_bank         (mutant_take_bank),
    .free_valid        (mutant_free_valid),
    .free_bin          (mutant_free_bin),
    .send_bin          (mutant_send_bin),
    .send_line         (send_line),
    .rd_enable         (mutant_rd_enable),
    .rd_row            (mutant_rd_row),
    .rd_data           (mutant_rd_data),
    .bank_flush_valid  (mutant_stream_valid),
    .bank_flush_line   (mutant_stream_line),
    .bank_flush_entry  (mutant_stream_entry),
    .bank_flush_credit (stream_credit),
    .flush_chosen      (mutant_flush_chosen),
    .flush_holding     (mutant_flush_holding),
    .inval_hold        (inval_hold),
    .flush_idle        (mutant_flush_idle),
    .flush_busy        (mutant_flush_busy)
  );

  txc_bin_store_mutant mutant_store (
    .clk        (bins_clk),
    .rst_n      (rst_n),
    .wr_valid   (wr_valid),
    .wr_file    (wr_file),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .wr_hold    (mutant_wr_hold),
    .wbuf_valid (mutant_wbuf_valid),
    .wbuf_row   (mutant_wbuf_row),
    .rd_enable  (mutant_rd_enable),
    .rd_row     (mutant_rd_row),
    .rd_data    (mutant_rd_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_mutant_route
    txc_route_mutant #(
      .WIDTH  (FLUSH_W),
      .STAGES (1)
    ) u_flush_route (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .in_valid  (mutant_stream_valid[b]),
      .in_data   ({mutant_stream_line[b], mutant_stream_entry[b][USED_W-1:0]}),
      .out_valid (mutant_flush_valid[b]),
      .out_data  (mutant_flush_data[b]),
      .busy      (mutant_route_busy[b])
    );
  end

  // Both copies' files hold the same contents, as their write ports see the
  // same requests. A read of one row at one edge thus gives one word in both.
  logic words_equal;

  assign words_equal = right_store.g_file[0].u_file.u_macro.word == mutant_store.g_file[0].u_file.u_macro.word
                    && right_store.g_file[1].u_file.u_macro.word == mutant_store.g_file[1].u_file.u_macro.word
                    && right_store.g_file[2].u_file.u_macro.word == mutant_store.g_file[2].u_file.u_macro.word
                    && right_store.g_file[3].u_file.u_macro.word == mutant_store.g_file[3].u_file.u_macro.word;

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
    current_past <= |right_flush.cur_valid;
    stream_past <= |right_stream_valid;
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
  logic gates_ok;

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

  // proved by mutant-seq-flush-gates
  assign gates_ok = !(rising && edges != 2'd0)
                 || ((!current_past || (bins_clk && flush_clk))
                  && (!stream_past || flush_clk)
                  && (!offer_past || (bins_clk && flush_clk)));

  // checks
  logic       outputs_equal;
  logic [3:0] route_equal;
  logic       flush_equal;
  logic       store_equal;
  logic       read_equal;
  logic       file1_used;

  // The entry at a bank's pins is compared only while its valid is high,
  // because the bank loads it only then.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      route_equal[b] = right_flush_valid[b] == mutant_flush_valid[b]
                    && right_flush_data[b][FLUSH_W-1:USED_W] == mutant_flush_data[b][FLUSH_W-1:USED_W]
                    && (!right_flush_valid[b] || right_flush_data[b] == mutant_flush_data[b]);
    end
  end

  assign outputs_equal = right_take_valid == mutant_take_valid && right_take_bank == mutant_take_bank
                      && right_free_valid == mutant_free_valid && right_free_bin == mutant_free_bin
                      && right_send_bin == mutant_send_bin && right_flush_chosen == mutant_flush_chosen
                      && right_flush_holding == mutant_flush_holding && right_flush_idle == mutant_flush_idle
                      && right_flush_busy == mutant_flush_busy && right_wr_hold == mutant_wr_hold
                      && right_wbuf_valid == mutant_wbuf_valid && right_wbuf_row == mutant_wbuf_row
                      && right_route_busy == mutant_route_busy && &route_equal;

  assign flush_equal = right_flush.cur_valid == mutant_flush.cur_valid && right_flush.cur_bin == mutant_flush.cur_bin
                    && right_flush.cur_bank == mutant_flush.cur_bank && right_flush.cur_last == mutant_flush.cur_last
                    && right_flush.cur_slot == mutant_flush.cur_slot && right_flush.next_valid == mutant_flush.next_valid
                    && right_flush.next_bin == mutant_flush.next_bin && right_flush.next_bank == mutant_flush.next_bank
                    && right_flush.next_last == mutant_flush.next_last
                    && right_flush.second_older == mutant_flush.second_older
                    && right_flush.credit == mutant_flush.credit && right_flush.taken_last == mutant_flush.taken_last
                    && right_stream_valid == mutant_stream_valid && right_stream_line == mutant_stream_line
                    && right_flush.entry_file == mutant_flush.entry_file;

  assign store_equal = right_store.lane1_first == mutant_store.lane1_first
                    && right_store.g_file[0].buffer_data == mutant_store.g_file[0].buffer_data
                    && right_store.g_file[1].buffer_data == mutant_store.g_file[1].buffer_data
                    && right_store.g_file[2].buffer_data == mutant_store.g_file[2].buffer_data
                    && right_store.g_file[3].buffer_data == mutant_store.g_file[3].buffer_data
                    && right_rd_data[0] == mutant_rd_data[0] && right_rd_data[2] == mutant_rd_data[2]
                    && right_rd_data[3] == mutant_rd_data[3];

  // File 1's read register may differ, but not while a stream register
  // passes on its word.
  always_comb begin
    file1_used = 1'b0;
    for (int b = 0; b < 4; b++) begin
      file1_used = file1_used | (right_stream_valid[b] && right_flush.entry_file[b] == 2'd1);
    end
  end

  assign read_equal = edges < 2'd2 || !file1_used || right_rd_data[1] == mutant_rd_data[1];

  logic [3:0] latch_equal;

  for (genvar b = 0; b < 4; b++) begin : g_latch
    assign latch_equal[b] = g_right_route[b].u_flush_route.g_stage[1].g_data.u_data_gate.u_icg.enable_latch
                         == g_mutant_route[b].u_flush_route.g_stage[1].g_data.u_data_gate.u_icg.enable_latch;
  end

  logic [63:0] all_checks;

  assign all_checks = {
    58'h3ffffffffffffff,
    outputs_equal,
    flush_equal,
    store_equal,
    read_equal,
    &latch_equal,
    1'b1
  };

  // Both copies power up in one state, which is checked from then on. No
  // register may take an edge in the first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && (first || stable || rising) && reset_ok && gates_ok
                && words_equal && (!first || (&all_checks && right_rd_data[1] == mutant_rd_data[1]));
  assign checked = all_checks;

endmodule
