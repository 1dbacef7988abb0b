// Bank 0 on its gated clock: fragments of one tracker entry given against those taken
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
  logic                rst_n;
  logic                flush_valid;
  logic [LINE_W-1:0]   flush_line;
  logic [ENTRY_W-1:0]  flush_entry;
  logic                fill_valid;
  logic [FILL_W-1:0]   fill_data;
  logic                rsp_credit;
  logic                inval_req;
  logic [3:0]          flush_chosen;
  logic [3:0]          flush_holding;
  logic [3:0]          flush_route_busy;
  logic [3:0]          rsp_path_busy;
  logic [3:0]          other_in_valid;
  logic [3:0]          other_bank_busy;
  logic                inval_active;
  logic [1:0]          req_holding;
  logic                lane_busy;
  logic                desc_pending;
  logic                desc_we;
  logic                bin_busy;
  logic                flush_busy;
  logic [3:0]          rsp_route_busy;
  logic                rsp_busy;
  logic                tracker_busy;
  logic                l2_busy;
  logic [TRACK_W-1:0]  tracked;

  assign {tracked, l2_busy, tracker_busy, rsp_busy, rsp_route_busy, flush_busy, bin_busy, desc_we, desc_pending,
          lane_busy, req_holding, inval_active, other_bank_busy, other_in_valid, rsp_path_busy, flush_route_busy,
          flush_holding, flush_chosen, inval_req, rsp_credit, fill_data, fill_valid, flush_entry, flush_line,
          flush_valid, rst_n} = free[652:0];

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
  logic [3:0] bank_in_valid;
  logic [3:0] bank_busy;
  logic       busy;

  assign bank_in_valid = {other_in_valid[3:1], flush_valid | rsp_credit | fill_valid};
  assign bank_busy = {other_bank_busy[3:1], busy};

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

  // bank 0
  logic                  flush_credit;
  logic                  miss_valid;
  logic [LINE_W-1:0]     miss_line;
  logic                  rsp_valid;
  logic [BANK_RSP_W-1:0] rsp_data;
  logic                  inval_done;
  logic [3:0]            scan_out;

  txc_bank u_bank (
    .clk          (bank_clk[0]),
    .rst_n        (bank_rst_n[0]),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .flush_valid  (flush_valid),
    .flush_line   (flush_line),
    .flush_entry  (flush_entry),
    .flush_credit (flush_credit),
    .miss_valid   (miss_valid),
    .miss_line    (miss_line),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_credit   (rsp_credit),
    .inval_req    (inval_req),
    .inval_done   (inval_done),
    .busy         (busy)
  );

  // A fragment of the tracked entry carries its split bit and index in
  // bits 21:16 of an entry and in bits 85:80 of a response.
  logic [5:0] mark;

  assign mark = {tracked, 1'b1};

  // bank state
  logic       internal_n;
  logic [3:0] head;
  logic [3:0] issue_pointer;
  logic [3:0] tail;
  logic [3:0] used;
  logic [3:0] issued;
  logic [2:0] out_head;
  logic [2:0] out_tail;
  logic [2:0] out_used;
  logic       lookup_valid;
  logic       compare_valid;
  logic       compare_hit;
  logic       missed;
  logic       read_valid;
  logic       select_valid;
  logic       weight_valid;
  logic [2:0] credits;
  logic [3:0] room_count;

  assign internal_n = u_bank.bank_rst_n;
  assign head = u_bank.u_in_queue.head;
  assign issue_pointer = u_bank.u_in_queue.issue_pointer;
  assign tail = u_bank.u_in_queue.tail;
  assign used = tail - head;
  assign issued = issue_pointer - head;
  assign out_head = u_bank.u_out_queue.head;
  assign out_tail = u_bank.u_out_queue.tail;
  assign out_used = out_tail - out_head;
  assign lookup_valid = u_bank.lookup_valid;
  assign compare_valid = u_bank.compare_valid;
  assign compare_hit = u_bank.compare_hit;
  assign missed = compare_valid && !compare_hit;
  assign read_valid = u_bank.u_filter.read_valid;
  assign select_valid = u_bank.u_filter.select_valid;
  assign weight_valid = u_bank.u_filter.weight_valid;
  assign credits = u_bank.u_out_queue.credits;
  assign room_count = u_bank.u_out_queue.room_count;

  // Fragment bits of the queue slots, taken with constant indices so that
  // the rest of each slot stays out of the checks.
  logic [BANK_IN_DEPTH-1:0][5:0] entry_marks;
  logic [3:0][5:0]               out_marks;

  always_comb begin
    for (int k = 0; k < BANK_IN_DEPTH; k++) begin
      entry_marks[k] = u_bank.u_in_queue.slot_entry[k][21:16];
    end
    for (int k = 0; k < 4; k++) begin
      out_marks[k] = u_bank.u_out_queue.slot[k][85:80];
    end
  end

  // fragments held in the bank that it will still answer
  logic [4:0] held;

  always_comb begin
    held = 5'(u_bank.port_flush_valid && u_bank.port_flush_entry[21:16] == mark);
    for (int i = 0; i < BANK_IN_DEPTH; i++) begin
      if (4'(i) < used && entry_marks[3'(head + 4'(i))] == mark) begin
        held = held + 5'd1;
      end
    end
    held = held + 5'(compare_valid && compare_hit && u_bank.compare_entry[21:16] == mark);
    held = held + 5'(read_valid && u_bank.u_filter.read_id[21:16] == mark);
    held = held + 5'(select_valid && u_bank.u_filter.select_id[21:16] == mark);
    held = held + 5'(weight_valid && u_bank.u_filter.weight_id[21:16] == mark);
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < out_used && out_marks[2'(out_head + 3'(i))] == mark) begin
        held = held + 5'd1;
      end
    end
    held = held + 5'(rsp_valid && rsp_data[85:80] == mark);
  end

  // counts at the edges of clk
  // The bank passes an edge of clk when its gate's latch is set in the low
  // phase before it, which is the value that a register on clk samples.
  logic       bank_edge;
  logic       taken;
  logic       given;
  logic [5:0] balance;
  logic [4:0] flush_owed;
  logic [4:0] landing_owed;
  logic       reset_seen = 1'b0;
  logic       gained = 1'b0;

  assign bank_edge = u_clock_ctl.g_gate[0].u_gate.u_icg.enable_latch;
  assign taken = bank_edge && internal_n && flush_valid && flush_entry[21:16] == mark;
  assign given = rsp_valid && rsp_data[85:80] == mark;

  always_ff @(posedge clk) begin
    if (bank_edge && !internal_n) begin
      reset_seen <= 1'b1;
      balance <= '0;
      flush_owed <= '0;
      landing_owed <= '0;
    end else begin
      balance <= balance + 6'(taken) - 6'(given);
      flush_owed <= flush_owed + 5'(flush_valid) - 5'(flush_credit);
      landing_owed <= landing_owed + 5'(rsp_valid) - 5'(rsp_credit);
      if (reset_seen && given && !taken && balance == '0) begin
        gained <= 1'b1;
      end
    end
  end

  // reset facts at the edges of clk
  logic       reset_last;
  logic       reset_clocked;
  logic       top_reset_last;
  logic       reset_follows;
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    reset_last <= !internal_n;
    reset_clocked <= internal_n || bank_edge;
    top_reset_last <= !rst_sync_n;
    reset_follows <= !top_reset_last || (bank_edge && !bank_rst_n[0]);
  end

  // neighbours
  // flush credits: the top sends at most BANK_IN_DEPTH entries beyond the
  // credits the bank has returned since its last reset edge
  // landing credits: the top returns no more credits than the responses it
  // has taken since the bank's last reset edge
  logic flush_credit_rule;
  logic landing_credit_rule;

`ifdef WITHOUT_FLUSH_RULE
  assign flush_credit_rule = 1'b1;
`else
  assign flush_credit_rule = !reset_seen || (!flush_owed[4] && flush_owed <= 5'(BANK_IN_DEPTH));
`endif
`ifdef WITHOUT_LANDING_RULE
  assign landing_credit_rule = 1'b1;
`else
  assign landing_credit_rule = !reset_seen || !landing_owed[4];
`endif

  // invariants
  logic gate_ok;
  logic queue_ok;
  logic lookup_ok;
  logic flush_ok;
  logic landing_ok;
  logic room_ok;
  logic top_ok;
  logic [4:0] room_sum;

  assign gate_ok = (!(out_used != '0 || weight_valid || lookup_valid) || busy)
                && (!(rsp_valid || flush_credit || !internal_n) || u_clock_ctl.enable_q[0]);
  assign queue_ok = used <= 4'(BANK_IN_DEPTH) && issued <= used
                 && u_bank.u_in_queue.waiting == (issue_pointer != tail)
                 && issued == 4'(lookup_valid) + 4'(missed);
  assign lookup_ok = !lookup_valid
                  || u_bank.u_tag.lookup_entry[21:16] == entry_marks[3'(issue_pointer - 4'd1)];
  assign flush_ok = 5'(u_bank.port_flush_valid) + 5'(used) + 5'(flush_credit) <= flush_owed;
  assign landing_ok = 5'(credits) + 5'(u_bank.port_rsp_credit) + 5'(rsp_valid) + landing_owed <= 5'(LAND_DEPTH);
  assign room_sum = 5'(room_count) + 5'(lookup_valid) + 5'(compare_valid) + 5'(read_valid) + 5'(select_valid)
                  + 5'(weight_valid) + 5'(out_used);
  assign room_ok = out_used <= 3'd4 && room_sum == 5'd4 + 5'(credits);
  assign top_ok = !top_reset_last || (u_clock_ctl.enable_q[0] && !bank_rst_n[0]);

  // claims, then the invariants that the induction needs
  logic [3:0]  claims;
  logic [63:0] all_checks;

  assign claims = {
    !gained,
    !reset_seen || reset_clocked,
    !reset_seen || !reset_last || !rsp_valid,
    edges < 2'd2 || reset_follows
  };

  assign all_checks = {
    52'hfffffffffffff,
    claims,
    !reset_seen || gate_ok,
    !reset_seen || queue_ok,
    !reset_seen || lookup_ok,
    !reset_seen || flush_ok,
    !reset_seen || landing_ok,
    !reset_seen || room_ok,
    !reset_seen || balance == 6'(held),
    edges == 2'd0 || top_ok
  };

  // history
  logic               first = 1'b1;
  logic               clk_past;
  logic [TRACK_W-1:0] tracked_past;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    tracked_past <= tracked;
  end

  // A bad run may narrow its inputs to reach a counterexample sooner: the
  // bank clock always on, the reset released after the first step and no
  // invalidation.
  logic narrowed;

`ifdef NARROW
  assign narrowed = flush_chosen[0] && !inval_req && (first || rst_n);
`else
  assign narrowed = 1'b1;
`endif

  // No register may take an edge in the first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && (first || tracked == tracked_past)
                && flush_credit_rule && landing_credit_rule && narrowed;
`ifdef CLAIMS_ONLY
  assign checked = {60'hfffffffffffffff, claims};
`else
  assign checked = all_checks;
`endif

endmodule
