// Outputs of txc_top after a power-up reset from an unknown state, with no traffic
`timescale 1ns/1ps

module txc_reset_x_tb;
  import txc_pkg::*;

  localparam int RESET_EDGES = 4;
  localparam int RUN_EDGES = 50;
  localparam int CONTROLS = 7;
  localparam int DATA = 5;

  // clock, rising edges at 0.5 ns, 1.5 ns and so on
  logic clk = 1'b0;
  int   edges = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    edges++;
  end

  // Every input is known from time 0. The declaration sets rst_n low without
  // an event, so the synchronizer is first cleared at E1. With +reset_edge,
  // rst_n is high at time 0 and falls at 0.1 ns instead, so that the
  // asynchronous clear acts before E1.
  logic              rst_n = 1'b0;
  logic              req0_valid = 1'b0;
  logic              req1_valid = 1'b0;
  logic [REQ_W-1:0]  req0_data = '0;
  logic [REQ_W-1:0]  req1_data = '0;
  logic              l2_req_ready = 1'b1;
  logic              l2_fill_valid = 1'b0;
  logic [1:0]        l2_fill_id = '0;
  logic [FILL_W-1:0] l2_fill_data = '0;
  logic              ctl_req = 1'b0;
  logic              ctl_we = 1'b0;
  logic [11:0]       ctl_addr = '0;
  logic [31:0]       ctl_wdata = '0;
  logic              scan_en = 1'b0;
  logic [19:0]       scan_in = '0;

  logic              req0_ready;
  logic              req1_ready;
  logic              rsp0_valid;
  logic [RSP_W-1:0]  rsp0_data;
  logic              rsp1_valid;
  logic [RSP_W-1:0]  rsp1_data;
  logic              l2_req_valid;
  logic [33:0]       l2_req_addr;
  logic [1:0]        l2_req_id;
  logic              ctl_ack;
  logic [31:0]       ctl_rdata;
  logic [19:0]       scan_out;

  txc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req0_valid    (req0_valid),
    .req0_ready    (req0_ready),
    .req0_data     (req0_data),
    .req1_valid    (req1_valid),
    .req1_ready    (req1_ready),
    .req1_data     (req1_data),
    .rsp0_valid    (rsp0_valid),
    .rsp0_data     (rsp0_data),
    .rsp1_valid    (rsp1_valid),
    .rsp1_data     (rsp1_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .ctl_req       (ctl_req),
    .ctl_we        (ctl_we),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_ack       (ctl_ack),
    .ctl_rdata     (ctl_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit reset_edge;

  // outputs under test
  string control_name [CONTROLS] = '{"req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid",
                                     "l2_req_valid", "ctl_ack", "scan_out"};
  string data_name [DATA] = '{"rsp0_data", "rsp1_data", "l2_req_addr", "l2_req_id", "ctl_rdata"};

  int    control_checked [CONTROLS];
  int    control_unknown [CONTROLS];
  string control_first_bad [CONTROLS];
  string control_trace [CONTROLS];
  string control_last [CONTROLS];
  int    data_checked [DATA];
  int    data_unknown [DATA];
  string data_first_bad [DATA];

  function automatic logic [19:0] control_value(input int index);
    case (index)
      0: return 20'(req0_ready);
      1: return 20'(req1_ready);
      2: return 20'(rsp0_valid);
      3: return 20'(rsp1_valid);
      4: return 20'(l2_req_valid);
      5: return 20'(ctl_ack);
      default: return scan_out;
    endcase
  endfunction

  // Each data output with the valid that qualifies it
  function automatic bit data_unknown_now(input int index, output bit qualified);
    case (index)
      0: begin qualified = rsp0_valid === 1'b1; return $isunknown(rsp0_data); end
      1: begin qualified = rsp1_valid === 1'b1; return $isunknown(rsp1_data); end
      2: begin qualified = l2_req_valid === 1'b1; return $isunknown(l2_req_addr); end
      3: begin qualified = l2_req_valid === 1'b1; return $isunknown(l2_req_id); end
      default: begin qualified = ctl_ack === 1'b1; return $isunknown(ctl_rdata); end
    endcase
  endfunction

  function automatic string edge_name(input int edge_count);
    if (edge_count == 0) begin
      return "start";
    end else if (edge_count <= RESET_EDGES) begin
      return $sformatf("E%0d", edge_count);
    end
    return $sformatf("R%0d", edge_count - RESET_EDGES);
  endfunction

  // The trace lists each change of value, with the edge after which it was seen.
  function automatic void sample(input bit judged);
    string shown;
    bit qualified;
    bit unknown;
    for (int k = 0; k < CONTROLS; k++) begin
      shown = $sformatf("%0h", control_value(k));
      if (shown != control_last[k]) begin
        control_trace[k] = {control_trace[k], " ", shown, "@", edge_name(edges)};
        control_last[k] = shown;
      end
      if (judged) begin
        control_checked[k]++;
        if ($isunknown(control_value(k))) begin
          if (control_unknown[k] == 0) begin
            control_first_bad[k] = edge_name(edges);
          end
          control_unknown[k]++;
        end
      end
    end
    for (int k = 0; k < DATA; k++) begin
      unknown = data_unknown_now(k, qualified);
      if (judged && qualified) begin
        data_checked[k]++;
        if (unknown) begin
          if (data_unknown[k] == 0) begin
            data_first_bad[k] = edge_name(edges);
          end
          data_unknown[k]++;
        end
      end
    end
  endfunction

  // sequence
  initial begin
    int start_unknown;
    int failures;

    for (int k = 0; k < CONTROLS; k++) begin
      control_trace[k] = "";
      control_last[k] = "";
      control_first_bad[k] = "-";
    end
    for (int k = 0; k < DATA; k++) begin
      data_first_bad[k] = "-";
    end

    reset_edge = $test$plusargs("reset_edge");
    if (reset_edge) begin
      rst_n = 1'b1;
    end

    // A four-state run starts these flops at X, where two states would give 0.
    #0.05;
    start_unknown = int'($isunknown(dut.u_reset_sync.stage)) + int'($isunknown(dut.u_flush.cur_valid)) +
                    int'($isunknown(dut.u_l2.draining)) + int'($isunknown(dut.u_rsp.rsp0_valid)) +
                    int'($isunknown(dut.u_bank0.port_flush_valid)) + int'($isunknown(dut.u_bank3.port_flush_valid));
    $display("RESETX start unknown %0d of 6", start_unknown);

    #0.05;
    if (reset_edge) begin
      rst_n = 1'b0;
    end
    $display("RESETX reset %s", reset_edge ? "falls at 0.1 ns" : "low from time 0");
    #0.15;
    sample(1'b0);

    // The interface has every port's reset act by E1: ready and ack fall with
    // rst_n, and a response or L2 request is dropped at E1. So every sample
    // from the falling edge after E1 on is judged, and with a falling edge on
    // rst_n also ready and ack before E1.
    if (reset_edge) begin
      for (int k = 0; k < CONTROLS; k++) begin
        if (control_name[k] inside {"req0_ready", "req1_ready", "ctl_ack"}) begin
          control_checked[k]++;
          if ($isunknown(control_value(k))) begin
            control_unknown[k]++;
            control_first_bad[k] = edge_name(0);
          end
        end
      end
    end
    repeat (RESET_EDGES) begin
      @(negedge clk);
      sample(1'b1);
    end
    rst_n = 1'b1;
    repeat (RUN_EDGES) begin
      @(negedge clk);
      sample(1'b1);
    end

    failures = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      $display("RESETX control %s checked %0d unknown %0d first %s trace%s", control_name[k],
               control_checked[k], control_unknown[k], control_first_bad[k], control_trace[k]);
      failures += control_unknown[k];
    end
    for (int k = 0; k < DATA; k++) begin
      $display("RESETX data %s checked %0d unknown %0d first %s", data_name[k],
               data_checked[k], data_unknown[k], data_first_bad[k]);
      failures += data_unknown[k];
    end
    if (start_unknown != 6) begin
      failures++;
    end
    $display("RESETX edges %0d", edges);
    $display("RESETX result %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
