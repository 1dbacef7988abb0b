// Bin store register file that keeps the contents of one watched row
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

  // The watched row and the word of every other read are left undriven, so
  // the run takes them as free inputs. The scope holds the watched row
  // constant. A read of that row gives what was written there, and a read
  // at the edge of a write to it gives the old word, as in the macro.
  (* keep *) logic [6:0]  watch;
  (* keep *) logic [63:0] word;

  logic [63:0] kept;

  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == watch) begin
      kept <= (kept & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= raddr_in == watch ? kept : word;
    end
  end

endmodule
