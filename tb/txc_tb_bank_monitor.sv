// Port checks of one txc_bank instance, from the bank ports of the
// specification: the invalidate handshake, one miss at a time, and the
// response and flush credits.
`timescale 1ns/1ps

module txc_tb_bank_monitor #(
  parameter int BANK = 0,
  parameter int LAND_DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush_valid,
  input  logic flush_credit,
  input  logic miss_valid,
  input  logic fill_valid,
  input  logic rsp_valid,
  input  logic rsp_credit,
  input  logic inval_req,
  input  logic inval_done,

  output int   errors,
  output int   invalidates,
  output int   least_credits
);

  logic [2:0] req_rose;
  logic       inval_req_q;
  logic       done_q;
  int         credits;
  int         misses_open;
  int         entries_in;

  task automatic report(input string message);
    errors++;
    $display("ERROR %0t bank %0d ports: %s", $realtime, BANK, message);
  endtask

  initial begin
    errors = 0;
    invalidates = 0;
    least_credits = LAND_DEPTH;
  end

  // The bank clock is gated, so the checks count its own edges.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      req_rose <= '0;
      inval_req_q <= 1'b0;
      done_q <= 1'b0;
      credits <= LAND_DEPTH;
      misses_open <= 0;
      entries_in <= 0;
    end else begin
      // inval_done is high for one cycle, two cycles after inval_req rises at
      // the pin
      req_rose <= {req_rose[1:0], inval_req && !inval_req_q};
      inval_req_q <= inval_req;
      done_q <= inval_done;
      if (inval_done && done_q) begin
        report("inval_done high for more than one cycle");
      end
      if (req_rose[1] && !inval_done) begin
        report("inval_done did not pulse two cycles after inval_req rose");
      end
      if (inval_done && !req_rose[1]) begin
        report("inval_done without inval_req rising two cycles before");
      end
      if (inval_done) begin
        invalidates++;
      end

      // A response is sent only against a landing credit
      credits <= credits - int'(rsp_valid) + int'(rsp_credit);
      if (credits - int'(rsp_valid) + int'(rsp_credit) < least_credits) begin
        least_credits = credits - int'(rsp_valid) + int'(rsp_credit);
      end
      if (credits - int'(rsp_valid) < 0) begin
        report("response sent without a landing credit");
      end
      if (credits - int'(rsp_valid) + int'(rsp_credit) > LAND_DEPTH) begin
        report("more response credits returned than responses sent");
      end

      // One miss at a time: the next only after the fill of the last
      misses_open <= misses_open + int'(miss_valid) - int'(fill_valid);
      if (miss_valid && misses_open - int'(fill_valid) > 0) begin
        report("a second miss while one is outstanding");
      end
      if (fill_valid && misses_open == 0 && !miss_valid) begin
        report("a fill with no miss outstanding");
      end

      // A flush credit only for an entry that came in
      entries_in <= entries_in + int'(flush_valid) - int'(flush_credit);
      if (flush_credit && entries_in == 0) begin
        report("flush credit with no entry in the bank");
      end
    end
  end

endmodule
