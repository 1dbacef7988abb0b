// Flush streams, flush routes and credit routes: entries owed at each bank's pins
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
  logic [3:0]              cand_valid;
  logic [3:0][3:0]         cand_bin;
  logic [3:0][4:0]         cand_last;
  logic [3:0][3:0]         cand_older;
  logic                    closed_any;
  logic [1:0][LINE_W-1:0]  send_line;
  logic [3:0][ENTRY_W-1:0] rd_data;
  logic                    inval_hold;
  logic [3:0]              credit_next;
  logic [3:0]              rsp_path_busy;
  logic [3:0]              other_in_valid;
  logic [3:0]              bank_busy;
  logic                    inval_active;
  logic [1:0]              req_holding;
  logic                    lane_busy;
  logic                    desc_pending;
  logic                    desc_we;
  logic                    bin_busy;
  logic [3:0]              rsp_route_busy;
  logic                    rsp_busy;
  logic                    tracker_busy;
  logic                    l2_busy;

  localparam int INPUTS_W = 4 + 16 + 20 + 16 + 1 + 2 * LINE_W + 4 * ENTRY_W + 1 + 4 + 4 + 4 + 4 + 1 + 2 + 1 + 1 + 1
                          + 1 + 4 + 1 + 1 + 1;

  logic [INPUTS_W-1:0] inputs;

  assign rst_n = free[0];
  assign inputs = free[INPUTS_W:1];
  assign {l2_busy, tracker_busy, rsp_busy, rsp_route_busy, bin_busy, desc_we, desc_pending, lane_busy, req_holding,
          inval_active, bank_busy, other_in_valid, rsp_path_busy, credit_next, inval_hold, rd_data, send_line,
          closed_any, cand_older, cand_last, cand_bin, cand_valid} = inputs;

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
  logic [3:0] flush_chosen;
  logic [3:0] flush_holding;
  logic [3:0] flush_route_busy;
  logic [3:0] flush_valid;
  logic       flush_busy;

  txc_clock_ctl u_clock_ctl (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (1'b0),
    .bank_rst_n       (bank_rst_n),
    .flush_chosen     (flush_chosen),
    .flush_holding    (flush_holding),
    .flush_route_busy (flush_route_busy),
    .rsp_path_busy    (rsp_path_busy),
    .bank_in_valid    (flush_valid | other_in_valid),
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

  // flush streams
  logic [1:0]              take_valid;
  logic [1:0][1:0]         take_bank;
  logic [1:0]              free_valid;
  logic [1:0][3:0]         free_bin;
  logic [1:0][3:0]         send_bin;
  logic [3:0]              rd_enable;
  logic [3:0][6:0]         rd_row;
  logic [3:0]              stream_valid;
  logic [3:0][LINE_W-1:0]  stream_line;
  logic [3:0][ENTRY_W-1:0] stream_entry;
  logic [3:0]              stream_credit;
  logic                    flush_idle;

  txc_flush u_flush (
    .clk               (flush_clk),
    .rst_n             (rst_sync_n),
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

  // routes and bank pins
  logic [3:0]               flush_credit;
  logic [3:0]               internal_n;
  logic [3:0][LINE_W-1:0]   flush_line;
  logic [3:0][USED_W-1:0]   flush_entry;
  logic [3:0]               credit_route_busy;

  for (genvar b = 0; b < 4; b++) begin : g_route
    logic credit_data;

    txc_route #(
      .WIDTH  (FLUSH_W),
      .STAGES (1)
    ) u_flush_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (1'b0),
      .in_valid  (stream_valid[b]),
      .in_data   ({stream_line[b], stream_entry[b][USED_W-1:0]}),
      .out_valid (flush_valid[b]),
      .out_data  ({flush_line[b], flush_entry[b]}),
      .busy      (flush_route_busy[b])
    );

    txc_route #(
      .WIDTH  (0),
      .STAGES (1)
    ) u_flush_credit_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (1'b0),
      .in_valid  (flush_credit[b]),
      .in_data   (1'b0),
      .out_valid (stream_credit[b]),
      .out_data  (credit_data),
      .busy      (credit_route_busy[b])
    );

    // The bank's reset port register, and its credit output as a register
    // on the bank's clock with a free next value.
    always_ff @(posedge bank_clk[b]) begin
      internal_n[b] <= bank_rst_n[b];
      flush_credit[b] <= credit_next[b];
    end
  end

  // history
  logic                first = 1'b1;
  logic                clk_past;
  logic                rst_past;
  logic                reset_held = 1'b0;
  logic [INPUTS_W-1:0] inputs_past;
  logic                sync_past;
  logic [3:0]          valid_past;
  logic [3:0]          credit_past;
  logic [3:0]          internal_past;
  logic                rising;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    rst_past <= rst_n;
    inputs_past <= inputs;
    sync_past <= rst_sync_n;
    valid_past <= flush_valid;
    credit_past <= flush_credit;
    internal_past <= internal_n;
    if (rst_n && !rst_past) begin
      reset_held <= 1'b0;
    end else if (rising && !rst_n && !rst_past) begin
      reset_held <= 1'b1;
    end
  end

  assign rising = !first && clk && !clk_past;

  // entries owed by each bank, counted at the edges of clk from its last
  // reset edge
  logic [3:0]             bank_reset_edge;
  logic                   top_reset_edge;
  logic signed [5:0]      owed_past [4];
  logic signed [5:0]      owed [4];
  logic [3:0]             seen = '0;
  logic [3:0]             seen_now;

  assign top_reset_edge = rising && !sync_past;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_reset_edge[b] = rising && bank_clk[b] && !internal_past[b];
      owed[b] = owed_past[b];
      if (bank_reset_edge[b]) begin
        owed[b] = '0;
      end else if (rising) begin
        owed[b] = owed_past[b] + $signed(6'(valid_past[b])) - $signed(6'(credit_past[b]));
      end
      seen_now[b] = seen[b] || bank_reset_edge[b];
    end
  end

  always_ff @(posedge global_clock) begin
    owed_past <= owed;
    seen <= seen_now;
  end

  // environment
  // rst_n is low at power-up, and each time it falls it is low at one rising
  // edge of clk at least before it rises. Every other input changes only at
  // a rising edge of clk.
  logic reset_ok;
  logic stable;

  assign reset_ok = first ? !rst_n : (!rst_n || rst_past || reset_held);
  assign stable = first || rising || inputs == inputs_past;

  // The bank's own guarantee, proved by its run: a credit leaves it only
  // while it owes an entry, the one on its pins included.
  logic [3:0] bank_credit_rule;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
`ifdef WITHOUT_BANK_CREDIT_RULE
      bank_credit_rule[b] = 1'b1;
`else
      bank_credit_rule[b] = !seen_now[b] || !flush_credit[b] || owed[b] + $signed(6'(flush_valid[b])) >= 6'sd1;
`endif
    end
  end

  // claims: the flush rule at each bank's pins
  logic [3:0] rule_ok;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rule_ok[b] = !seen_now[b] || (owed[b] >= 6'sd0 && owed[b] <= $signed(6'(BANK_IN_DEPTH)));
    end
  end

  // invariants
  // Once the top has left reset, the unit's credits, the entry in its stream
  // register, the entry in the route, the credit in the credit route and the
  // entries owed add up to BANK_IN_DEPTH. After a top reset edge the routes
  // are empty, so the count only goes down, and in the cycle before the
  // synchronizer releases the top every bank is held in reset, so that its
  // next edge is a reset edge. The bank's reset port register stays low up
  // to the second edge after that, with nothing in the loop.
  logic            started = 1'b0;
  logic            started_now;
  logic            reset_last = 1'b0;
  logic            reset_last_now;
  logic            releasing;
  logic [3:0][6:0] loop_count;
  logic [3:0]      loop_ok;
  logic [3:0]      top_reset_ok;
  logic [3:0]      release_ok;
  logic [3:0]      bank_reset_ok;
  logic [3:0]      credit_gate_ok;
  logic            stream_gate_ok;

  assign started_now = started || top_reset_edge;
  assign reset_last_now = rising ? !sync_past : reset_last;
  assign releasing = reset_last_now && !rst_sync_n && u_reset_sync.stage;

  always_ff @(posedge global_clock) begin
    started <= started_now;
    reset_last <= reset_last_now;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      loop_count[b] = 7'(u_flush.credit[b]) + 7'(stream_valid[b]) + 7'(flush_valid[b]) + 7'(stream_credit[b])
                    + 7'(owed[b]);
      loop_ok[b] = reset_last_now || (seen_now[b] && owed[b] >= 6'sd0 && loop_count[b] == 7'(BANK_IN_DEPTH));
      top_reset_ok[b] = !reset_last_now
                     || (!flush_valid[b] && !stream_credit[b] && !bank_rst_n[b] && &u_clock_ctl.enable_q
                         && (!releasing || !internal_n[b])
                         && (!seen_now[b] || (owed[b] >= 6'sd0 && owed[b] <= $signed(6'(BANK_IN_DEPTH)))));
      release_ok[b] = !(reset_last_now && rst_sync_n)
                   || (seen_now[b] && owed[b] == 6'sd0 && !internal_n[b] && !stream_valid[b]
                       && u_flush.credit[b] == 4'(BANK_IN_DEPTH) && u_flush.cur_valid == '0);
      bank_reset_ok[b] = reset_last_now || internal_n[b]
                      || (owed[b] == 6'sd0 && !flush_valid[b] && !stream_valid[b] && !stream_credit[b]
                          && bank_rst_n[b] && u_clock_ctl.enable_q[b]);
      credit_gate_ok[b] = !stream_credit[b] || u_clock_ctl.enable_q[6];
    end
  end

  assign stream_gate_ok = !(|stream_valid) || u_clock_ctl.enable_q[6];

  logic [3:0]  claims;
  logic [3:0]  invariants;
  logic [63:0] all_checks;

  // Up to the first edge rst_n is low, and while it is held low across an
  // edge that edge was a top reset edge.
  logic power_up_ok;
  logic held_ok;

  assign power_up_ok = started_now || (!rst_n && !rst_sync_n && !u_reset_sync.stage && !reset_held);
  assign held_ok = first || !reset_held || (!rst_past && reset_last_now);

  assign claims = rule_ok;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      invariants[b] = !started_now || (loop_ok[b] && top_reset_ok[b] && release_ok[b] && bank_reset_ok[b]
                                        && credit_gate_ok[b]);
    end
  end

`ifdef CLAIMS_ONLY
  assign all_checks = {60'hfffffffffffffff, claims};
`else
  assign all_checks = {53'h1fffffffffffff, power_up_ok, held_ok, !started_now || stream_gate_ok, invariants, claims};
`endif

  // No register may take an edge in the first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && reset_ok && stable && &bank_credit_rule;
  assign checked = all_checks;

endmodule
