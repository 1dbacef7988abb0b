// Facts of the bins unit and bin store on the slots of one bin, checked by one run and assumed by another
module cons_bins_facts
  import txc_pkg::*;
#(
  parameter int NUM_BINS = 16
) (
  input  logic [NUM_BINS-1:0][1:0]        state,
  input  logic [NUM_BINS-1:0][5:0]        count,
  input  logic [NUM_BINS-1:0][LINE_W-1:0] bin_line,
  input  logic [NUM_BINS-1:0][1:0]        bin_bank,
  input  logic [1:0]                      wr_valid,
  input  logic [1:0][3:0]                 wr_file,
  input  logic [1:0][6:0]                 wr_row,
  input  logic [3:0]                      wbuf_valid,
  input  logic [3:0][6:0]                 wbuf_row,
  input  logic [3:0]                      cand_valid,
  input  logic [3:0][3:0]                 cand_bin,
  input  logic [3:0][4:0]                 cand_last,
  input  logic [3:0]                      slot_bin,
  input  logic [4:0]                      slot,
  input  logic                            written,
  input  logic [LINE_W-1:0]               line,
  output logic [5:0]                      hold,
  output logic                            lines_differ
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] FLUSHING = 2'd3;

  logic [1:0] file;
  logic [6:0] row;
  logic [1:0] bin_state;
  logic       below;

  assign file = slot[1:0];
  assign row = {slot_bin, slot[4:2]};
  assign bin_state = state[slot_bin];
  assign below = 6'(slot) < count[slot_bin];

  // counts of free, open and closed or flushing bins
  logic counts_ok;

  always_comb begin
    counts_ok = 1'b1;
    for (int b = 0; b < NUM_BINS; b++) begin
      if (state[b] == FREE ? count[b] != 6'd0 : count[b] == 6'd0 || count[b] > (state[b] == OPEN ? 6'd31 : 6'd32)) begin
        counts_ok = 1'b0;
      end
    end
  end

  // a lane's write names exactly one file
  logic files_ok;

  always_comb begin
    files_ok = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      if (wr_valid[lane] && (wr_file[lane] == '0 || (wr_file[lane] & (wr_file[lane] - 4'd1)) != '0)) begin
        files_ok = 1'b0;
      end
    end
  end

  // At most one open bin holds the line given. A run checks this for a
  // free line, which covers every line, and another run assumes it for
  // every pair of bins.
  logic [NUM_BINS-1:0] same;
  logic                line_ok;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      same[b] = state[b] == OPEN && bin_line[b] == line;
    end
  end

  assign line_ok = (same & (same - NUM_BINS'(1))) == '0;

  always_comb begin
    lines_differ = 1'b1;
    for (int b = 0; b < NUM_BINS; b++) begin
      for (int c = b + 1; c < NUM_BINS; c++) begin
        if (state[b] == OPEN && state[c] == OPEN && bin_line[b] == bin_line[c]) begin
          lines_differ = 1'b0;
        end
      end
    end
  end

  // A slot below the count of the bin in use was written since the bin was
  // allocated or waits in a write register or buffer, and it was written
  // once the bin flushes.
  logic waiting;
  logic slot_ok;
  logic flushing_ok;

  assign waiting = (wr_valid[0] && wr_row[0] == row && wr_file[0][file])
                || (wr_valid[1] && wr_row[1] == row && wr_file[1][file])
                || (wbuf_valid[file] && wbuf_row[file] == row);
  assign slot_ok = bin_state == FREE || !below || written || waiting;
  assign flushing_ok = bin_state != FLUSHING || !below || written;

  // an offer of the bin names its bank and last slot, and its slots are written
  logic offer_ok;

  always_comb begin
    offer_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (cand_valid[k] && cand_bin[k] == slot_bin
          && !(bin_state[1] && bin_bank[slot_bin] == 2'(k) && cand_last[k] == 5'(count[slot_bin] - 6'd1)
               && (!below || written))) begin
        offer_ok = 1'b0;
      end
    end
  end

  assign hold = {offer_ok, flushing_ok, slot_ok, line_ok, files_ok, counts_ok};

endmodule
