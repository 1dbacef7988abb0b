`timescale 1ns/1ps

// Shift bench of the stitched txc_top: a pattern into every chain, and what comes out
module txc_scan_shift_tb;
  import txc_pkg::*;

  localparam int CHAINS = 20;
  localparam int CYCLES = 2600;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr [CHAINS];

  // Every functional input is held low and rst_n high, so only the chains move.
  txc_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .req0_valid    (1'b0),
    .req0_ready    (),
    .req0_data     ({REQ_W{1'b0}}),
    .req1_valid    (1'b0),
    .req1_ready    (),
    .req1_data     ({REQ_W{1'b0}}),
    .rsp0_valid    (),
    .rsp0_data     (),
    .rsp1_valid    (),
    .rsp1_data     (),
    .l2_req_valid  (),
    .l2_req_ready  (1'b0),
    .l2_req_addr   (),
    .l2_req_id     (),
    .l2_fill_valid (1'b0),
    .l2_fill_id    (2'b00),
    .l2_fill_data  ({FILL_W{1'b0}}),
    .ctl_req       (1'b0),
    .ctl_we        (1'b0),
    .ctl_addr      (12'h000),
    .ctl_wdata     (32'h0000_0000),
    .ctl_ack       (),
    .ctl_rdata     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    forever begin
      #(PERIOD_NS / 2) clk = ~clk;
    end
  end

  // One pseudo-random stream per chain, each from its own seed
  function automatic logic next_bit(input int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (bit_out ? 32'h8020_0003 : 32'h0);
    return bit_out;
  endfunction

  // Shift: each bit goes in after a falling edge, and scan_out is sampled
  // 1 ns before the rising edge that shifts it, so a chain of N flops shows
  // a bit N samples after it went in.
  initial begin
    string line;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sent[t][c] = next_bit(c);
      end
      scan_in = sent[t];
      #(PERIOD_NS / 2 - 1.0);
      seen[t] = scan_out;
    end

    $display("SCAN cycles %0d", CYCLES);
    for (int c = 0; c < CHAINS; c++) begin
      line = "";
      for (int t = 0; t < CYCLES; t++) begin
        line = {line, sent[t][c] ? "1" : "0"};
      end
      $display("SCAN sent %0d %s", c, line);
      line = "";
      for (int t = 0; t < CYCLES; t++) begin
        line = {line, seen[t][c] === 1'b1 ? "1" : seen[t][c] === 1'b0 ? "0" : "x"};
      end
      $display("SCAN seen %0d %s", c, line);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
