// Fragment tracker against its mutated copy, from its first reset on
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
  logic [1:0]              alloc;
  logic [1:0]              alloc_four;
  logic [1:0]              rel_valid;
  logic [1:0][TRACK_W-1:0] rel_index;

  assign {rel_index, rel_valid, alloc_four, alloc, rst_n} = free[16:0];

  // right and mutated copies
  logic [1:0]              right_free_valid;
  logic [1:0][TRACK_W-1:0] right_free_index;
  logic [1:0]              right_rel_last;
  logic                    right_busy;
  logic [1:0]              mutant_free_valid;
  logic [1:0][TRACK_W-1:0] mutant_free_index;
  logic [1:0]              mutant_rel_last;
  logic                    mutant_busy;

  txc_tracker right_tracker (
    .clk        (clk),
    .rst_n      (rst_n),
    .free_valid (right_free_valid),
    .free_index (right_free_index),
    .alloc      (alloc),
    .alloc_four (alloc_four),
    .rel_valid  (rel_valid),
    .rel_index  (rel_index),
    .rel_last   (right_rel_last),
    .busy       (right_busy)
  );

  txc_tracker_mutant mutant_tracker (
    .clk        (clk),
    .rst_n      (rst_n),
    .free_valid (mutant_free_valid),
    .free_index (mutant_free_index),
    .alloc      (alloc),
    .alloc_four (alloc_four),
    .rel_valid  (rel_valid),
    .rel_index  (rel_index),
    .rel_last   (mutant_rel_last),
    .busy       (mutant_busy)
  );

  // history
  logic        first = 1'b1;
  logic        clk_past;
  logic [16:0] inputs_past;
  logic        rising;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    inputs_past <= free[16:0];
  end

  assign rising = !first && clk && !clk_past;

  // The copies may differ until the first reset edge and the edge after it,
  // which loads the offers from reset counts. A register takes the reset at
  // an edge when rst_n was low in the step before it.
  logic reset_seen = 1'b0;
  logic armed = 1'b0;

  always_ff @(posedge global_clock) begin
    if (rising && !inputs_past[0]) begin
      reset_seen <= 1'b1;
    end
    if (rising && reset_seen) begin
      armed <= 1'b1;
    end
  end

  // environment
  // The release rule below is the tracker's own check. The conservation
  // runs prove it for the top from the first reset on.
  logic release_ok;
  logic same_index;

  assign same_index = rel_valid[0] && rel_valid[1] && rel_index[0] == rel_index[1];

  always_comb begin
    release_ok = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      if (rel_valid[lane] && right_tracker.count[rel_index[lane]] == 3'd0) begin
        release_ok = 1'b0;
      end
    end
    if (same_index && right_tracker.count[rel_index[1]] < 3'd2) begin
      release_ok = 1'b0;
    end
  end

  // checks
  logic                 outputs_equal;
  logic [NUM_TRACK-1:0] count_equal;

  assign outputs_equal = right_free_valid == mutant_free_valid && right_free_index == mutant_free_index
                      && right_rel_last == mutant_rel_last && right_busy == mutant_busy;

  always_comb begin
    for (int e = 0; e < NUM_TRACK; e++) begin
      count_equal[e] = right_tracker.count[e] == mutant_tracker.count[e];
    end
  end

  logic [63:0] all_checks;

  assign all_checks = {
    61'h1fffffffffffffff,
    outputs_equal,
    &count_equal,
    right_tracker.offer_mask == mutant_tracker.offer_mask
  };

  // The copies power up in any states. No register may take an edge in the
  // first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past)
                && (first || rising || free[16:1] == inputs_past[16:1])
                && (first || rising || rst_n == inputs_past[0] || !rst_n)
                && (!reset_seen || release_ok);
  assign checked = armed ? all_checks : '1;

endmodule
