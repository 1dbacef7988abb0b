// Miss and replay control of the bank, for its one outstanding miss.
// A miss in the compare register kills the entry behind it, stops issue, moves
// the input queue back to the missed entry and sends one miss request with the
// victim way kept aside. The fill writes the victim in the cycle it leaves the
// port register, and issue restarts with the missed entry in the next cycle.
module txc_miss
  import txc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              lookup_valid,
  input  logic              compare_valid,
  input  logic              compare_hit,
  input  logic [LINE_W-1:0] compare_line,
  input  logic [1:0]        victim_way,

  input  logic              room,
  output logic              issue_enable,
  output logic              kill,
  output logic [1:0]        cancel_count,

  output logic              miss_valid,
  output logic [LINE_W-1:0] miss_line,

  input  logic              fill_valid,
  output logic              fill_write,
  output logic [1:0]        fill_way,

  output logic              pending
);

  logic miss;

  assign miss = compare_valid && !compare_hit;
  assign kill = miss;
  assign cancel_count = {miss && lookup_valid, miss && !lookup_valid};
  assign issue_enable = room && !miss && !pending;
  assign fill_write = fill_valid && pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= miss;
      if (miss) begin
        pending <= 1'b1;
      end else if (fill_write) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      miss_line <= compare_line;
      fill_way <= victim_way;
    end
  end

  // The replayed entry is the first to reach the compare stage after the fill
  logic replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= 1'b0;
    end else if (fill_write) begin
      replay <= 1'b1;
    end else if (compare_valid) begin
      replay <= 1'b0;
    end
  end

  // Assertions skip the first 4 ns. A gate-level top that starts from a random
  // state passes its reset on to the bank only at its first clock edges.
  a_replay_hits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    compare_valid && replay |-> compare_hit);
  a_one_miss: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    miss |-> !pending);
  a_fill_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    fill_valid |-> pending);

endmodule
