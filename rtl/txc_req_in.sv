// Request lane input with a capture register at the port and a skid register
// behind it, so that the port's ready comes straight from a flop. A transfer
// always lands in the capture register, whose clock is gated by the transfer
// itself, and the older request moves to the skid register when the lane is
// stalled. The skid register is the head whenever it is valid.
module txc_req_in
  import txc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [REQ_W-1:0] out_data,

  output logic             accepted,
  output logic             holding
);

  logic             capture_valid;
  logic             skid_valid;
  logic             ready_reg;
  logic [REQ_W-1:0] capture_data;
  logic [REQ_W-1:0] skid_data;
  logic             transfer;
  logic             pop;
  logic             skid_load;
  logic             capture_next;
  logic             skid_next;
  logic             capture_clk;
  logic             skid_clk;

  // No transfer is accepted while the logic behind the port is in reset.
  assign req_ready = ready_reg & rst_n;
  assign transfer = req_valid & req_ready;

  assign out_valid = capture_valid | skid_valid;
  assign out_data = skid_valid ? skid_data : capture_data;
  assign pop = out_valid & out_ready;

  // occupancy
  assign skid_load = transfer & capture_valid & ~skid_valid & ~pop;
  assign capture_next = transfer | (capture_valid & ~(pop & ~skid_valid));
  assign skid_next = skid_valid ? ~pop : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b1;
      accepted <= 1'b0;
    end else begin
      capture_valid <= capture_next;
      skid_valid <= skid_next;
      ready_reg <= ~(capture_next & skid_next);
      accepted <= transfer;
    end
  end

  // The lane clock enable is computed a cycle ahead, so a transfer in this
  // cycle already counts as held.
  assign holding = capture_valid | skid_valid | transfer;

  // data registers
  txc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= req_data;
  end

  txc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= capture_data;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!skid_valid || capture_valid);
      assert (!transfer || !skid_valid);
    end
  end

endmodule
