// Response side of a bank at its pins, on the bank's own clock
module bank_pin_monitor
  import txc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rsp_valid,
  input  logic       rsp_credit,
  input  logic       busy,
  output logic       reset_seen,
  output logic [3:0] credits,
  output logic       holds
);

  // The copy of the bank's reset port register counts from the second edge
  // on, because the copy and the bank's own register may power up apart.
  logic primed = 1'b0;
  logic seen = 1'b0;
  logic port_reset_n;
  logic reset_edge;
  logic busy_before;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    port_reset_n <= rst_n;
    reset_edge <= primed && !port_reset_n;
    busy_before <= busy;
    if (primed && !port_reset_n) begin
      seen <= 1'b1;
    end
  end

  // credits left, the response on the pins included
  always_ff @(posedge clk) begin
    if (primed && !port_reset_n) begin
      credits <= 4'(LAND_DEPTH);
    end else if (rsp_credit && !rsp_valid && credits != 4'hf) begin
      credits <= credits + 4'd1;
    end else if (rsp_valid && !rsp_credit && credits != 4'h0) begin
      credits <= credits - 4'd1;
    end
  end

  assign reset_seen = seen;

  // A reset edge leaves the response and busy low. A response on the pins
  // holds a credit, and busy is high in its bank cycle and in the one before.
  assign holds = !seen || ((!reset_edge || (!rsp_valid && !busy))
                           && credits >= 4'(rsp_valid) && (!rsp_valid || (busy && busy_before)));

endmodule
