// Input queue of the bank, holding every entry from its arrival until it hits.
// Three pointers run over one ring: the head (oldest entry not yet hit), the
// issue pointer (next entry to send to the tag SRAMs) and the tail. An entry at
// the port register issues in its own cycle when nothing older waits to issue,
// and a miss moves the issue pointer back to the head for the replay.
module txc_bank_in_queue
  import txc_pkg::*;
#(
  parameter int ENTRY_BITS = 46
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [LINE_W-1:0]     push_line,
  input  logic [ENTRY_BITS-1:0] push_entry,

  input  logic                  issue_enable,
  output logic                  issue,
  output logic [5:0]            issue_set,
  output logic [LINE_W-1:0]     issue_line,
  output logic [ENTRY_BITS-1:0] issue_entry,

  input  logic                  commit,
  input  logic                  rewind,

  output logic                  holding
);

  localparam int INDEX_W = $clog2(BANK_IN_DEPTH);

  logic [LINE_W-1:0]     slot_line [BANK_IN_DEPTH];
  logic [ENTRY_BITS-1:0] slot_entry [BANK_IN_DEPTH];
  logic [INDEX_W:0]      head;
  logic [INDEX_W:0]      issue_pointer;
  logic [INDEX_W:0]      tail;
  logic [INDEX_W:0]      issue_pointer_next;
  logic [INDEX_W:0]      tail_next;
  logic [INDEX_W:0]      used;

  // The tag SRAM address must come almost straight from registers, so the
  // flag and the set of the next queued entry are kept one cycle ahead.
  logic                  waiting;
  logic [5:0]            waiting_set;

  assign used = tail - head;
  assign holding = head != tail;

  // Issue, from the port register when nothing older waits
  assign issue = issue_enable && (waiting || push);
  assign issue_set = waiting ? waiting_set : push_line[5:0];
  assign issue_line = waiting ? slot_line[issue_pointer[INDEX_W-1:0]] : push_line;
  assign issue_entry = waiting ? slot_entry[issue_pointer[INDEX_W-1:0]] : push_entry;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      slot_line[tail[INDEX_W-1:0]] <= push_line;
      slot_entry[tail[INDEX_W-1:0]] <= push_entry;
    end
  end

  // Pointers
  assign tail_next = tail + INDEX_W'(push);

  always_comb begin
    if (rewind) begin
      issue_pointer_next = head;
    end else begin
      issue_pointer_next = issue_pointer + INDEX_W'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      issue_pointer <= '0;
      tail <= '0;
      waiting <= 1'b0;
    end else begin
      tail <= tail_next;
      head <= head + INDEX_W'(commit);
      issue_pointer <= issue_pointer_next;
      waiting <= issue_pointer_next != tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push && issue_pointer_next == tail) begin
      waiting_set <= push_line[5:0];
    end else begin
      waiting_set <= slot_line[issue_pointer_next[INDEX_W-1:0]][5:0];
    end
  end

  // Assertions skip the first 4 ns. A gate-level top that starts from a random
  // state passes its reset on to the bank only at its first clock edges.
  // Credits bound the queue, and only issued entries hit
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    push |-> used != (INDEX_W + 1)'(BANK_IN_DEPTH));
  a_commit_issued: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    commit |-> head != issue_pointer);
  a_rewind_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    rewind |-> !issue && !commit);
  a_waiting_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    waiting |-> waiting_set == slot_line[issue_pointer[INDEX_W-1:0]][5:0]);

endmodule
