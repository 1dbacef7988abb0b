// First-level clock gates. Each gate takes its enable from a flop beside it,
// and that flop is loaded one cycle ahead from registered activity terms. All
// enable flops reset to 1, and the gates are held open until two cycles after
// the banks' reset registers are released, so that every synchronous reset
// behind a gate sees a clock edge.
module txc_clock_ctl
  import txc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] bank_rst_n,

  // bank terms
  input  logic [3:0] flush_chosen,
  input  logic [3:0] flush_holding,
  input  logic [3:0] flush_route_busy,
  input  logic [3:0] rsp_path_busy,
  input  logic [3:0] bank_in_valid,
  input  logic [3:0] bank_busy,
  input  logic       inval_active,

  // top unit terms
  input  logic [1:0] req_holding,
  input  logic       lane_busy,
  input  logic       desc_pending,
  input  logic       desc_we,
  input  logic       bin_busy,
  input  logic       flush_busy,
  input  logic [3:0] rsp_route_busy,
  input  logic       rsp_busy,
  input  logic       tracker_busy,
  input  logic       l2_busy,

  output logic [3:0] bank_clk,
  output logic       lanes_clk,
  output logic       bins_clk,
  output logic       flush_clk,
  output logic       rsp_clk,
  output logic       l2_clk
);

  // gate order
  localparam int GATE_LANES = 4;
  localparam int GATE_BINS = 5;
  localparam int GATE_FLUSH = 6;
  localparam int GATE_RSP = 7;
  localparam int GATE_L2 = 8;
  localparam int NUM_GATES = 9;

  logic                 banks_released;
  logic                 settled;
  logic                 force_open;
  logic [3:0]           bank_arrival;
  logic [NUM_GATES-1:0] enable_next;
  logic [NUM_GATES-1:0] enable_q;
  logic [NUM_GATES-1:0] gated_clk;

  // reset window
  assign banks_released = &bank_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= banks_released;
    end
  end

  assign force_open = ~banks_released | ~settled;

  // bank port registers
  // This copy of the banks' input port registers keeps a bank clocked in the
  // cycle after an entry, credit or fill reaches its pins, whatever the
  // timing of its busy output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_arrival <= '0;
    end else begin
      bank_arrival <= bank_in_valid;
    end
  end

  // enable terms
  for (genvar b = 0; b < 4; b++) begin : g_bank_term
    assign enable_next[b] = flush_chosen[b] | flush_holding[b] | flush_route_busy[b] | bank_arrival[b] | bank_busy[b] | rsp_path_busy[b] | inval_active;
  end

  assign enable_next[GATE_LANES] = (|req_holding) | lane_busy | desc_pending | desc_we;
  assign enable_next[GATE_BINS] = lane_busy | bin_busy;
  assign enable_next[GATE_FLUSH] = flush_busy;
  assign enable_next[GATE_RSP] = (|bank_busy) | (|rsp_route_busy) | rsp_busy | tracker_busy;
  assign enable_next[GATE_L2] = l2_busy;

  // enable flops and gates
  for (genvar g = 0; g < NUM_GATES; g++) begin : g_gate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q[g] <= 1'b1;
      end else begin
        enable_q[g] <= force_open | enable_next[g];
      end
    end

    txc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_q[g]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[g])
    );
  end

  assign bank_clk = gated_clk[3:0];
  assign lanes_clk = gated_clk[GATE_LANES];
  assign bins_clk = gated_clk[GATE_BINS];
  assign flush_clk = gated_clk[GATE_FLUSH];
  assign rsp_clk = gated_clk[GATE_RSP];
  assign l2_clk = gated_clk[GATE_L2];

endmodule
