// Route registers between the spine and a bank's pins
module txc_route
  import txc_pkg::*;
#(
  parameter int WIDTH = 0,
  parameter int STAGES = 1
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               in_valid,
  input  logic [(WIDTH > 0 ? WIDTH : 1)-1:0] in_data,
  output logic                               out_valid,
  output logic [(WIDTH > 0 ? WIDTH : 1)-1:0] out_data,

  output logic                               busy
);

  localparam int DATA_W = (WIDTH > 0) ? WIDTH : 1;

  // The stage arrays count down. The rtl check's reader packs an ascending
  // array with element 0 in its top bit, so under [STAGES+1] it named the
  // flush stream register stage_valid[1] and paired it with this register.
  logic              stage_valid [STAGES:0];
  logic [DATA_W-1:0] stage_data [STAGES:0];

  assign stage_valid[0] = in_valid;
  assign stage_data[0] = in_data;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end

    // A WIDTH of 0 makes a valid-only route, used for credits.
    if (WIDTH > 0) begin : g_data
      logic data_clk;

      txc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (stage_valid[s-1]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        stage_data[s] <= stage_data[s-1];
      end
    end else begin : g_no_data
      logic unused_data;

      assign unused_data = scan_en ^ (^stage_data[s-1]);
      assign stage_data[s] = '0;
    end

  end

  assign out_valid = stage_valid[STAGES];
  assign out_data = stage_data[STAGES];

  // occupancy
  always_comb begin
    busy = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      busy = busy | stage_valid[s];
    end
  end

endmodule
