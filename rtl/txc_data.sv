// Data array of the bank: one SRAM per texel row, each at address {set, way}.
// A hit reads the two SRAMs of the footprint's rows (y0 mod 4 and the next row),
// and their words appear one cycle later. A fill writes all four SRAMs in one
// cycle, and the miss control keeps reads out of that cycle.
module txc_data (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               read_valid,
  input  logic [5:0]         read_set,
  input  logic [1:0]         read_way,
  input  logic [1:0]         read_row,

  input  logic               fill_write,
  input  logic [5:0]         fill_set,
  input  logic [1:0]         fill_way,
  input  logic [511:0]       fill_data,

  output logic [3:0][127:0]  row_data
);

  logic [1:0] next_row;
  logic [3:0] row_read;
  logic [7:0] read_addr;
  logic [7:0] fill_addr;

  assign next_row = read_row + 2'd1;
  assign read_addr = {read_set, read_way};
  assign fill_addr = {fill_set, fill_way};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_read[r] = read_valid && (read_row == 2'(r) || next_row == 2'(r));
    end
  end

  // Row SRAMs
  for (genvar r = 0; r < 4; r++) begin : g_row
    txc_sram_data u_sram (
      .clk    (clk),
      .enable (fill_write || row_read[r]),
      .write  (fill_write),
      .addr   (fill_write ? fill_addr : read_addr),
      .wdata  (fill_data[128*r +: 128]),
      .rdata  (row_data[r])
    );
  end

  // Assertions skip the first 4 ns. A gate-level top that starts from a random
  // state passes its reset on to the bank only at its first clock edges.
  // The single port cannot serve a read beside the fill write
  a_fill_no_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    !(fill_write && read_valid));

endmodule
