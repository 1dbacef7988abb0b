// Split unit and fragment tracker: the count of one entry against its fragments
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
  logic                    rst_n;
  logic [TRACK_W-1:0]      entry;
  logic [1:0]              in_valid;
  logic [1:0][15:0]        in_ray;
  logic [1:0][14:0]        in_x0;
  logic [1:0][14:0]        in_y0;
  logic [1:0][7:0]         in_fx;
  logic [1:0][7:0]         in_fy;
  logic [1:0][3:0]         in_width_log2;
  logic [1:0][3:0]         in_height_log2;
  logic [1:0][LINE_W-1:0]  in_base;
  logic [1:0]              tile_ready;
  logic [1:0]              rel_valid;
  logic [1:0][TRACK_W-1:0] rel_index;
  logic [1:0]              lod_busy;
  logic [3:0]              flush_chosen;
  logic [3:0]              flush_holding;
  logic [3:0]              flush_route_busy;
  logic [3:0]              rsp_path_busy;
  logic [3:0]              bank_in_valid;
  logic [3:0]              bank_busy;
  logic                    inval_active;
  logic [1:0]              req_holding;
  logic                    desc_pending;
  logic                    desc_we;
  logic                    bin_busy;
  logic                    flush_busy;
  logic [3:0]              rsp_route_busy;
  logic                    rsp_busy;
  logic                    l2_busy;

  localparam int INPUTS_W = 2 + 2 * (16 + 15 + 15 + 8 + 8 + 4 + 4 + LINE_W) + 2 + 2 + 2 * TRACK_W + 2
                          + 6 * 4 + 1 + 2 + 1 + 1 + 1 + 1 + 4 + 1 + 1;

  logic [INPUTS_W-1:0] inputs;

  assign rst_n = free[0];
  assign entry = free[TRACK_W:1];
  assign inputs = free[INPUTS_W+TRACK_W:TRACK_W+1];
  assign {l2_busy, rsp_busy, rsp_route_busy, flush_busy, bin_busy, desc_we, desc_pending, req_holding,
          inval_active, bank_busy, bank_in_valid, rsp_path_busy, flush_route_busy, flush_holding, flush_chosen,
          lod_busy, rel_index, rel_valid, tile_ready, in_base, in_height_log2, in_width_log2, in_fy, in_fx,
          in_y0, in_x0, in_ray, in_valid} = inputs;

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
  logic [2:0] lane_busy_parts;
  logic       lane_busy;
  logic       tracker_busy;

  assign lane_busy = |lane_busy_parts;
  assign lane_busy_parts[1:0] = lod_busy;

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

  // split unit and tracker
  logic [1:0]               in_ready;
  logic [1:0]               tile_valid;
  logic [1:0][LINE_W-1:0]   tile_line;
  logic [1:0][1:0]          tile_bank;
  logic [1:0][ENTRY_W-1:0]  tile_entry;
  logic [1:0]               trk_free_valid;
  logic [1:0][TRACK_W-1:0]  trk_free_index;
  logic [1:0]               trk_alloc;
  logic [1:0]               trk_alloc_four;
  logic [1:0]               rel_last;

  txc_split u_split (
    .clk            (lanes_clk),
    .rst_n          (rst_sync_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_ray         (in_ray),
    .in_x0          (in_x0),
    .in_y0          (in_y0),
    .in_fx          (in_fx),
    .in_fy          (in_fy),
    .in_width_log2  (in_width_log2),
    .in_height_log2 (in_height_log2),
    .in_base        (in_base),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_line      (tile_line),
    .tile_bank      (tile_bank),
    .tile_entry     (tile_entry),
    .trk_free_valid (trk_free_valid),
    .trk_free_index (trk_free_index),
    .trk_alloc      (trk_alloc),
    .trk_alloc_four (trk_alloc_four),
    .lane_busy      (lane_busy_parts[2])
  );

  txc_tracker u_tracker (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .free_valid (trk_free_valid),
    .free_index (trk_free_index),
    .alloc      (trk_alloc),
    .alloc_four (trk_alloc_four),
    .rel_valid  (rel_valid),
    .rel_index  (rel_index),
    .rel_last   (rel_last),
    .busy       (tracker_busy)
  );

  // fragments of the entry held by the split unit
  function automatic logic fragment(input logic [ENTRY_W-1:0] word, input logic [TRACK_W-1:0] index);
    fragment = word[16] && word[21:17] == index;
  endfunction

  logic [1:0]      footprint_valid;
  logic [1:0]      spare_valid;
  logic [1:0][1:0] step;
  logic [1:0]      cross_x;
  logic [1:0]      cross_y;
  logic [1:0][4:0] foot_track;
  logic [1:0]      spare_fragment;
  logic [1:0][2:0] remaining;
  logic [3:0]      held;

  assign footprint_valid = u_split.footprint_valid;
  assign spare_valid = u_split.spare_valid;
  assign step = {u_split.g_lane[1].step, u_split.g_lane[0].step};
  assign cross_x = {u_split.g_lane[1].foot_cross_x, u_split.g_lane[0].foot_cross_x};
  assign cross_y = {u_split.g_lane[1].foot_cross_y, u_split.g_lane[0].foot_cross_y};
  assign foot_track = {u_split.g_lane[1].foot_track, u_split.g_lane[0].foot_track};
  assign spare_fragment = {spare_valid[1] && fragment(ENTRY_W'(u_split.g_lane[1].spare_data[45:0]), entry),
                           spare_valid[0] && fragment(ENTRY_W'(u_split.g_lane[0].spare_data[45:0]), entry)};

  // Tiles of a split footprint still to be issued once its first tile has
  // taken the entry: steps run 0, 1, 2, 3 across both axes, 0, 1 across x
  // and 0, 2 across y.
  always_comb begin
    held = '0;
    for (int l = 0; l < 2; l++) begin
      remaining[l] = '0;
      if (footprint_valid[l] && (cross_x[l] || cross_y[l]) && step[l] != 2'd0 && foot_track[l] == entry) begin
        case ({cross_y[l], cross_x[l]})
          2'b11: remaining[l] = 3'd4 - 3'(step[l]);
          2'b01: remaining[l] = 3'd2 - 3'(step[l][0]);
          default: remaining[l] = 3'd2 - 3'(step[l][1]);
        endcase
      end
      held = held + 4'(tile_valid[l] && fragment(tile_entry[l], entry)) + 4'(spare_fragment[l]) + 4'(remaining[l]);
    end
  end

  // history
  logic                first = 1'b1;
  logic                clk_past;
  logic                rst_past;
  logic                reset_held = 1'b0;
  logic [INPUTS_W-1:0] inputs_past;
  logic [TRACK_W-1:0]  entry_past;
  logic                sync_past;
  logic [1:0]          given_past;
  logic [1:0]          released_past;
  logic [1:0]          tile_valid_past;
  logic [1:0]          alloc_past;
  logic                enable_past;
  logic                rising;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    rst_past <= rst_n;
    inputs_past <= inputs;
    entry_past <= entry;
    sync_past <= rst_sync_n;
    given_past <= tile_valid & tile_ready & {fragment(tile_entry[1], entry), fragment(tile_entry[0], entry)};
    released_past <= rel_valid & {rel_index[1] == entry, rel_index[0] == entry};
    tile_valid_past <= tile_valid;
    alloc_past <= trk_alloc;
    enable_past <= u_clock_ctl.enable_q[4];
    if (rst_n && !rst_past) begin
      reset_held <= 1'b0;
    end else if (rising && !rst_n && !rst_past) begin
      reset_held <= 1'b1;
    end
  end

  assign rising = !first && clk && !clk_past;

  // ghost count: fragments given by the split unit less releases, from the
  // tracker's last reset edge
  logic              started = 1'b0;
  logic              reset_edge_last = 1'b0;
  logic              split_behind = 1'b0;
  logic signed [5:0] ghost_past = '0;
  logic signed [5:0] ghost;
  logic [1:0]        given;
  logic [1:0]        released;

  assign given = (rising && lanes_clk && sync_past) ? 2'(given_past[0]) + 2'(given_past[1]) : 2'd0;
  assign released = 2'(released_past[0]) + 2'(released_past[1]);

  always_comb begin
    ghost = ghost_past;
    if (rising) begin
      ghost = sync_past ? ghost_past + $signed(6'(given)) - $signed(6'(released)) : 6'sd0;
    end
  end

  // The flags below take their new value in the step of the edge itself.
  logic started_now;
  logic reset_edge_now;
  logic behind_now;

  assign started_now = started || (rising && !sync_past);
  assign reset_edge_now = rising ? !sync_past : reset_edge_last;
  assign behind_now = rising ? !sync_past && !lanes_clk : split_behind;

  always_ff @(posedge global_clock) begin
    ghost_past <= ghost;
    started <= started_now;
    reset_edge_last <= reset_edge_now;
    split_behind <= behind_now;
  end

  // environment
  // rst_n is low at power-up, and each time it falls it is low at one rising
  // edge of clk at least before it rises. Every other input changes only at
  // a rising edge of clk, and the entry never changes.
  logic reset_ok;
  logic stable;
  logic footprint_busy;
  logic release_bound;
  logic release_after_reset;

  assign reset_ok = first ? !rst_n : (!rst_n || rst_past || reset_held);
  assign stable = (first || rising || inputs == inputs_past) && (first || entry == entry_past);

  // The lane unit ahead of the split unit counts its output register in its
  // busy term (txc_lod).
`ifdef WITHOUT_FOOTPRINT_BUSY
  assign footprint_busy = 1'b1;
`else
  assign footprint_busy = (lod_busy & in_valid) == in_valid;
`endif

  // (A1) releases of the entry are covered by the ghost count and the
  // fragments that the split unit gives at the same edge. The lanes clock
  // rises at the next edge if its enable flop is set now. (A2) no release in
  // the cycle after a reset edge. Both are stated on the values before the
  // next edge, so that a check in this step never rests on a later one.
  logic [1:0] releasing;
  logic [1:0] giving;

  assign releasing = 2'(rel_valid[0] && rel_index[0] == entry) + 2'(rel_valid[1] && rel_index[1] == entry);
  assign giving = (rst_sync_n && u_clock_ctl.enable_q[4])
                ? 2'(tile_valid[0] && tile_ready[0] && fragment(tile_entry[0], entry))
                + 2'(tile_valid[1] && tile_ready[1] && fragment(tile_entry[1], entry))
                : 2'd0;
`ifdef WITHOUT_RELEASE_BOUND
  assign release_bound = 1'b1;
`else
  assign release_bound = !started_now || ghost + $signed(6'(giving)) - $signed(6'(releasing)) >= 6'sd0;
`endif
`ifdef WITHOUT_RELEASE_AFTER_RESET
  assign release_after_reset = 1'b1;
`else
  assign release_after_reset = !reset_edge_now || rel_valid == 2'b00;
`endif

  // checks
  logic [2:0] count;
  logic       count_ok;
  logic       release_ok;
  logic       same_index;
  logic       alloc_taken;
  logic       tile_taken;
  logic [1:0] offer_ok;
  logic       offers_apart;
  logic       offer_empty;
  logic [1:0] shape_ok;
  logic       gate_ok;

  assign count = u_tracker.count[entry];
  assign count_ok = 7'(count) == 7'(held) + 7'(ghost);

  // (e) as the tracker's own checks state it, on the lanes that name the
  // entry. Because the entry is free, this covers every entry.
  assign same_index = rel_valid[0] && rel_valid[1] && rel_index[0] == rel_index[1];

  always_comb begin
    release_ok = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      if (rel_valid[lane] && rel_index[lane] == entry && u_tracker.count[rel_index[lane]] == 3'd0) begin
        release_ok = 1'b0;
      end
    end
    if (same_index && rel_index[1] == entry && u_tracker.count[rel_index[1]] < 3'd2) begin
      release_ok = 1'b0;
    end
  end

  // An allocation and a tile before a clk edge out of reset find the lanes
  // clock rising at that edge.
  assign alloc_taken = !(rising && sync_past && |alloc_past) || lanes_clk;
  assign tile_taken = !(rising && sync_past && |tile_valid_past) || lanes_clk;

  // offers
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      offer_ok[l] = trk_free_valid[l] ? u_tracker.offer_mask[l] == NUM_TRACK'(1) << trk_free_index[l]
                                      : u_tracker.offer_mask[l] == '0;
    end
  end

  assign offers_apart = !(&trk_free_valid) || trk_free_index[0] != trk_free_index[1];
  assign offer_empty = !(trk_free_valid[0] && trk_free_index[0] == entry || trk_free_valid[1] && trk_free_index[1] == entry)
                    || (count == 3'd0 && held == 4'd0 && ghost == 6'sd0);

  // split unit state
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      shape_ok[l] = (!spare_valid[l] || tile_valid[l])
                 && (!footprint_valid[l] || ((!step[l][0] || cross_x[l]) && (!step[l][1] || cross_y[l])));
    end
  end

  assign gate_ok = !(|footprint_valid || |tile_valid) || u_clock_ctl.enable_q[4];

  // claims, then the invariants that the induction needs
  logic [3:0]  claims;
  logic [11:0] invariants;
  logic [63:0] all_checks;

  assign claims = {
    !started_now || behind_now || count_ok,
    !started_now || release_ok,
    !started_now || alloc_taken,
    !started_now || tile_taken
  };

  assign invariants = {
    started_now || first,
    !started_now || ghost >= 6'sd0,
    !started_now || count <= 3'd4,
    !started_now || &offer_ok,
    !started_now || offers_apart,
    !started_now || behind_now || offer_empty,
    !started_now || behind_now || &shape_ok,
    !started_now || gate_ok,
    !rising || lanes_clk == enable_past,
    !reset_edge_now || (count == 3'd0 && ghost == 6'sd0),
    !(rising && split_behind) || lanes_clk,
    1'b1
  };

  // A bad input is run on the claims alone, so that its counterexample
  // breaks a claim and not only an invariant.
`ifdef CLAIMS_ONLY
  assign all_checks = {60'hfffffffffffffff, claims};
`else
  assign all_checks = {48'hffffffffffff, invariants, claims};
`endif

  // No register may take an edge in the first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && reset_ok && stable && footprint_busy && release_bound
                && release_after_reset;
  assign checked = all_checks;

endmodule
