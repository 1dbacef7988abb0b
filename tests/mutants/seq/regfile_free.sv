// Bin store register file with free contents: a read loads any word
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  // The word is left undriven, so the run takes it as a free input in every
  // step. The scope ties the words of both copies together.
  (* keep *) logic [63:0] word;

  logic unused;

  assign unused = ^{raddr_in, waddr_in, wen_in, wdata_in, wmask_in, wclk};

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end

endmodule
