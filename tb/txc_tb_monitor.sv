// Port protocol checks of txc_top
`timescale 1ns/1ps

module txc_tb_monitor #(
  parameter int REQ_W = 112,
  parameter int RSP_W = 81,
  parameter int REQ_CLOSED_EDGES = 2,
  parameter int CTL_CLOSED_EDGES = 4,
  parameter int L2_CLOSED_EDGES = 515
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req0_valid,
  input  logic             req0_ready,
  input  logic [REQ_W-1:0] req0_data,
  input  logic             req1_valid,
  input  logic             req1_ready,
  input  logic [REQ_W-1:0] req1_data,

  input  logic             rsp0_valid,
  input  logic [RSP_W-1:0] rsp0_data,
  input  logic             rsp1_valid,
  input  logic [RSP_W-1:0] rsp1_data,

  input  logic             l2_req_valid,
  input  logic             l2_req_ready,
  input  logic [33:0]      l2_req_addr,
  input  logic [1:0]       l2_req_id,

  input  logic             ctl_req,
  input  logic             ctl_we,
  input  logic [11:0]      ctl_addr,
  input  logic             ctl_ack,
  input  logic [31:0]      ctl_rdata,

  output int               errors,
  output int               both_lanes,
  output int               same_ray_pairs,
  output int               lane_stalls,
  output int               l2_waits,
  output int               lane1_alone,
  output int               epoch_requests,
  output int               epoch_responses,
  output longint           release_cycle,
  output longint           first_req_after_reset [2],
  output longint           first_ctl_after_reset
);

  longint cycle = 0;
  bit     started = 1'b0;
  int     cycles_in_reset = 0;
  int     cycles_out_of_reset = 0;
  logic   rst_seen = 1'b0;
  logic   ctl_ack_prev = 1'b0;

  task automatic report(input string message);
    errors++;
    $display("ERROR %0t ports: %s", $realtime, message);
  endtask

  initial begin
    errors = 0;
    both_lanes = 0;
    same_ray_pairs = 0;
    lane_stalls = 0;
    l2_waits = 0;
    lane1_alone = 0;
    epoch_requests = 0;
    epoch_responses = 0;
    release_cycle = -1;
    first_req_after_reset = '{-1, -1};
    first_ctl_after_reset = -1;
  end

  always @(posedge clk) begin
    logic closed;
    logic ctl_closed;
    logic l2_closed;

    cycle++;

    // reset bookkeeping, edges counted from the release of rst_n
    if (rst_n !== 1'b1) begin
      cycles_in_reset++;
      cycles_out_of_reset = 0;
      rst_seen = 1'b1;
    end else begin
      if (rst_seen) begin
        started = 1'b1;
        release_cycle = cycle;
        first_req_after_reset = '{-1, -1};
        first_ctl_after_reset = -1;
      end
      rst_seen = 1'b0;
      cycles_in_reset = 0;
      cycles_out_of_reset++;
    end

    // Edges are counted as E1, E2 while rst_n is low and R1, R2 once it is
    // high again. A response or an L2 transfer at E1 was launched before the
    // reset and counts.
    closed = (rst_n !== 1'b1) || (started && cycles_out_of_reset <= REQ_CLOSED_EDGES);
    ctl_closed = (rst_n !== 1'b1) || (started && cycles_out_of_reset <= CTL_CLOSED_EDGES);
    l2_closed = (rst_n !== 1'b1 && cycles_in_reset > 1) || (started && rst_n === 1'b1 && cycles_out_of_reset <= L2_CLOSED_EDGES);

    if (started) begin

      // control outputs known
      if ($isunknown(req0_ready) || $isunknown(req1_ready)) begin
        report($sformatf("reqN_ready unknown (%b %b)", req0_ready, req1_ready));
      end
      if ($isunknown(rsp0_valid) || $isunknown(rsp1_valid)) begin
        report($sformatf("rspN_valid unknown (%b %b)", rsp0_valid, rsp1_valid));
      end
      if ($isunknown(l2_req_valid)) begin
        report("l2_req_valid unknown");
      end
      if ($isunknown(ctl_ack)) begin
        report("ctl_ack unknown");
      end

      // data known where it is used
      if (rsp0_valid === 1'b1 && $isunknown(rsp0_data)) begin
        report($sformatf("rsp0_data unknown: %h", rsp0_data));
      end
      if (rsp1_valid === 1'b1 && $isunknown(rsp1_data)) begin
        report($sformatf("rsp1_data unknown: %h", rsp1_data));
      end
      if (l2_req_valid === 1'b1 && ($isunknown(l2_req_addr) || $isunknown(l2_req_id))) begin
        report("l2_req_addr or l2_req_id unknown while valid");
      end
      if (ctl_req === 1'b1 && ctl_ack === 1'b1 && !ctl_we && $isunknown(ctl_rdata)) begin
        report("ctl_rdata unknown in the ack cycle of a read");
      end

      // no handshake while the ports are closed
      if (closed && req0_valid === 1'b1 && req0_ready === 1'b1) begin
        report($sformatf("lane 0 request accepted %0s", rst_n ? "right after reset" : "in reset"));
      end
      if (closed && req1_valid === 1'b1 && req1_ready === 1'b1) begin
        report($sformatf("lane 1 request accepted %0s", rst_n ? "right after reset" : "in reset"));
      end
      if (ctl_closed && ctl_ack === 1'b1) begin
        report($sformatf("ctl_ack %0s", rst_n ? "right after reset" : "in reset"));
      end
      if (l2_closed && l2_req_valid === 1'b1) begin
        report($sformatf("l2_req_valid high for 0x%0h at edge %0s%0d of a reset", l2_req_addr,
                         rst_n ? "R" : "E", rst_n ? cycles_out_of_reset : cycles_in_reset));
      end

      // responses stop once the reset has reached the response lanes
      if (rst_n !== 1'b1 && cycles_in_reset > 1 && (rsp0_valid === 1'b1 || rsp1_valid === 1'b1)) begin
        report($sformatf("response at edge E%0d of a reset", cycles_in_reset));
      end

      // control port: one ack per transfer, only to a request
      if (ctl_ack === 1'b1 && ctl_req !== 1'b1) begin
        report("ctl_ack without ctl_req");
      end
      if (ctl_ack === 1'b1 && ctl_ack_prev === 1'b1) begin
        report("ctl_ack high for two cycles");
      end
    end
    ctl_ack_prev = ctl_ack;

    // transfers since the last reset, as the counters see them
    if (rst_n !== 1'b1) begin
      epoch_requests = 0;
      epoch_responses = 0;
    end else begin
      epoch_requests += int'(req0_valid === 1'b1 && req0_ready === 1'b1) + int'(req1_valid === 1'b1 && req1_ready === 1'b1);
      epoch_responses += int'(rsp0_valid === 1'b1) + int'(rsp1_valid === 1'b1);
    end

    // port events that the tests aim at
    if (started && rst_n === 1'b1) begin
      lane1_alone += int'(rsp0_valid !== 1'b1 && rsp1_valid === 1'b1);
      if (rsp0_valid === 1'b1 && rsp1_valid === 1'b1) begin
        both_lanes++;
        if (rsp0_data[15:0] === rsp1_data[15:0]) begin
          same_ray_pairs++;
        end
      end
      lane_stalls += int'(req0_valid === 1'b1 && req0_ready !== 1'b1) + int'(req1_valid === 1'b1 && req1_ready !== 1'b1);
      l2_waits += int'(l2_req_valid === 1'b1 && l2_req_ready !== 1'b1);
    end

    // first handshakes after a reset
    if (started && rst_n === 1'b1) begin
      if (first_req_after_reset[0] < 0 && req0_valid === 1'b1 && req0_ready === 1'b1) begin
        first_req_after_reset[0] = cycle - release_cycle + 1;
      end
      if (first_req_after_reset[1] < 0 && req1_valid === 1'b1 && req1_ready === 1'b1) begin
        first_req_after_reset[1] = cycle - release_cycle + 1;
      end
      if (first_ctl_after_reset < 0 && ctl_req === 1'b1 && ctl_ack === 1'b1) begin
        first_ctl_after_reset = cycle - release_cycle + 1;
      end
    end
  end

endmodule
