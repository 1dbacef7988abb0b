// Bins unit and bin store: every register file write carries one taken tile, and which slots of a bin are written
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

  // facts checked and assumed by this run
  localparam logic [5:0] FACTS_CHECKED = `FACTS_CHECKED;
  localparam logic [5:0] FACTS_ASSUMED = `FACTS_ASSUMED;

  // scope inputs
  logic                    rst_n;
  logic [1:0]              tile_valid;
  logic [1:0][LINE_W-1:0]  tile_line;
  logic [1:0][1:0]         tile_bank;
  logic [1:0][ENTRY_W-1:0] tile_entry;
  logic [9:0]              timeout;
  logic [1:0]              take_valid;
  logic [1:0][1:0]         take_bank;
  logic [1:0]              free_valid;
  logic [1:0][3:0]         free_bin;
  logic [1:0][3:0]         send_bin;
  logic [3:0]              rd_enable;
  logic [3:0][6:0]         rd_row;
  logic [4:0]              entry_index;
  logic [3:0]              slot_bin;
  logic [4:0]              slot;
  logic [LINE_W-1:0]       line;

  localparam int FIXED_W = LINE_W + 5 + 4 + 5;
  localparam int INPUTS_W = 1 + 2 + 2 * LINE_W + 4 + 2 * ENTRY_W + 10 + 2 + 4 + 2 + 8 + 8 + 4 + 28 + FIXED_W;

  logic [INPUTS_W-1:0] inputs;

  assign inputs = free[INPUTS_W-1:0];
  assign {line, slot, slot_bin, entry_index, rd_row, rd_enable, send_bin, free_bin, free_valid, take_bank, take_valid, timeout,
          tile_entry, tile_bank, tile_line, tile_valid, rst_n} = inputs;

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

  // bin store
  logic [3:0][ENTRY_W-1:0] rd_data;

  txc_bin_store u_store (
    .clk        (global_clock),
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

  // The unit and the store share one clock and change only at its edges, so
  // each step of this run is one such edge, with every input free.
  function automatic logic fragment(input logic [ENTRY_W-1:0] entry, input logic [4:0] index);
    fragment = entry[SPLIT_BIT] && entry[INDEX_LSB +: 5] == index;
  endfunction

  // fragments of the entry taken and written at this edge
  logic [1:0] taken;
  logic [1:0] takes;
  logic [3:0] written;
  logic [2:0] writes;

  always_comb begin
    takes = '0;
    for (int lane = 0; lane < 2; lane++) begin
      taken[lane] = tile_valid[lane] && tile_ready[lane] && fragment(tile_entry[lane], entry_index);
      takes = takes + 2'(taken[lane]);
    end
  end

  assign written[0] = u_store.g_file[0].write_enable && fragment(u_store.g_file[0].write_data, entry_index);
  assign written[1] = u_store.g_file[1].write_enable && fragment(u_store.g_file[1].write_data, entry_index);
  assign written[2] = u_store.g_file[2].write_enable && fragment(u_store.g_file[2].write_data, entry_index);
  assign written[3] = u_store.g_file[3].write_enable && fragment(u_store.g_file[3].write_data, entry_index);
  assign writes = 3'(written[0]) + 3'(written[1]) + 3'(written[2]) + 3'(written[3]);

  // taken less written since the last reset edge
  logic               first = 1'b1;
  logic               bins_reset = 1'b0;
  logic [FIXED_W-1:0] fixed_past;
  logic [3:0]         balance;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    fixed_past <= inputs[INPUTS_W-1 -: FIXED_W];
    if (!rst_n) begin
      bins_reset <= 1'b1;
      balance <= '0;
    end else begin
      balance <= balance + 4'(takes) - 4'(writes);
    end
  end

  // fragments held in the lanes' write registers and the write buffers
  logic [3:0] held;

  always_comb begin
    held = '0;
    for (int lane = 0; lane < 2; lane++) begin
      held = held + 4'(wr_valid[lane] && fragment(wr_data[lane], entry_index));
    end
    held = held + 4'(wbuf_valid[0] && fragment(ENTRY_W'(u_store.g_file[0].buffer_data), entry_index));
    held = held + 4'(wbuf_valid[1] && fragment(ENTRY_W'(u_store.g_file[1].buffer_data), entry_index));
    held = held + 4'(wbuf_valid[2] && fragment(ENTRY_W'(u_store.g_file[2].buffer_data), entry_index));
    held = held + 4'(wbuf_valid[3] && fragment(ENTRY_W'(u_store.g_file[3].buffer_data), entry_index));
  end

  // slot of the symbolic bin, written since the bin was allocated
  logic [1:0] file;
  logic [6:0] row;
  logic       write_here;
  logic       slot_written = 1'b0;
  logic [5:0] facts_ok;
  logic       lines_differ;
  logic [3:0] file_write;

  assign file = slot[1:0];
  assign row = {slot_bin, slot[4:2]};

  assign file_write[0] = u_store.g_file[0].write_enable && u_store.g_file[0].write_row == row;
  assign file_write[1] = u_store.g_file[1].write_enable && u_store.g_file[1].write_row == row;
  assign file_write[2] = u_store.g_file[2].write_enable && u_store.g_file[2].write_row == row;
  assign file_write[3] = u_store.g_file[3].write_enable && u_store.g_file[3].write_row == row;
  assign write_here = file_write[file];

  always_ff @(posedge global_clock) begin
    slot_written <= rst_n && !u_bin.alloc[slot_bin] && (slot_written || write_here);
  end

  cons_bins_facts u_facts (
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
    .written      (slot_written),
    .line         (line),
    .hold         (facts_ok),
    .lines_differ (lines_differ)
  );

  logic [63:0] all_checks;

  assign all_checks = {
    62'h3fffffffffffffff,
    !bins_reset || &(facts_ok | ~FACTS_CHECKED),
    !bins_reset || balance == held
  };

  // Part of the offer facts that mutant-seq-bin-offers proves: a bank with
  // a waiting bin has exactly one oldest bin.
  logic one_oldest;

  always_comb begin
    one_oldest = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (u_bin.in_bank[k] != '0 && (u_bin.oldest[k] == '0 || (u_bin.oldest[k] & (u_bin.oldest[k] - 16'd1)) != '0)) begin
        one_oldest = 1'b0;
      end
    end
  end

  // The flush streams take only from an offering bank and free only a
  // flushing bin, which mutant-cons-bins-slot checks at every edge of the
  // unit out of reset.
  logic flush_ok;

  assign flush_ok = (!take_valid[0] || cand_valid[take_bank[0]]) && (!take_valid[1] || cand_valid[take_bank[1]])
                 && (!free_valid[0] || u_bin.state[free_bin[0]] == 2'd3)
                 && (!free_valid[1] || u_bin.state[free_bin[1]] == 2'd3);

  assign assumed = (first || inputs[INPUTS_W-1 -: FIXED_W] == fixed_past) && (!rst_n || flush_ok)
                && (!bins_reset || (one_oldest && &({facts_ok[5:3], lines_differ, facts_ok[1:0]} | ~FACTS_ASSUMED)));
  assign checked = all_checks;

endmodule
