// Bins unit alone: the age order and the offers to the flush streams, in layers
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
  localparam int LAYER = `BIN_LAYER;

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
  logic [1:0]              take_valid;
  logic [1:0][1:0]         take_bank;
  logic [1:0]              free_valid;
  logic [1:0][3:0]         free_bin;
  logic [1:0][3:0]         send_bin;

  localparam int INPUTS_W = 1 + 2 + 2 * LINE_W + 4 + 2 * ENTRY_W + 10 + 2 + 4 + 28 + 2 + 4 + 2 + 8 + 8;

  logic [INPUTS_W-1:0] inputs;

  assign inputs = free[INPUTS_W-1:0];
  assign {send_bin, free_bin, free_valid, take_bank, take_valid, wbuf_row, wbuf_valid, wr_hold, timeout,
          tile_entry, tile_bank, tile_line, tile_valid, rst_n} = inputs;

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
  logic [1:0][LINE_W-1:0]  send_line;
  logic                    closed_any;
  logic [1:0]              closed_full;
  logic [4:0]              closed_timeout;
  logic                    closed_forced;
  logic                    bin_busy;

  txc_bin #(
    .NUM_BINS (NUM_BINS)
  ) u_bin (
    .clk            (global_clock),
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

  // The unit sees its inputs only at its own clock edges, and between them
  // nothing in it changes. Each step of these runs is such an edge, with
  // every input free, which covers any gating of the unit's clock.
  logic bins_reset = 1'b0;

  always_ff @(posedge global_clock) begin
    if (!rst_n) begin
      bins_reset <= 1'b1;
    end
  end

  // layer 1: the age triangle is a total order
  logic                              order_ok;
  logic [NUM_BINS-1:0][NUM_BINS-1:0] older;

  assign older = u_bin.older;

  always_comb begin
    order_ok = 1'b1;
    for (int i = 0; i < NUM_BINS; i++) begin
      for (int j = 0; j < NUM_BINS; j++) begin
        if (i != j && older[i][j] && (older[j] & ~older[i] & ~(NUM_BINS'(1) << i)) != '0) begin
          order_ok = 1'b0;
        end
      end
    end
  end

  // layer 2: the oldest waiting bin of a bank is the one that a scan over the
  // bins keeps, and the kept bin is older than every other waiting bin of
  // its bank
  logic [3:0][NUM_BINS-1:0] kept;
  logic [3:0][NUM_BINS-1:0] kept_row;
  logic                     oldest_ok;

  always_comb begin
    oldest_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      kept[k] = '0;
      for (int b = 0; b < NUM_BINS; b++) begin
        if (u_bin.in_bank[k][b] && (kept[k] == '0 || |(older[b] & kept[k]))) begin
          kept[k] = NUM_BINS'(1) << b;
        end
      end
      kept_row[k] = '0;
      for (int b = 0; b < NUM_BINS; b++) begin
        kept_row[k] = kept_row[k] | (kept[k][b] ? older[b] : '0);
      end
      if (u_bin.oldest[k] != kept[k] || (u_bin.in_bank[k] & ~kept_row[k] & ~kept[k]) != '0) begin
        oldest_ok = 1'b0;
      end
    end
  end

  // layer 3: the age bits offered next are those of the kept bins
  logic ages_ok;

  always_comb begin
    ages_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (j != k && kept[k] != '0 && kept[j] != '0
            && |(u_bin.oldest[k] & u_bin.none_older[j]) != |(kept_row[k] & kept[j])) begin
          ages_ok = 1'b0;
        end
      end
    end
  end

  // layer 4: the facts that the flush gates run assumes
  logic facts_ok;

  bin_facts u_bin_facts (
    .in_bank    (u_bin.in_bank),
    .oldest     (u_bin.oldest),
    .none_older (u_bin.none_older),
    .state      (u_bin.state),
    .bin_bank   (u_bin.bin_bank),
    .cand_valid (cand_valid),
    .cand_bin   (cand_bin),
    .cand_older (cand_older),
    .hold       (facts_ok)
  );

  // Each run checks its own layer and assumes the layers below, which the
  // runs before it proved. One layer per run keeps every solver query small,
  // because a set of 16 bins under a total order having an oldest one is out
  // of the solver's reach when it must also prove the order in one query.
  logic [3:0] layers;

  assign layers = {facts_ok, ages_ok, oldest_ok, order_ok};

  logic [63:0] all_checks;

  assign all_checks = {63'h7fffffffffffffff, !bins_reset || layers[LAYER-1]};
  assign assumed = !bins_reset || &(layers | ~4'((1 << (LAYER - 1)) - 1));
  assign checked = all_checks;

endmodule
