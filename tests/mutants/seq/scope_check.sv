// Assumptions and checks of a sequential mutant proof
module scope_check (
  (* gclk *)
  input logic          global_clock,
  input logic          clk,
  input logic [4095:0] free
);

  logic        assumed;
  logic [63:0] checked;

  scope_core u_core (
    .global_clock (global_clock),
    .clk          (clk),
    .free         (free),
    .assumed      (assumed),
    .checked      (checked)
  );

  always_comb begin
    assume (assumed);
    for (int i = 0; i < 64; i++) begin
      assert (checked[i]);
    end
  end

endmodule
