// Response lanes, response routes and credit routes: landing credits at each bank's pins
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
  logic [3:0]                 rsp_valid_next;
  logic [3:0]                 busy_next;
  logic [3:0][BANK_RSP_W-1:0] rsp_data;
  logic [1:0]                 rel_last;
  logic [3:0]                 flush_chosen;
  logic [3:0]                 flush_holding;
  logic [3:0]                 flush_route_busy;
  logic [3:0]                 other_in_valid;
  logic                       inval_active;
  logic [1:0]                 req_holding;
  logic                       lane_busy;
  logic                       desc_pending;
  logic                       desc_we;
  logic                       bin_busy;
  logic                       flush_busy;
  logic                       tracker_busy;
  logic                       l2_busy;

  localparam int INPUTS_W = 4 + 4 + 4 * BANK_RSP_W + 2 + 4 + 4 + 4 + 4 + 1 + 2 + 1 + 1 + 1 + 1 + 1 + 1 + 1;

  logic [INPUTS_W-1:0] inputs;

  assign rst_n = free[0];
  assign inputs = free[INPUTS_W:1];
  assign {l2_busy, tracker_busy, flush_busy, bin_busy, desc_we, desc_pending, lane_busy, req_holding, inval_active,
          other_in_valid, flush_route_busy, flush_holding, flush_chosen, rel_last, rsp_data, busy_next,
          rsp_valid_next} = inputs;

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
  logic [3:0] rsp_route_busy;
  logic [3:0] credit_route_busy;
  logic [3:0] land_busy;
  logic [3:0] rsp_credit;
  logic [3:0] busy;
  logic       rsp_busy;

  txc_clock_ctl u_clock_ctl (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (1'b0),
    .bank_rst_n       (bank_rst_n),
    .flush_chosen     (flush_chosen),
    .flush_holding    (flush_holding),
    .flush_route_busy (flush_route_busy),
    .rsp_path_busy    (rsp_route_busy | land_busy | credit_route_busy),
    .bank_in_valid    (rsp_credit | other_in_valid),
    .bank_busy        (busy),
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

  // bank pins, registers on each bank's clock, and routes
  logic [3:0]                 rsp_valid;
  logic [3:0]                 bank_rsp_valid;
  logic [3:0][BANK_RSP_W-1:0] bank_rsp_data;
  logic [3:0]                 land_credit;
  logic [3:0]                 internal_n;
  logic [3:0]                 contract_seen;
  logic [3:0]                 contract_holds;
  logic [3:0][3:0]            contract_credits;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic credit_data;

    always_ff @(posedge bank_clk[b]) begin
      rsp_valid[b] <= rsp_valid_next[b];
      busy[b] <= busy_next[b];
    end

    bank_pin_monitor u_pins (
      .clk        (bank_clk[b]),
      .rst_n      (bank_rst_n[b]),
      .rsp_valid  (rsp_valid[b]),
      .rsp_credit (rsp_credit[b]),
      .busy       (busy[b]),
      .reset_seen (contract_seen[b]),
      .credits    (contract_credits[b]),
      .holds      (contract_holds[b])
    );

    // The monitor's copy of the reset port register stands for the bank's own.
    assign internal_n[b] = u_pins.port_reset_n;

    txc_route #(
      .WIDTH  (BANK_RSP_W),
      .STAGES (1)
    ) u_rsp_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (1'b0),
      .in_valid  (rsp_valid[b]),
      .in_data   (rsp_data[b]),
      .out_valid (bank_rsp_valid[b]),
      .out_data  (bank_rsp_data[b]),
      .busy      (rsp_route_busy[b])
    );

    txc_route #(
      .WIDTH  (0),
      .STAGES (1)
    ) u_rsp_credit_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (1'b0),
      .in_valid  (land_credit[b]),
      .in_data   (1'b0),
      .out_valid (rsp_credit[b]),
      .out_data  (credit_data),
      .busy      (credit_route_busy[b])
    );
  end

  // response lanes
  logic                rsp0_valid;
  logic [RSP_W-1:0]    rsp0_data;
  logic                rsp1_valid;
  logic [RSP_W-1:0]    rsp1_data;
  logic [1:0]          rel_valid;
  logic [1:0][4:0]     rel_index;
  logic [1:0]          rsp_count;

  txc_rsp u_rsp (
    .clk             (rsp_clk),
    .rst_n           (rst_sync_n),
    .scan_en         (1'b0),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_credit (land_credit),
    .rsp0_valid      (rsp0_valid),
    .rsp0_data       (rsp0_data),
    .rsp1_valid      (rsp1_valid),
    .rsp1_data       (rsp1_data),
    .rel_valid       (rel_valid),
    .rel_index       (rel_index),
    .rel_last        (rel_last),
    .rsp_count       (rsp_count),
    .land_busy       (land_busy),
    .rsp_busy        (rsp_busy)
  );

  // history
  logic                first = 1'b1;
  logic                clk_past;
  logic                rst_past;
  logic                reset_held = 1'b0;
  logic [INPUTS_W-1:0] inputs_past;
  logic                sync_past;
  logic [3:0]          valid_past;
  logic [3:0]          credit_past;
  logic [3:0]          returned_past;
  logic [3:0]          internal_past;
  logic                rising;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    rst_past <= rst_n;
    inputs_past <= inputs;
    sync_past <= rst_sync_n;
    valid_past <= rsp_valid;
    credit_past <= rsp_credit;
    returned_past <= land_credit;
    internal_past <= internal_n;
    if (rst_n && !rst_past) begin
      reset_held <= 1'b0;
    end else if (rising && !rst_n && !rst_past) begin
      reset_held <= 1'b1;
    end
  end

  assign rising = !first && clk && !clk_past;

  // responses less credits at each bank's pins, counted at the edges of clk
  // from its last reset edge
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

  // claims: the landing rule at each bank's pins, and the response clock
  // rising at every edge out of reset at which a credit is returned
  logic            started = 1'b0;
  logic            started_now;
  logic [3:0]      rule_ok;
  logic            return_ok;

  assign started_now = started || top_reset_edge;

  always_ff @(posedge global_clock) begin
    started <= started_now;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rule_ok[b] = !seen_now[b] || owed[b] >= 6'sd0;
    end
  end

  assign return_ok = !(rising && sync_past && |returned_past) || rsp_clk;

  // invariants
  // Once the top has left reset, the responses owed are those in the route,
  // in the landing FIFO and the credit in the credit route. The bank
  // passes every edge at which a response or a credit is on its pins, so
  // the contract's count of its credits and the responses owed add up to
  // LAND_DEPTH from its first reset edge that the contract sees. After a
  // top reset edge both routes are empty, and in the cycle before the
  // synchronizer releases the top every bank is held in reset. The bank's
  // reset port register stays low up to the second edge after that, with
  // nothing in the loop.
  logic            reset_last = 1'b0;
  logic            reset_last_now;
  logic            releasing;
  logic [3:0][6:0] loop_count;
  logic [3:0]      loop_ok;
  logic [3:0]      top_reset_ok;
  logic [3:0]      release_ok;
  logic [3:0]      bank_reset_ok;
  logic [3:0]      head_gate_ok;
  logic [3:0]      count_ok;
  logic [3:0]      bank_gate_ok;

  assign reset_last_now = rising ? !sync_past : reset_last;
  assign releasing = reset_last_now && !rst_sync_n && u_reset_sync.stage;

  always_ff @(posedge global_clock) begin
    reset_last <= reset_last_now;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      loop_count[b] = 7'(bank_rsp_valid[b]) + 7'(u_rsp.level[b]) + 7'(rsp_credit[b]);
      loop_ok[b] = reset_last_now || (seen_now[b] && contract_seen[b] && 7'(owed[b]) == loop_count[b]
                                      && owed[b] >= 6'sd0);
      top_reset_ok[b] = !reset_last_now
                     || (!bank_rsp_valid[b] && !rsp_credit[b] && !bank_rst_n[b] && &u_clock_ctl.enable_q
                         && (!releasing || !internal_n[b]) && (!seen_now[b] || owed[b] >= 6'sd0));
      release_ok[b] = !(reset_last_now && rst_sync_n)
                   || (seen_now[b] && contract_seen[b] && owed[b] == 6'sd0 && !internal_n[b] && !rsp_valid[b]
                       && u_rsp.level[b] == '0);
      bank_reset_ok[b] = reset_last_now || internal_n[b]
                      || (owed[b] == 6'sd0 && !rsp_valid[b] && !bank_rsp_valid[b] && u_rsp.level[b] == '0
                          && !rsp_credit[b] && bank_rst_n[b] && u_clock_ctl.enable_q[b]);
      head_gate_ok[b] = !(land_busy[b] || bank_rsp_valid[b]) || u_clock_ctl.enable_q[7];
      count_ok[b] = !contract_seen[b] || (seen_now[b] && 7'(contract_credits[b]) + 7'(owed[b]) == 7'(LAND_DEPTH));
      bank_gate_ok[b] = !contract_seen[b] || !(rsp_valid[b] || rsp_credit[b]) || u_clock_ctl.enable_q[b];
    end
  end

  logic [4:0]  claims;
  logic [3:0]  invariants;
  logic [63:0] all_checks;

  // Up to the first edge rst_n is low, and while it is held low across an
  // edge that edge was a top reset edge.
  logic power_up_ok;
  logic held_ok;

  assign power_up_ok = started_now || (!rst_n && !rst_sync_n && !u_reset_sync.stage && !reset_held);
  assign held_ok = first || !reset_held || (!rst_past && reset_last_now);

  assign claims = {!started_now || return_ok, rule_ok};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      invariants[b] = !started_now || (loop_ok[b] && top_reset_ok[b] && release_ok[b] && bank_reset_ok[b]
                                        && head_gate_ok[b] && count_ok[b] && bank_gate_ok[b]);
    end
  end

`ifdef CLAIMS_ONLY
  assign all_checks = {59'h7ffffffffffffff, claims};
`else
  assign all_checks = {53'h1fffffffffffff, power_up_ok, held_ok, invariants, claims};
`endif

  // No register may take an edge in the first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && reset_ok && stable && &contract_holds;
  assign checked = all_checks;

endmodule
