// Route register against the fragments of one tracker entry
module scope_core
  import txc_pkg::*;
(
  input  logic          global_clock,
  input  logic          clk,
  input  logic [4095:0] free,
  output logic          assumed,
  output logic [63:0]   checked
);

`ifdef ROUTE_RESPONSE
  localparam int WIDTH = BANK_RSP_W;
  localparam int SPLIT_BIT = 80;
  localparam int INDEX_LSB = 81;
`else
  // The flush route carries {line, entry bits 45:0}, so the entry's fields
  // sit at the low end of the data.
  localparam int WIDTH = LINE_W + 46;
  localparam int SPLIT_BIT = 16;
  localparam int INDEX_LSB = 17;
`endif

  // scope inputs
  logic               rst_n;
  logic               in_valid;
  logic [WIDTH-1:0]   in_data;
  logic [TRACK_W-1:0] entry;

  assign {entry, in_data, in_valid, rst_n} = free[TRACK_W+WIDTH+1:0];

  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             busy;

  txc_route #(
    .WIDTH  (WIDTH),
    .STAGES (1)
  ) u_route (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .busy      (busy)
  );

  // fragments of the chosen entry
  logic take;
  logic give;

  assign take = rst_n && in_valid && in_data[SPLIT_BIT] && in_data[INDEX_LSB +: TRACK_W] == entry;
  assign give = out_valid && out_data[SPLIT_BIT] && out_data[INDEX_LSB +: TRACK_W] == entry;

  // history
  logic               first = 1'b1;
  logic               clk_past;
  logic [TRACK_W-1:0] entry_past;
  logic               take_past;
  logic               give_past;
  logic               reset_past;
  logic               rising;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    entry_past <= entry;
    take_past <= take;
    give_past <= give;
    reset_past <= !rst_n;
  end

  assign rising = !first && clk && !clk_past;

  // Fragments taken less fragments given since the last reset edge. Nothing
  // is counted at a reset edge itself.
  logic       reset_seen = 1'b0;
  logic [2:0] held_q = '0;
  logic [2:0] held;
  logic       no_gain;

  always_comb begin
    held = held_q;
    no_gain = 1'b1;
    if (rising) begin
      if (reset_past) begin
        held = '0;
      end else begin
        no_gain = !reset_seen || 3'(give_past) <= held_q + 3'(take_past);
        held = held_q + 3'(take_past) - 3'(give_past);
      end
    end
  end

  always_ff @(posedge global_clock) begin
    held_q <= held;
    if (rising && reset_past) begin
      reset_seen <= 1'b1;
    end
  end

  // A bad input's run checks only the claim, so that its counterexample ends
  // in a gain and not in the auxiliary invariant.
`ifdef CLAIMS_ONLY
  assign checked = {63'h7fffffffffffffff, no_gain};
`else
  assign checked = {
    62'h3fffffffffffffff,
    no_gain,
    !reset_seen || held == 3'(give)
  };
`endif

  // E is one entry for the whole run. No register may take an edge in the
  // first step, whose clock history is free.
  assign assumed = (first ? !clk : clk != clk_past) && (first || entry == entry_past);

endmodule
