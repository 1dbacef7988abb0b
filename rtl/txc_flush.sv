// Flush streams. Each of the two streams holds its current bin and one bin
// picked ahead, and sends one slot per cycle, read from register file slot
// mod 4, while its bank has a credit. A stream picks the oldest offered bin in a
// bank that the other stream does not hold, and when both streams want one
// register file, the stream that started its bin first reads. The register
// file output is the entry of the stream register, so the route register
// behind it captures the entry in the next cycle. The line address of a
// stream's bin is read from txc_bin, which holds it until the bin is freed.
module txc_flush
  import txc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [3:0]              cand_valid,
  input  logic [3:0][3:0]         cand_bin,
  input  logic [3:0][4:0]         cand_last,
  input  logic [3:0][3:0]         cand_older,
  input  logic                    closed_any,
  output logic [1:0]              take_valid,
  output logic [1:0][1:0]         take_bank,
  output logic [1:0]              free_valid,
  output logic [1:0][3:0]         free_bin,
  output logic [1:0][3:0]         send_bin,
  input  logic [1:0][LINE_W-1:0]  send_line,

  output logic [3:0]              rd_enable,
  output logic [3:0][6:0]         rd_row,
  input  logic [3:0][ENTRY_W-1:0] rd_data,

  output logic [3:0]              bank_flush_valid,
  output logic [3:0][LINE_W-1:0]  bank_flush_line,
  output logic [3:0][ENTRY_W-1:0] bank_flush_entry,
  input  logic [3:0]              bank_flush_credit,

  output logic [3:0]              flush_chosen,
  output logic [3:0]              flush_holding,
  input  logic                    inval_hold,
  output logic                    flush_idle,
  output logic                    flush_busy
);

  localparam logic [3:0] FULL_CREDIT = 4'(BANK_IN_DEPTH);

  // Stream state
  logic [1:0]              cur_valid;
  logic [1:0][3:0]         cur_bin;
  logic [1:0][1:0]         cur_bank;
  logic [1:0][4:0]         cur_last;
  logic [1:0][4:0]         cur_slot;
  logic [1:0]              next_valid;
  logic [1:0][3:0]         next_bin;
  logic [1:0][1:0]         next_bank;
  logic [1:0][4:0]         next_last;
  logic                    second_older;
  logic [3:0][3:0]         credit;

  // credits, with the credit arriving now usable at once
  logic [3:0] credit_ok;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_ok[k] = (credit[k] != 4'd0) | bank_flush_credit[k];
    end
  end

  // A clash on one register file goes to the stream that started its bin first.
  logic [1:0]      want;
  logic [1:0][1:0] file;
  logic            clash;
  logic [1:0]      go;
  logic [1:0]      done;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      want[s] = cur_valid[s] & credit_ok[cur_bank[s]];
      file[s] = cur_slot[s][1:0];
    end
  end

  assign clash = want[0] & want[1] & (file[0] == file[1]);
  assign go[0] = want[0] & ~(clash & second_older);
  assign go[1] = want[1] & ~(clash & ~second_older);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      done[s] = go[s] & (cur_slot[s] == cur_last[s]);
      free_valid[s] = done[s];
      free_bin[s] = cur_bin[s];
    end
  end

  // line address from txc_bin
  assign send_bin = cur_bin;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rd_enable[r] = 1'b0;
      rd_row[r] = {cur_bin[1], cur_slot[1][4:2]};
      if (go[0] && file[0] == 2'(r)) begin
        rd_enable[r] = 1'b1;
        rd_row[r] = {cur_bin[0], cur_slot[0][4:2]};
      end else if (go[1] && file[1] == 2'(r)) begin
        rd_enable[r] = 1'b1;
      end
    end
  end

  // stream 0 picks first, stream 1 from what is left
  logic [1:0][3:0] bank_used;
  logic [3:0]      allowed0;
  logic [3:0]      allowed1;
  logic [3:0]      pick0;
  logic [3:0]      pick1;
  logic [1:0]      want_pick;
  logic [1:0]      take;
  logic [1:0][3:0] pick;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        bank_used[s][k] = (cur_valid[s] && cur_bank[s] == 2'(k)) || (next_valid[s] && next_bank[s] == 2'(k));
      end
      want_pick[s] = ~next_valid[s] & ~inval_hold;
    end
  end

  // The offer of a bank taken from in the last cycle is that same bin.
  logic [3:0] taken_last;
  logic [3:0] offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_last <= '0;
    end else begin
      taken_last <= (take[0] ? pick0 : 4'd0) | (take[1] ? pick1 : 4'd0);
    end
  end

  assign offered = cand_valid & ~taken_last;
  assign allowed0 = offered & ~bank_used[1];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick0[k] = allowed0[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && allowed0[j] && !cand_older[k][j]) begin
          pick0[k] = 1'b0;
        end
      end
    end
  end

  assign take[0] = want_pick[0] & |allowed0;
  assign allowed1 = offered & ~bank_used[0] & ~(take[0] ? pick0 : 4'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick1[k] = allowed1[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && allowed1[j] && !cand_older[k][j]) begin
          pick1[k] = 1'b0;
        end
      end
    end
  end

  assign take[1] = want_pick[1] & |allowed1;
  assign pick[0] = pick0;
  assign pick[1] = pick1;

  // picked bin
  logic [1:0][1:0] pick_bank;
  logic [1:0][3:0] pick_bin;
  logic [1:0][4:0] pick_last;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pick_bank[s] = '0;
      pick_bin[s] = '0;
      pick_last[s] = '0;
      for (int k = 0; k < 4; k++) begin
        if (pick[s][k]) begin
          pick_bank[s] = pick_bank[s] | 2'(k);
          pick_bin[s] = pick_bin[s] | cand_bin[k];
          pick_last[s] = pick_last[s] | cand_last[k];
        end
      end
    end
  end

  assign take_valid = take;
  assign take_bank = pick_bank;

  // A pick goes straight to the current bin when that is empty or ends now,
  // so one-entry bins follow each other without a gap.
  logic [1:0] move;
  logic [1:0] start;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      move[s] = ~cur_valid[s] | done[s];
      start[s] = move[s] & (next_valid[s] | take[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= '0;
      next_valid <= '0;
      second_older <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (move[s]) begin
          cur_valid[s] <= next_valid[s] | take[s];
          next_valid[s] <= 1'b0;
        end else if (take[s]) begin
          next_valid[s] <= 1'b1;
        end
      end
      if (start[0] && !start[1]) begin
        second_older <= 1'b1;
      end else if (start[1]) begin
        second_older <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (move[s]) begin
        cur_slot[s] <= 5'd0;
        if (next_valid[s]) begin
          cur_bin[s] <= next_bin[s];
          cur_bank[s] <= next_bank[s];
          cur_last[s] <= next_last[s];
        end else if (take[s]) begin
          cur_bin[s] <= pick_bin[s];
          cur_bank[s] <= pick_bank[s];
          cur_last[s] <= pick_last[s];
        end
      end else if (go[s]) begin
        cur_slot[s] <= cur_slot[s] + 5'd1;
      end
      if (take[s] && !move[s]) begin
        next_bin[s] <= pick_bin[s];
        next_bank[s] <= pick_bank[s];
        next_last[s] <= pick_last[s];
      end
    end
  end

  // Stream registers, one per bank
  logic [3:0]      sent;
  logic [3:0][1:0] entry_file;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sent[k] = (go[0] && cur_bank[0] == 2'(k)) || (go[1] && cur_bank[1] == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_flush_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= FULL_CREDIT;
      end
    end else begin
      bank_flush_valid <= sent;
      for (int k = 0; k < 4; k++) begin
        if (sent[k] && !bank_flush_credit[k]) begin
          credit[k] <= credit[k] - 4'd1;
        end else if (!sent[k] && bank_flush_credit[k]) begin
          credit[k] <= credit[k] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (go[0] && cur_bank[0] == 2'(k)) begin
        bank_flush_line[k] <= send_line[0];
        entry_file[k] <= file[0];
      end else if (go[1] && cur_bank[1] == 2'(k)) begin
        bank_flush_line[k] <= send_line[1];
        entry_file[k] <= file[1];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_flush_entry[k] = rd_data[entry_file[k]];
    end
  end

  // activity
  logic credit_out;

  always_comb begin
    credit_out = 1'b0;
    for (int k = 0; k < 4; k++) begin
      credit_out = credit_out | (credit[k] != FULL_CREDIT);
    end
  end

  assign flush_holding = bank_flush_valid;
  assign flush_chosen = bank_used[0] | bank_used[1];
  assign flush_idle = ~|cur_valid & ~|bank_flush_valid;

  // Credits still on their way back keep the flush clock running, or their
  // pulses would be lost.
  assign flush_busy = closed_any | |cand_valid | |cur_valid | |bank_flush_valid | credit_out;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cur_valid[0] && cur_valid[1] && cur_bank[0] == cur_bank[1]));
      assert (!(next_valid[0] && !cur_valid[0]));
      assert (!(next_valid[1] && !cur_valid[1]));
      assert ((bank_used[0] & bank_used[1]) == 4'd0);
      for (int k = 0; k < 4; k++) begin
        assert (credit[k] <= FULL_CREDIT);
        assert (!(credit[k] == FULL_CREDIT && bank_flush_credit[k]));
      end
    end
  end

endmodule
