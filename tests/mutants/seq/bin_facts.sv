// Facts of the bins unit's offers, checked by one run and assumed by another
module bin_facts #(
  parameter int NUM_BINS = 16
) (
  input  logic [3:0][NUM_BINS-1:0] in_bank,
  input  logic [3:0][NUM_BINS-1:0] oldest,
  input  logic [3:0][NUM_BINS-1:0] none_older,
  input  logic [NUM_BINS-1:0][1:0] state,
  input  logic [NUM_BINS-1:0][1:0] bin_bank,
  input  logic [3:0]               cand_valid,
  input  logic [3:0][3:0]          cand_bin,
  input  logic [3:0][3:0]          cand_older,
  output logic                     hold
);

  // age bits loaded into the offers at the next edge
  logic [3:0]      waiting;
  logic [3:0][3:0] next_older;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      waiting[k] = in_bank[k] != '0;
      for (int j = 0; j < 4; j++) begin
        next_older[k][j] = j != k && |(oldest[k] & none_older[j]);
      end
    end
  end

  // a strict order over the banks in use
  function automatic logic ordered(input logic [3:0] used, input logic [3:0][3:0] first);
    ordered = 1'b1;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (j != k && used[k] && used[j]) begin
          if (first[k][j] == first[j][k]) begin
            ordered = 1'b0;
          end
          for (int l = 0; l < 4; l++) begin
            if (l != k && l != j && used[l] && first[k][j] && first[j][l] && !first[k][l]) begin
              ordered = 1'b0;
            end
          end
        end
      end
    end
  endfunction

  logic one_oldest;
  logic offers_named;

  always_comb begin
    one_oldest = 1'b1;
    offers_named = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (waiting[k] && (oldest[k] == '0 || (oldest[k] & (oldest[k] - NUM_BINS'(1))) != '0)) begin
        one_oldest = 1'b0;
      end
      if (cand_valid[k] && !(state[cand_bin[k]][1] && bin_bank[cand_bin[k]] == 2'(k))) begin
        offers_named = 1'b0;
      end
    end
  end

  assign hold = one_oldest && offers_named && ordered(waiting, next_older) && ordered(cand_valid, cand_older);

endmodule
