// Lane unit: busy while its output register offers a footprint
module scope_core
  import txc_pkg::*;
(
  input  logic          global_clock,
  input  logic          clk,
  input  logic [4095:0] free,
  output logic          assumed,
  output logic [63:0]   checked
);

  // scope inputs
  logic              rst_n;
  logic              in_valid;
  logic [REQ_W-1:0]  in_data;
  logic              desc_we;
  logic [7:0]        desc_addr;
  logic [DESC_W-1:0] desc_wdata;
  logic              out_ready;

  assign {out_ready, desc_wdata, desc_addr, desc_we, in_data, in_valid, rst_n} = free[REQ_W+DESC_W+11:0];

  logic              in_ready;
  logic              out_valid;
  logic [15:0]       out_ray;
  logic [14:0]       out_x0;
  logic [14:0]       out_y0;
  logic [7:0]        out_fx;
  logic [7:0]        out_fy;
  logic [3:0]        out_width_log2;
  logic [3:0]        out_height_log2;
  logic [LINE_W-1:0] out_base;
  logic              lane_busy;

  txc_lod u_lod (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .desc_we         (desc_we),
    .desc_addr       (desc_addr),
    .desc_wdata      (desc_wdata),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_ray         (out_ray),
    .out_x0          (out_x0),
    .out_y0          (out_y0),
    .out_fx          (out_fx),
    .out_fy          (out_fy),
    .out_width_log2  (out_width_log2),
    .out_height_log2 (out_height_log2),
    .out_base        (out_base),
    .lane_busy       (lane_busy)
  );

  logic first = 1'b1;
  logic clk_past;

  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
  end

  // Every state counts, from power-up on, so no reset is assumed.
  assign assumed = first ? !clk : clk != clk_past;
  assign checked = {63'h7fffffffffffffff, !out_valid || lane_busy};

endmodule

// Descriptor macro with free read data
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
