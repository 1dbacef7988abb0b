// Response lanes against the fragments of one tracker entry: route registers,
// reset synchronizer, clock control and the four banks' response pins
module scope_core
  import txc_pkg::*;
(
  input  logic          global_clock,
  input  logic          clk,
  input  logic [4095:0] free,
  output logic          assumed,
  output logic [63:0]   checked
);

  localparam int SPLIT_BIT = 80;
  localparam int INDEX_LSB = 81;
  localparam int LEVEL_W = $clog2(LAND_DEPTH + 1);

  // scope inputs
  logic                       rst_n;
  logic [TRACK_W-1:0]         entry;
  logic [3:0]                 pin_valid_next;
  logic [3:0]                 pin_busy_next;
  logic [3:0][BANK_RSP_W-1:0] pin_data;
  logic [1:0]                 rel_last;
  logic [3:0]                 flush_chosen;
  logic [3:0]                 flush_holding;
  logic [3:0]                 flush_route_busy;
  logic [3:0]                 bank_in_valid;
  logic                       inval_active;
  logic [1:0]                 req_holding;
  logic                       lane_busy;
  logic                       desc_pending;
  logic                       desc_we;
  logic                       bin_busy;
  logic                       flush_busy;
  logic                       tracker_busy;
  logic                       l2_busy;

  assign {l2_busy, tracker_busy, flush_busy, bin_busy, desc_we, desc_pending, lane_busy, req_holding,
          inval_active, bank_in_valid, flush_route_busy, flush_holding, flush_chosen, rel_last, pin_data,
          pin_busy_next, pin_valid_next, entry, rst_n} = free[395:0];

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
  logic [3:0] rsp_path_busy;
  logic [3:0] land_busy;
  logic       rsp_busy;
  logic [3:0] pin_valid;
  logic [3:0] pin_busy;

  assign rsp_path_busy = rsp_route_busy | land_busy | credit_route_busy;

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
    .bank_busy        (pin_busy),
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

  // banks and route registers
  logic [3:0]                 bank_rsp_valid;
  logic [3:0][BANK_RSP_W-1:0] bank_rsp_data;
  logic [3:0]                 land_credit;
  logic [3:0]                 rsp_credit;
  logic [3:0]                 contract_seen;
  logic [3:0][3:0]            contract_credits;
  logic [3:0]                 contract_holds;
  logic [3:0]                 port_reset_n;
  logic [3:0]                 primed;
  logic [3:0]                 bank_reset_edge;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    // response pins, registers on the bank's gated clock
    always_ff @(posedge bank_clk[b]) begin
      pin_valid[b] <= pin_valid_next[b];
      pin_busy[b] <= pin_busy_next[b];
    end

    bank_pin_monitor u_pins (
      .clk        (bank_clk[b]),
      .rst_n      (bank_rst_n[b]),
      .rsp_valid  (pin_valid[b]),
      .rsp_credit (rsp_credit[b]),
      .busy       (pin_busy[b]),
      .reset_seen (contract_seen[b]),
      .credits    (contract_credits[b]),
      .holds      (contract_holds[b])
    );

    assign port_reset_n[b] = u_pins.port_reset_n;
    assign primed[b] = u_pins.primed;
    assign bank_reset_edge[b] = u_pins.reset_edge;

    txc_route #(
      .WIDTH  (BANK_RSP_W),
      .STAGES (1)
    ) u_rsp_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (1'b0),
      .in_valid  (pin_valid[b]),
      .in_data   (pin_data[b]),
      .out_valid (bank_rsp_valid[b]),
      .out_data  (bank_rsp_data[b]),
      .busy      (rsp_route_busy[b])
    );

    logic credit_data;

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
  logic                    rsp0_valid;
  logic [RSP_W-1:0]        rsp0_data;
  logic                    rsp1_valid;
  logic [RSP_W-1:0]        rsp1_data;
  logic [1:0]              rel_valid;
  logic [1:0][TRACK_W-1:0] rel_index;
  logic [1:0]              rsp_count;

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

  // fragments of the chosen entry at the unit's inputs, releases and slots
  // Each bank is granted to one lane at most, so a bank takes and releases
  // one fragment at most at an edge.
  logic [3:0]                 bank_takes;
  logic [3:0]                 bank_releases;
  logic [1:0]                 releases;
  logic [3:0][LAND_DEPTH-1:0] live;
  logic [3:0][LAND_DEPTH-1:0] held_slot;
  logic [3:0][2:0]            stored;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_takes[b] = bank_rsp_valid[b] && bank_rsp_data[b][SPLIT_BIT]
                   && bank_rsp_data[b][INDEX_LSB +: TRACK_W] == entry;
      bank_releases[b] = (u_rsp.grant0[b] && rel_valid[0] && rel_index[0] == entry)
                      || (u_rsp.grant1[b] && rel_valid[1] && rel_index[1] == entry);
    end
    releases = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (rel_valid[lane] && rel_index[lane] == entry) begin
        releases = releases + 2'd1;
      end
    end
  end

  // A slot is live when it lies fewer than level slots past the read slot.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stored[b] = '0;
      for (int k = 0; k < LAND_DEPTH; k++) begin
        live[b][k] = 1'b0;
        for (int d = 0; d < LAND_DEPTH; d++) begin
          if (u_rsp.read_slot[b][(k + LAND_DEPTH - d) % LAND_DEPTH] && LEVEL_W'(d) < u_rsp.level[b]) begin
            live[b][k] = 1'b1;
          end
        end
        held_slot[b][k] = live[b][k] && u_rsp.slot[b][k][SPLIT_BIT]
                       && u_rsp.slot[b][k][INDEX_LSB +: TRACK_W] == entry;
        stored[b] = stored[b] + 3'(held_slot[b][k]);
      end
    end
  end

  // history
  logic               first = 1'b1;
  logic               clk_past;
  logic               rst_past;
  logic               reset_held = 1'b0;
  logic [1:0]         edges = 2'd0;
  logic [1:0]         edges_now;
  logic [TRACK_W-1:0] entry_past;
  logic               rising;
  logic               reset_before;
  logic [3:0]         bank_takes_before;
  logic [3:0]         bank_releases_before;
  logic               released_before;
  logic               head_before;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    rst_past <= rst_n;
    entry_past <= entry;
    edges <= edges_now;
    if (rst_n && !rst_past) begin
      reset_held <= 1'b0;
    end else if (rising && !rst_n && !rst_past) begin
      reset_held <= 1'b1;
    end
    reset_before <= !rst_sync_n;
    bank_takes_before <= bank_takes;
    bank_releases_before <= bank_releases;
    released_before <= |rel_valid;
    head_before <= |(bank_rsp_valid | land_busy);
  end

  assign rising = !first && clk && !clk_past;
  assign edges_now = (rising && edges != 2'd3) ? edges + 2'd1 : edges;

  // Fragments taken at the unit's edges less releases counted at every edge
  // of clk out of reset, for each bank from the unit's last reset edge on
  logic            unit_reset_seen = 1'b0;
  logic            unit_reset_seen_now;
  logic [3:0][3:0] bank_held_q = '0;
  logic [3:0][3:0] bank_held;
  logic [3:0]      bank_no_gain;
  logic            release_clocked;
  logic            head_clocked;

  always_comb begin
    bank_held = bank_held_q;
    unit_reset_seen_now = unit_reset_seen;
    bank_no_gain = '1;
    release_clocked = 1'b1;
    head_clocked = 1'b1;
    if (rising) begin
      if (reset_before) begin
        // The first reset edge still meets the state from before the reset,
        // so its releases come from the FIFOs or straight from the routes.
        for (int b = 0; b < 4; b++) begin
          bank_no_gain[b] = !unit_reset_seen || 4'(bank_releases_before[b]) <= bank_held_q[b] + 4'(bank_takes_before[b]);
        end
        if (rsp_clk) begin
          bank_held = '0;
          unit_reset_seen_now = 1'b1;
        end
      end else begin
        for (int b = 0; b < 4; b++) begin
          bank_no_gain[b] = 4'(bank_releases_before[b]) <= bank_held_q[b] + 4'(rsp_clk && bank_takes_before[b]);
          bank_held[b] = bank_held_q[b] + 4'(rsp_clk && bank_takes_before[b]) - 4'(bank_releases_before[b]);
        end
        release_clocked = !released_before || rsp_clk;
        head_clocked = !head_before || rsp_clk;
      end
    end
  end

  always_ff @(posedge global_clock) begin
    bank_held_q <= bank_held;
    unit_reset_seen <= unit_reset_seen_now;
  end

  logic [3:0] bank_counts_ok;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_counts_ok[b] = bank_held[b] == 4'(stored[b]);
    end
  end

  // reset at the last edge of clk
  logic reset_edge_q = 1'b0;
  logic reset_edge;

  assign reset_edge = rising ? reset_before : reset_edge_q;

  always_ff @(posedge global_clock) begin
    reset_edge_q <= reset_edge;
  end

  // environment
  // rst_n is low at power-up, and each time it is low at one rising edge of
  // clk at least before it rises again.
  logic reset_ok;

  assign reset_ok = first ? !rst_n : (!rst_n || rst_past || reset_held);

  // FIFO pointers
  logic [3:0] pointers_ok;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [LAND_DEPTH-1:0] write_expected;

      write_expected = u_rsp.read_slot[b];
      for (int i = 0; i < LAND_DEPTH; i++) begin
        if (LEVEL_W'(i) < u_rsp.level[b]) begin
          write_expected = {write_expected[LAND_DEPTH-2:0], write_expected[LAND_DEPTH-1]};
        end
      end
      pointers_ok[b] = $countones(u_rsp.read_slot[b]) == 1 && u_rsp.level[b] <= LEVEL_W'(LAND_DEPTH)
                    && u_rsp.write_slot[b] == write_expected;
    end
  end

  // Credit loop and gates of each bank from its first reset on. Every credit
  // is with the bank, a response in the route register or the landing FIFO,
  // or a credit in its route register.
  logic [3:0] loop_ok;
  logic [3:0] no_overflow;
  logic [3:0] bank_gate_ok;
  logic [3:0] rsp_gate_ok;
  logic [3:0] head_gate_ok;
  logic [3:0] reset_empty;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      loop_ok[b] = 5'(contract_credits[b]) + 5'(bank_rsp_valid[b]) + 5'(u_rsp.level[b]) + 5'(rsp_credit[b])
                <= 5'(LAND_DEPTH);
      no_overflow[b] = !(u_rsp.push[b] && !u_rsp.pop[b] && u_rsp.level[b] == LEVEL_W'(LAND_DEPTH));
      bank_gate_ok[b] = !pin_valid[b] || u_clock_ctl.enable_q[b];
      rsp_gate_ok[b] = !pin_valid[b] || u_clock_ctl.enable_q[7];
      head_gate_ok[b] = !(land_busy[b] || bank_rsp_valid[b]) || u_clock_ctl.enable_q[7];
      reset_empty[b] = port_reset_n[b] || (!bank_rsp_valid[b] && u_rsp.level[b] == '0 && !rsp_credit[b]);
    end
  end

  // The first reset from power-up, edge by edge. The run starts with rst_n
  // low, so the first three edges all see the internal reset low.
  logic [3:0] route_valid;
  logic [3:0] levels_empty;
  logic       window_ok;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      route_valid[b] = bank_rsp_valid[b] || rsp_credit[b];
      levels_empty[b] = u_rsp.level[b] == '0;
    end
    window_ok = !rst_sync_n || u_reset_sync.stage;
    if (first != (edges_now == 2'd0)) begin
      window_ok = 1'b0;
    end
    if (edges_now == 2'd1 && !(!rst_sync_n && !u_reset_sync.stage && &u_clock_ctl.enable_q
                              && bank_rst_n == '0 && route_valid == '0 && !u_clock_ctl.settled)) begin
      window_ok = 1'b0;
    end
    if (edges_now == 2'd2 && !(!rst_sync_n && &u_clock_ctl.enable_q && bank_rst_n == '0 && route_valid == '0
                              && !u_clock_ctl.settled && unit_reset_seen_now && &levels_empty && &primed
                              && port_reset_n == '0)) begin
      window_ok = 1'b0;
    end
  end

  // Every later reset, edge by edge. The internal reset is low at three
  // edges at least, so the banks' reset registers and port registers stay low
  // for as many edges, and the gates stay open until two edges after them.
  logic reset_chain_ok;

  always_comb begin
    reset_chain_ok = 1'b1;
    if (reset_edge && !(&u_clock_ctl.enable_q && bank_rst_n == '0 && !u_clock_ctl.settled && route_valid == '0)) begin
      reset_chain_ok = 1'b0;
    end
    if (reset_held && !(reset_edge && !rst_sync_n) || !rst_sync_n && !reset_edge && rst_n || !(&primed)) begin
      reset_chain_ok = 1'b0;
    end
    if (!u_clock_ctl.settled && !(&u_clock_ctl.enable_q)) begin
      reset_chain_ok = 1'b0;
    end
    if (rst_sync_n && !(&(bank_rst_n & port_reset_n)) && u_clock_ctl.settled) begin
      reset_chain_ok = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      if (rst_sync_n && !bank_rst_n[b] && port_reset_n[b]) begin
        reset_chain_ok = 1'b0;
      end
      if (rst_sync_n && !port_reset_n[b] && !(bank_reset_edge[b] && primed[b] && contract_seen[b])) begin
        reset_chain_ok = 1'b0;
      end
    end
  end

  // The claims come first. A bad input's run checks only them, so that its
  // counterexample ends in a broken claim and not in an auxiliary invariant.
  logic [4:0]  claims;
  logic [63:0] all_checks;

  assign claims = {
    !unit_reset_seen_now || &bank_no_gain,
    releases == 2'($countones(bank_releases)),
    release_clocked,
    head_clocked,
    !(edges_now >= 2'd2 && reset_edge && |rel_valid)
  };

`ifdef CLAIMS_ONLY
  assign all_checks = {59'h7ffffffffffffff, claims};
`else
  assign all_checks = {
    30'h3fffffff,
    claims,
    !unit_reset_seen_now || &bank_counts_ok,
    !unit_reset_seen_now || &pointers_ok,
    loop_ok | ~contract_seen,
    no_overflow | ~contract_seen,
    bank_gate_ok | ~contract_seen,
    rsp_gate_ok | ~contract_seen,
    head_gate_ok | ~contract_seen,
    reset_empty | ~contract_seen,
    &contract_seen || edges_now != 2'd3,
    !rst_past || !reset_held || first,
    window_ok,
    reset_chain_ok || edges_now != 2'd3
  };
`endif

  // E is one entry for the whole run. No register may take an edge in the
  // first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && (first || entry == entry_past) && reset_ok
                && &contract_holds;
  assign checked = all_checks;

endmodule
