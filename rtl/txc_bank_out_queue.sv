// Output queue and output register of the bank, with both credit counts.
// A result goes straight to the output register when the queue is empty and a
// landing credit is free, and otherwise waits in the queue. The room count
// holds the queue slots plus landing credits not yet claimed by an issued
// entry, so an entry issues only when its result is sure to find a place.
module txc_bank_out_queue
  import txc_pkg::*;
#(
  parameter int WIDTH = BANK_RSP_W,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             result_valid,
  input  logic [WIDTH-1:0] result_data,

  input  logic             issue,
  input  logic [1:0]       cancel_count,
  output logic             room,

  input  logic             credit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,

  output logic             holding
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(LAND_DEPTH + 1);
  localparam int ROOM_W = $clog2(DEPTH + LAND_DEPTH + 1);

  logic [WIDTH-1:0]    slot [DEPTH];
  logic [INDEX_W:0]    head;
  logic [INDEX_W:0]    tail;
  logic                queued;
  logic [CREDIT_W-1:0] credits;
  logic [ROOM_W-1:0]   room_count;
  logic                send;
  logic                push;
  logic                pop;

  assign queued = head != tail;
  assign send = (credits != '0 || credit) && (queued || result_valid);
  assign pop = send && queued;
  assign push = result_valid && !(send && !queued);

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      slot[tail[INDEX_W-1:0]] <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  // Output register at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= queued ? slot[head[INDEX_W-1:0]] : result_data;
    end
  end

  // Landing credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(LAND_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit);
    end
  end

  // Room for issued entries, which a sent result leaves unchanged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_count <= ROOM_W'(DEPTH + LAND_DEPTH);
    end else begin
      room_count <= room_count - ROOM_W'(issue) + ROOM_W'(cancel_count) + ROOM_W'(credit);
    end
  end

  assign room = room_count != '0 || credit;

  // A credit that arrives while the bank clock is gated off would be lost, so
  // the bank counts as busy until every landing credit is back.
  assign holding = queued || out_valid || credits != CREDIT_W'(LAND_DEPTH);

  // Assertions skip the first 4 ns. A gate-level top that starts from a random
  // state passes its reset on to the bank only at its first clock edges.
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    push |-> (tail - head) != (INDEX_W + 1)'(DEPTH));
  a_issue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    issue |-> room);
  a_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    credit |-> credits != CREDIT_W'(LAND_DEPTH) || send);

endmodule
