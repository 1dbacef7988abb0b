`timescale 1ns/1ps

module txc_tb;
  import txc_pkg::*;

  localparam int MAX_REQ = 32768;
  localparam int MAX_EXP = 65536;
  localparam int MAX_CTL = 4096;
  localparam int MAX_PHASE = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int RUN_CYCLES = 400000;
  localparam int STALL_CYCLES = 6000;
  localparam int CTL_CYCLES = 3000;
  localparam int SUSTAINED_GOAL = 2000;

  // reset timing at the ports, in edges after the release of rst_n
  localparam int REQ_FIRST_EDGE = 3;
  localparam int CTL_FIRST_EDGE = 5;
  localparam int DRAIN_CYCLES = 512;
  localparam int L2_CLOSED_EDGES = 515;

  // register map
  localparam logic [11:0] ADDR_DESC = 12'h000;
  localparam logic [11:0] ADDR_ID = 12'h200;
  localparam logic [11:0] ADDR_INVALIDATE = 12'h202;
  localparam logic [11:0] ADDR_STATUS = 12'h203;
  localparam logic [11:0] ADDR_REQUESTS = 12'h204;
  localparam logic [11:0] ADDR_FILLS_DROPPED = 12'h207;
  localparam logic [11:0] ADDR_UNUSED = 12'hFFF;
  localparam logic [31:0] ID_VALUE = 32'h5458_4301;
  localparam int STATUS_DRAIN = 4;

  // control action kinds
  localparam int KIND_SETUP = 0;
  localparam int KIND_TIMED = 1;
  localparam int KIND_GENERATION = 2;
  localparam int KIND_READ = 3;
  localparam int KIND_READ_LOW = 4;
  localparam int KIND_REPEAT = 5;

  localparam logic [127:0] REQ_MARK = {8'h00, 4'hA, 116'd0};
  localparam logic [63:0]  CTL_MARK = {8'h00, 8'hEE, 48'd0};

  // timing of the model tests
  localparam int RELEASE_FIRST = 30;
  localparam int STRAY_FILL_EDGE = 100;
  localparam int STREAM_RESET_FIRST = 4;

  // An idle cache has no request in flight, no outstanding miss and no
  // response in the last IDLE_CYCLES cycles
  localparam int IDLE_CYCLES = 16;
  localparam int INVAL_IDLE_EDGES = 8;
  localparam int STALE_FILL_CYCLES = 500;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real  period_ns;
  real  high_ns;
  real  low_ns;
  longint cycle = 0;

  // ports of txc_top
  logic [1:0]             req_valid = '0;
  logic [1:0]             req_ready;
  logic [1:0][REQ_W-1:0]  req_data = '0;
  logic [1:0]             rsp_valid;
  logic [1:0][RSP_W-1:0]  rsp_data;

  logic              l2_req_valid;
  logic              l2_req_ready;
  logic [33:0]       l2_req_addr;
  logic [1:0]        l2_req_id;
  logic              l2_fill_valid;
  logic [1:0]        l2_fill_id;
  logic [FILL_W-1:0] l2_fill_data;

  logic        ctl_req = 1'b0;
  logic        ctl_we = 1'b0;
  logic [11:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;

  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // test settings
  string test_name;
  logic [3:0] generation = 4'd0;
  int  latency_min = 20;
  int  latency_max = 120;
  int  ready_percent = 100;
  int  hold_cycles = 0;
  int  phase_latency_min [MAX_PHASE];
  int  phase_latency_max [MAX_PHASE];
  int  idle_before [MAX_PHASE];
  int  accept_limit [MAX_PHASE];
  int  idle_window_phase = -1;
  int  reset_phase = -1;
  int  measure_phase = -1;
  int  output_room_phase = -1;
  int  drain_probe_phase = -1;
  int  stray_fill_phase = -1;

  // case files
  logic [127:0] req_mem [MAX_REQ];
  logic [63:0]  ctl_mem [MAX_CTL];
  int  lane_list [2][$];
  int  lane_next [2] = '{0, 0};
  int  lane_phase_first [2];
  int  request_count;
  int  ctl_count;
  int  last_phase;

  // bookkeeping
  int     errors = 0;
  int     accepted = 0;
  longint stall_since = 0;
  bit     watching = 1'b0;
  int     watched_phase = 0;
  int     rsp_per_cycle [$];
  int     req_per_cycle [$];
  longint last_accept_cycle = 0;

  int     l2_outstanding;
  int     l2_requests;
  int     l2_epoch_requests;
  int     l2_epoch_dropped;
  int     epoch_requests;
  int     epoch_responses;
  int     lane1_alone;
  int     in_flight;
  longint last_rsp_cycle = 0;
  int     answered_upto = 0;
  longint counter_base [4];
  bit     counter_unknown [4];
  int     l2_fills;
  int     l2_passed_fills;
  int     both_lanes;
  int     same_ray_pairs;
  int     lane_stalls;
  int     l2_waits;
  int     l2_errors;
  int     monitor_errors;
  int     score_errors;
  longint release_cycle;
  longint first_req_after_reset [2];
  longint first_ctl_after_reset;
  int     received;
  int     received_phase [MAX_PHASE];
  int     dropped_phase [MAX_PHASE];
  int     expected_phase [MAX_PHASE];
  longint phase_start [MAX_PHASE];

  txc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_data     (req_data[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_data     (req_data[1]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_data     (rsp_data[0]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_data     (rsp_data[1]),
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

  txc_tb_l2 l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .generation    (generation),
    .latency_min   (latency_min),
    .latency_max   (latency_max),
    .ready_percent (ready_percent),
    .hold_cycles   (hold_cycles),
    .outstanding   (l2_outstanding),
    .requests      (l2_requests),
    .fills         (l2_fills),
    .passed_fills  (l2_passed_fills),
    .epoch_requests (l2_epoch_requests),
    .epoch_dropped (l2_epoch_dropped),
    .errors        (l2_errors)
  );

  txc_tb_monitor #(
    .REQ_W             (REQ_W),
    .RSP_W             (RSP_W),
    .REQ_CLOSED_EDGES  (REQ_FIRST_EDGE - 1),
    .CTL_CLOSED_EDGES  (CTL_FIRST_EDGE - 1),
    .L2_CLOSED_EDGES   (L2_CLOSED_EDGES)
  ) monitor (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .req0_valid            (req_valid[0]),
    .req0_ready            (req_ready[0]),
    .req0_data             (req_data[0]),
    .req1_valid            (req_valid[1]),
    .req1_ready            (req_ready[1]),
    .req1_data             (req_data[1]),
    .rsp0_valid            (rsp_valid[0]),
    .rsp0_data             (rsp_data[0]),
    .rsp1_valid            (rsp_valid[1]),
    .rsp1_data             (rsp_data[1]),
    .l2_req_valid          (l2_req_valid),
    .l2_req_ready          (l2_req_ready),
    .l2_req_addr           (l2_req_addr),
    .l2_req_id             (l2_req_id),
    .ctl_req               (ctl_req),
    .ctl_we                (ctl_we),
    .ctl_addr              (ctl_addr),
    .ctl_ack               (ctl_ack),
    .ctl_rdata             (ctl_rdata),
    .errors                (monitor_errors),
    .both_lanes            (both_lanes),
    .same_ray_pairs        (same_ray_pairs),
    .lane_stalls           (lane_stalls),
    .l2_waits              (l2_waits),
    .lane1_alone           (lane1_alone),
    .epoch_requests        (epoch_requests),
    .epoch_responses       (epoch_responses),
    .release_cycle         (release_cycle),
    .first_req_after_reset (first_req_after_reset),
    .first_ctl_after_reset (first_ctl_after_reset)
  );

  txc_tb_score #(
    .RSP_W     (RSP_W),
    .MAX_EXP   (MAX_EXP),
    .MAX_PHASE (MAX_PHASE)
  ) score (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rsp0_valid           (rsp_valid[0]),
    .rsp0_data            (rsp_data[0]),
    .rsp1_valid           (rsp_valid[1]),
    .rsp1_data            (rsp_data[1]),
    .errors               (score_errors),
    .received             (received),
    .in_flight            (in_flight),
    .received_phase       (received_phase),
    .dropped_phase        (dropped_phase),
    .expected_phase       (expected_phase)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rsp_valid != 2'b00) begin
      last_rsp_cycle <= cycle;
    end
  end

  // failure handling
  function automatic int all_errors();
    return errors + l2_errors + monitor_errors + score_errors;
  endfunction

  task automatic finish_run();
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", all_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // watchdogs and the error limit
  always @(posedge clk) begin
    if (all_errors() >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", all_errors());
      finish_run();
    end
    if (cycle > RUN_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES));
      finish_run();
    end
    if (!watching || (req_valid & req_ready) != 2'b00 || rsp_valid != 2'b00 || ctl_ack === 1'b1) begin
      stall_since <= cycle;
    end else if (cycle - stall_since > STALL_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles in phase %0d, %0d of %0d responses",
                     STALL_CYCLES, watched_phase, received_phase[watched_phase] + dropped_phase[watched_phase],
                     expected_phase[watched_phase]));
      score.list_outstanding(watched_phase, 16);
      finish_run();
    end
  end

  // handshakes per edge, indexed by cycle
  always @(posedge clk) begin
    rsp_per_cycle.push_back(int'(rsp_valid[0] === 1'b1) + int'(rsp_valid[1] === 1'b1));
    req_per_cycle.push_back(int'(req_valid[0] === 1'b1 && req_ready[0] === 1'b1) +
                            int'(req_valid[1] === 1'b1 && req_ready[1] === 1'b1));
  end

  // case files
  function automatic bit load_cases();
    string path;
    int count;
    logic [127:0] record;
    logic [63:0] action;

    foreach (req_mem[i]) begin
      req_mem[i] = REQ_MARK;
    end
    foreach (ctl_mem[i]) begin
      ctl_mem[i] = CTL_MARK;
    end

    path = {"tests/cases/", test_name, ".req.hex"};
    $readmemh(path, req_mem);
    request_count = 0;
    last_phase = 0;
    while (request_count < MAX_REQ && req_mem[request_count] !== '1) begin
      record = req_mem[request_count];
      if ($isunknown(record) || record[119:117] != 3'd0) begin
        $display("ERROR %s: record %0d is missing or malformed", path, request_count);
        return 1'b0;
      end
      if (!score.is_known(record[15:0])) begin
        $display("ERROR %s: ray %0d has no expected response", path, record[15:0]);
        return 1'b0;
      end
      if (score.phase_of_ray(record[15:0]) != int'(record[115:113])) begin
        $display("ERROR %s: ray %0d is in phase %0d here and %0d in the expected responses",
                 path, record[15:0], record[115:113], score.phase_of_ray(record[15:0]));
        return 1'b0;
      end
      if (lane_list[record[112]].size() > 0 &&
          req_mem[lane_list[record[112]][$]][115:113] > record[115:113]) begin
        $display("ERROR %s: record %0d goes back to an earlier phase", path, request_count);
        return 1'b0;
      end
      lane_list[record[112]].push_back(request_count);
      if (int'(record[115:113]) > last_phase) begin
        last_phase = record[115:113];
      end
      request_count++;
    end
    if (request_count == 0 || request_count == MAX_REQ) begin
      $display("ERROR %s: no requests or no end record", path);
      return 1'b0;
    end

    path = {"tests/cases/", test_name, ".ctl.hex"};
    $readmemh(path, ctl_mem);
    ctl_count = 0;
    while (ctl_count < MAX_CTL && ctl_mem[ctl_count] !== '1) begin
      action = ctl_mem[ctl_count];
      if ($isunknown(action) || action[55:48] > 8'(KIND_REPEAT)) begin
        $display("ERROR %s: record %0d is missing or malformed", path, ctl_count);
        return 1'b0;
      end
      if (int'(action[47:44]) >= MAX_PHASE) begin
        $display("ERROR %s: record %0d names phase %0d", path, ctl_count, action[47:44]);
        return 1'b0;
      end
      if (int'(action[47:44]) > last_phase) begin
        last_phase = action[47:44];
      end
      ctl_count++;
    end
    if (ctl_count == MAX_CTL) begin
      $display("ERROR %s: no end record", path);
      return 1'b0;
    end

    $display("case %s: %0d requests (%0d on lane 0, %0d on lane 1), %0d control actions, phases 0 to %0d",
             test_name, request_count, lane_list[0].size(), lane_list[1].size(), ctl_count, last_phase);
    return 1'b1;
  endfunction

  // test settings, chosen by name
  task automatic configure();
    int latency;
    foreach (phase_latency_min[p]) begin
      phase_latency_min[p] = 20;
      phase_latency_max[p] = 120;
      idle_before[p] = 0;
      accept_limit[p] = 0;
    end
    ready_percent = 100;

    case (test_name)
      "sustained": begin
        measure_phase = 1;
        foreach (phase_latency_min[p]) begin
          phase_latency_min[p] = 10;
          phase_latency_max[p] = 40;
        end
      end
      "idle": begin
        idle_window_phase = 1;
        phase_latency_min[2] = 470;
        phase_latency_max[2] = 490;
        // fills in the cycle after the request, then after 10 cycles
        for (int p = 3; p < MAX_PHASE; p++) begin
          phase_latency_min[p] = p < 6 ? 0 : 9;
          phase_latency_max[p] = phase_latency_min[p];
        end
      end
      "miss": begin
        ready_percent = 60;
        foreach (phase_latency_min[p]) begin
          phase_latency_min[p] = 1;
          phase_latency_max[p] = p < 2 ? 30 : 490;
        end
      end
      "timeout": begin
        foreach (idle_before[p]) begin
          idle_before[p] = 200;
        end
      end
      "bins": begin
        // Pressure flushes free a bin within a few cycles. Without them the
        // lanes would wait for the timeout of 1023 cycles.
        accept_limit[4] = 600;
        ready_percent = 70;
        hold_cycles = 300;
        foreach (phase_latency_min[p]) begin
          phase_latency_min[p] = 100;
          phase_latency_max[p] = 300;
        end
      end
      "ctl": begin
        stray_fill_phase = 4;
      end
      "reset": begin
        reset_phase = 1;
        phase_latency_min[1] = 300;
        phase_latency_max[1] = 300;
        drain_probe_phase = 4;
        for (int p = 4; p < MAX_PHASE; p++) begin
          phase_latency_min[p] = p == 4 ? 0 : 9;
          phase_latency_max[p] = phase_latency_min[p];
        end
      end
      "rsp": begin
        output_room_phase = 2;
        foreach (phase_latency_min[p]) begin
          phase_latency_min[p] = p < 2 ? 30 : 9;
          phase_latency_max[p] = p < 2 ? 60 : 9;
        end
      end
      "random": begin
        ready_percent = 50;
        foreach (phase_latency_min[p]) begin
          phase_latency_min[p] = 1;
          phase_latency_max[p] = 400;
        end
      end
      default: begin
      end
    endcase

    // L2 timing overrides, for trying a test under other conditions
    if ($value$plusargs("l2_latency_min=%d", latency)) begin
      foreach (phase_latency_min[p]) begin
        phase_latency_min[p] = latency;
      end
    end
    if ($value$plusargs("l2_latency_max=%d", latency)) begin
      foreach (phase_latency_max[p]) begin
        phase_latency_max[p] = latency;
      end
    end
    void'($value$plusargs("l2_ready=%d", ready_percent));
    void'($value$plusargs("l2_hold=%d", hold_cycles));
  endtask

  // Inputs change at the falling edge and outputs are sampled at the rising
  // edge, so no input moves in the time step in which the design samples it.

  // control port
  task automatic ctl_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    bit idle_at_request;
    @(negedge clk);
    idle_at_request = in_flight == 0 && l2_outstanding == 0 && cycle - last_rsp_cycle >= IDLE_CYCLES;
    ctl_req = 1'b1;
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = data;
    do begin
      @(posedge clk);
      waited++;
      if (waited > CTL_CYCLES) begin
        fail($sformatf("watchdog: no ctl_ack in %0d cycles for %0s of 0x%03h",
                       CTL_CYCLES, write ? "write" : "read", address));
        finish_run();
      end
    end while (ctl_ack !== 1'b1);
    rdata = ctl_rdata;
    // An invalidate of an idle cache takes a fixed number of cycles
    if (write && address == ADDR_INVALIDATE && idle_at_request && waited != INVAL_IDLE_EDGES) begin
      fail($sformatf("INVALIDATE write of an idle cache acknowledged at edge %0d, not %0d",
                     waited, INVAL_IDLE_EDGES));
    end
    if (write && rdata !== 32'd0) begin
      fail($sformatf("ctl_rdata is 0x%08h in the ack of a write to 0x%03h", rdata, address));
    end
    if (write) begin
      wrote(address);
    end
    @(negedge clk);
    ctl_req = 1'b0;
  endtask

  // Every line is refetched after an invalidate, in any order for requests
  // in flight. A counter cleared in traffic is not checked until the next
  // reset, because its clear edge is not known exactly.
  function automatic void wrote(input logic [11:0] address);
    int index;
    if (address == ADDR_INVALIDATE) begin
      l2.forget_fetches();
      score.forget_order();
    end
    if (address >= ADDR_REQUESTS && address <= ADDR_FILLS_DROPPED) begin
      index = int'(address - ADDR_REQUESTS);
      counter_base[index] = counter_log(index);
      if (in_flight != 0 || l2_outstanding != 0) begin
        counter_unknown[index] = 1'b1;
      end
    end
  endfunction

  function automatic longint counter_log(input int index);
    case (index)
      0: return epoch_requests;
      1: return epoch_responses;
      2: return l2_epoch_requests;
      default: return l2_epoch_dropped;
    endcase
  endfunction

  // rst_n falls between clock edges, and the counts start again
  function automatic void assert_reset();
    rst_n = 1'b0;
    foreach (counter_base[k]) begin
      counter_base[k] = 0;
      counter_unknown[k] = 1'b0;
    end
  endfunction

  // The four counters against the port and L2 logs. A counter sees an event
  // up to two cycles late, so the ports must have been quiet for longer.
  task automatic check_counters(input string when);
    logic [31:0] rdata;
    logic [31:0] wanted;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      if (counter_unknown[k]) begin
        continue;
      end
      ctl_access(1'b0, ADDR_REQUESTS + 12'(k), 32'd0, rdata);
      wanted = 32'(counter_log(k) - counter_base[k]);
      if (rdata !== wanted) begin
        fail($sformatf("counter 0x%03h reads %0d %0s, but the logs give %0d",
                       ADDR_REQUESTS + 12'(k), rdata, when, wanted));
      end
    end
  endtask

  // STATUS with the drain bit as the reset timing says, every other bit idle
  task automatic check_status(input string when, input bit drain);
    logic [31:0] rdata;
    logic [31:0] wanted;
    wanted = drain ? (32'd1 << STATUS_DRAIN) : 32'd0;
    ctl_access(1'b0, ADDR_STATUS, 32'd0, rdata);
    if (rdata !== wanted) begin
      fail($sformatf("STATUS %0s is 0x%08h, expected 0x%08h", when, rdata, wanted));
    end
  endtask

  task automatic check_reads_zero();
    logic [31:0] rdata;
    ctl_access(1'b0, ADDR_DESC + 12'd1, 32'd0, rdata);
    if (rdata !== 32'd0) begin
      fail($sformatf("descriptor word read as 0x%08h", rdata));
    end
    ctl_access(1'b0, ADDR_UNUSED, 32'd0, rdata);
    if (rdata !== 32'd0) begin
      fail($sformatf("unused address 0x%03h read as 0x%08h", ADDR_UNUSED, rdata));
    end
  endtask

  task automatic ctl_actions(input int phase, input int kind);
    logic [63:0] action;
    logic [31:0] rdata;
    for (int i = 0; i < ctl_count; i++) begin
      action = ctl_mem[i];
      if (int'(action[47:44]) != phase) begin
        continue;
      end
      if ((kind == KIND_SETUP) && action[55:48] == 8'(KIND_GENERATION)) begin
        generation = action[3:0];
      end else if ((kind == KIND_SETUP) && action[55:48] == 8'(KIND_SETUP)) begin
        ctl_access(1'b1, action[43:32], action[31:0], rdata);
      end else if ((kind == KIND_READ) && action[55:48] == 8'(KIND_READ)) begin
        ctl_access(1'b0, action[43:32], 32'd0, rdata);
        if (rdata !== action[31:0]) begin
          fail($sformatf("control read of 0x%03h in phase %0d gave 0x%08h, expected 0x%08h",
                         action[43:32], phase, rdata, action[31:0]));
        end
      end else if ((kind == KIND_READ) && action[55:48] == 8'(KIND_READ_LOW)) begin
        ctl_access(1'b0, action[43:32], 32'd0, rdata);
        if (rdata[15:0] !== action[15:0]) begin
          fail($sformatf("control read of 0x%03h in phase %0d gave 0x%04h in bits 15:0, expected 0x%04h",
                         action[43:32], phase, rdata[15:0], action[15:0]));
        end
      end
    end
  endtask

  function automatic int repeats_of(input int phase);
    for (int i = 0; i < ctl_count; i++) begin
      if (int'(ctl_mem[i][47:44]) == phase && int'(ctl_mem[i][55:48]) == KIND_REPEAT) begin
        return int'(ctl_mem[i][31:0]);
      end
    end
    return 0;
  endfunction

  function automatic bit has_action(input int phase, input int kind);
    for (int i = 0; i < ctl_count; i++) begin
      if (int'(ctl_mem[i][47:44]) == phase && int'(ctl_mem[i][55:48]) == kind) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic timed_writes(input int phase, input longint start);
    logic [63:0] action;
    logic [31:0] rdata;
    for (int i = 0; i < ctl_count; i++) begin
      action = ctl_mem[i];
      if (int'(action[47:44]) == phase && action[55:48] == 8'(KIND_TIMED)) begin
        while (cycle < start + longint'(action[63:56])) begin
          @(posedge clk);
        end
        ctl_access(1'b1, action[43:32], action[31:0], rdata);
      end
    end
  endtask

  // request lanes
  task automatic present(input int lane, input logic [REQ_W-1:0] word);
    if (score.is_outstanding(word[15:0])) begin
      $error("ray %0d presented on lane %0d while it is outstanding", word[15:0], lane);
    end
    req_data[lane] = word;
    req_valid[lane] = 1'b1;
    do begin
      @(posedge clk);
    end while (req_ready[lane] !== 1'b1);
    score.accept(word[15:0], lane);
    accepted++;
    last_accept_cycle = cycle;
    @(negedge clk);
  endtask

  // A held record waits until every record before it in the file is done.
  task automatic wait_done_before(input int index);
    int waited = 0;
    forever begin
      while (answered_upto < index && score.is_done(req_mem[answered_upto][15:0])) begin
        answered_upto++;
      end
      if (answered_upto >= index) begin
        break;
      end
      @(negedge clk);
      waited++;
      if (waited > STALL_CYCLES) begin
        fail($sformatf("watchdog: request record %0d waited %0d cycles for record %0d to be answered",
                       index, STALL_CYCLES, answered_upto));
        finish_run();
      end
    end
  endtask

  // Starts at a falling edge. The gap of a record counts the edges with
  // valid low before it.
  task automatic drive_lane(input int lane, input int phase);
    logic [127:0] record;
    while (lane_next[lane] < lane_list[lane].size()) begin
      record = req_mem[lane_list[lane][lane_next[lane]]];
      if (int'(record[115:113]) != phase) begin
        break;
      end
      if (record[116]) begin
        req_valid[lane] = 1'b0;
        wait_done_before(lane_list[lane][lane_next[lane]]);
      end
      if (record[127:120] != 8'd0) begin
        req_valid[lane] = 1'b0;
        repeat (int'(record[127:120])) @(negedge clk);
      end
      present(lane, record[111:0]);
      lane_next[lane]++;
    end
    req_valid[lane] = 1'b0;
  endtask

  task automatic wait_phase(input int phase);
    watched_phase = phase;
    watching = 1'b1;
    while (received_phase[phase] + dropped_phase[phase] < expected_phase[phase]) begin
      @(posedge clk);
    end
    watching = 1'b0;
  endtask

  // Asserted between edges while both lanes and the control port hold
  // requests, which must wait for the end of the reset.
  task automatic reset_in_traffic(input int phase);
    int waited = 0;
    int quiet;
    logic [31:0] rdata;
    bit held_in_reset [2];
    bit ctl_held;

    watching = 1'b1;
    while (l2_outstanding == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("reset test: no miss reached the L2 model");
        finish_run();
      end
    end
    // Let the hits of the phase drain first, so that only the requests
    // behind the miss are lost to the reset.
    quiet = 0;
    waited = 0;
    while (quiet < 32 && waited < 200) begin
      @(posedge clk);
      quiet = (rsp_valid != 2'b00) ? 0 : quiet + 1;
      waited++;
    end
    watching = 1'b0;
    if (l2_outstanding == 0) begin
      fail("reset test: the miss was filled before the reset");
    end
    $display("reset asserted at %0t, cycle %0d, %0d misses at the L2 model, %0d of %0d responses of phase %0d seen",
             $realtime, cycle, l2_outstanding, received_phase[phase], expected_phase[phase], phase);
    #(period_ns / 4.0) assert_reset();

    // The next phase starts in reset. Without a control action of its own
    // the control port holds an ID read.
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        held_in_reset = '{req_valid[0], req_valid[1]};
        ctl_held = ctl_req;
        rst_n = 1'b1;
        $display("reset released at %0t", $realtime);
      end
      begin
        if (!has_action(phase + 1, KIND_SETUP) && !has_action(phase + 1, KIND_TIMED)) begin
          ctl_access(1'b0, ADDR_ID, 32'd0, rdata);
          if (rdata !== ID_VALUE) begin
            fail($sformatf("ID read across the reset gave 0x%08h", rdata));
          end
        end
      end
      begin
        ctl_actions(phase + 1, KIND_SETUP);
        run_requests(phase + 1);
      end
    join

    $display("after reset: lane 0 accepted at R%0d, lane 1 at R%0d, control at R%0d",
             first_req_after_reset[0], first_req_after_reset[1], first_ctl_after_reset);

    // Requests held through the reset are taken at the first edge the ports allow.
    for (int lane = 0; lane < 2; lane++) begin
      if (held_in_reset[lane] && first_req_after_reset[lane] != REQ_FIRST_EDGE) begin
        fail($sformatf("lane %0d: request held through the reset was taken at R%0d, not R%0d",
                       lane, first_req_after_reset[lane], REQ_FIRST_EDGE));
      end
    end
    if (ctl_held && first_ctl_after_reset != CTL_FIRST_EDGE) begin
      fail($sformatf("control transfer held through the reset completed at R%0d, not R%0d",
                     first_ctl_after_reset, CTL_FIRST_EDGE));
    end
    if (cycle - release_cycle < DRAIN_CYCLES - 64) begin
      ctl_access(1'b0, ADDR_STATUS, 32'd0, rdata);
      if (rdata[STATUS_DRAIN] !== 1'b1) begin
        fail($sformatf("STATUS is 0x%08h in the drain after the reset in traffic", rdata));
      end
    end
  endtask

  // Sequences of the model tests. Each round starts at a held record, which
  // the sequence presents when it chooses, with the records after it up to
  // the next held one.

  task automatic drive_round(input int lane, input int phase);
    logic [127:0] record;
    bit first = 1'b1;
    while (lane_next[lane] < lane_list[lane].size()) begin
      record = req_mem[lane_list[lane][lane_next[lane]]];
      if (int'(record[115:113]) != phase || (record[116] && !first)) begin
        break;
      end
      first = 1'b0;
      if (record[127:120] != 8'd0) begin
        req_valid[lane] = 1'b0;
        repeat (int'(record[127:120])) @(negedge clk);
      end
      present(lane, record[111:0]);
      lane_next[lane]++;
    end
    req_valid[lane] = 1'b0;
  endtask

  function automatic bit lane_has(input int lane, input int phase);
    return lane_next[lane] < lane_list[lane].size() &&
           int'(req_mem[lane_list[lane][lane_next[lane]]][115:113]) == phase;
  endfunction

  task automatic wait_answered(input string when);
    int waited = 0;
    while (in_flight != 0) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_CYCLES) begin
        fail($sformatf("watchdog: %0d requests unanswered %0d cycles %0s", in_flight, STALL_CYCLES, when));
        score.list_outstanding(watched_phase, 16);
        finish_run();
      end
    end
  endtask

  task automatic wait_held(input int count, input string when);
    int waited = 0;
    while (l2.held_count() < count) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_CYCLES) begin
        fail($sformatf("watchdog: %0d of %0d misses at the L2 model after %0d cycles %0s",
                       l2.held_count(), count, STALL_CYCLES, when));
        finish_run();
      end
    end
  endtask

  // After a reset round: the request held through the reset was taken at
  // R3, and the L2 saw exactly one request, from the named bank.
  task automatic check_round(input string name, input int round, input int bank);
    if (first_req_after_reset[0] != REQ_FIRST_EDGE) begin
      fail($sformatf("%0s round %0d: request held through the reset was taken at R%0d", name, round,
                     first_req_after_reset[0]));
    end
    if (l2_epoch_requests != 1 || l2.epoch_id(0) != bank) begin
      fail($sformatf("%0s round %0d: %0d L2 requests after the reset (the first from bank %0d), expected one from bank %0d",
                     name, round, l2_epoch_requests, l2.epoch_id(0), bank));
    end
    check_counters($sformatf("after %0s round %0d", name, round));
  endtask

  // Two banks replay after fills that are released one cycle later in each
  // round, while the other two stream hits on both lanes.
  task automatic output_room(input int phase);
    int round = 0;
    fork
      drive_round(0, phase);
      drive_round(1, phase);
    join
    wait_answered("after the warm-up");
    while (lane_has(0, phase)) begin
      l2.hold_new = 1'b1;
      fork
        drive_round(0, phase);
        drive_round(1, phase);
      join
      wait_held(2, $sformatf("in output room round %0d", round));
      l2.hold_new = 1'b0;
      fork
        drive_round(0, phase);
        drive_round(1, phase);
        begin
          repeat (RELEASE_FIRST + round) @(negedge clk);
          l2.release_held();
        end
      join
      wait_answered($sformatf("in output room round %0d", round));
      round++;
    end
    $display("output room: %0d rounds, releases %0d to %0d cycles after the hits start",
             round, RELEASE_FIRST, RELEASE_FIRST + round - 1);
  endtask

  // The shortest reset, then a request as soon as the lane is ready and a
  // fill that nothing asked for at R100.
  task automatic drain_probe(input int phase);
    assert_reset();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        l2.inject_after_reset(2'd1, STRAY_FILL_EDGE);
      end
      drive_round(0, phase);
    join
    wait_answered("after the drain probe");
    check_round("drain probe", 0, 1);
  endtask

  // The shortest reset right after the L2 took a miss, whose fill comes at
  // R3 in the first round and 500 cycles after the request in the second.
  task automatic stale_fill(input int phase);
    longint taken;
    for (int round = 0; lane_has(0, phase); round++) begin
      l2.hold_new = 1'b1;
      drive_round(0, phase);
      wait_held(1, $sformatf("in stale fill round %0d", round));
      assert_reset();
      l2.hold_new = 1'b0;
      taken = l2.held_taken();
      fork
        begin
          @(negedge clk);
          rst_n = 1'b1;
          @(negedge clk);
          if (round == 0) begin
            l2.release_held_after_reset(3);
          end else begin
            l2.release_held_at(taken + STALE_FILL_CYCLES);
          end
        end
        drive_round(0, phase);
      join
      wait_answered($sformatf("in stale fill round %0d", round));
      check_round("stale fill", round, 0);
      if (l2_epoch_dropped != 1) begin
        fail($sformatf("stale fill round %0d: %0d fills dropped by the L2 log, expected 1", round, l2_epoch_dropped));
      end
    end
  endtask

  // The shortest reset k cycles after a miss was accepted, for k from 1 up,
  // then 16 entries for one line that wait out the drain.
  task automatic reset_sweep(input int phase);
    int sent_before;
    int reached = -1;
    int round;
    bit took;
    for (round = 0; lane_has(0, phase); round++) begin
      sent_before = l2_requests;
      drive_round(0, phase);
      repeat (round) @(negedge clk);
      assert_reset();
      fork
        begin
          @(negedge clk);
          took = l2_requests != sent_before;
          rst_n = 1'b1;
        end
        drive_round(0, phase);
      join
      wait_answered($sformatf("in reset sweep round %0d", round));
      check_round("reset sweep", round, 0);
      if (took && reached < 0) begin
        reached = round + 1;
      end
    end
    if (reached < 0) begin
      fail($sformatf("reset sweep: %0d rounds ended before the L2 request of the first miss was sent", round));
    end else begin
      $display("reset sweep: %0d rounds, the L2 request went out with the reset %0d cycles after the acceptance",
               round, reached);
    end
  endtask

  // Each round warms a line of one bank, streams 64 hits to it and cuts the
  // stream with the shortest reset a few cycles after its first response.
  // The 16 requests after the reset go to another line of the same bank,
  // miss and wait out the drain in its input queue.
  task automatic stream_reset(input int phase);
    int seen;
    for (int round = 0; lane_has(0, phase); round++) begin
      drive_round(0, phase);
      wait_answered($sformatf("before stream reset round %0d", round));
      seen = received;
      drive_round(0, phase);
      while (received == seen) begin
        @(negedge clk);
      end
      repeat (STREAM_RESET_FIRST + 3 * round) @(negedge clk);
      assert_reset();
      fork
        begin
          @(negedge clk);
          rst_n = 1'b1;
        end
        drive_round(0, phase);
      join
      wait_answered($sformatf("in stream reset round %0d", round));
      check_round("stream reset", round, round % 4);
      check_status($sformatf("after stream reset round %0d", round), 1'b0);
    end
  endtask

  task automatic run_requests(input int phase);
    @(negedge clk);
    phase_start[phase] = cycle;
    lane_phase_first = lane_next;
    fork
      drive_lane(0, phase);
      drive_lane(1, phase);
      timed_writes(phase, phase_start[phase]);
    join
  endtask

  task automatic idle_window();
    real start_ns;
    repeat (64) @(posedge clk);
    start_ns = $realtime;
    repeat (400) begin
      @(posedge clk);
      if (rsp_valid != 2'b00 || l2_req_valid !== 1'b0) begin
        fail("response or L2 request in the idle window");
      end
    end
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  task automatic report_throughput(input int phase);
    longint start;
    longint stop;
    int responses;
    int requests;
    start = phase_start[phase];
    while (start < rsp_per_cycle.size() && rsp_per_cycle[start] == 0) begin
      start++;
    end
    start += 400;
    stop = start + 4000;
    if (stop > last_accept_cycle) begin
      stop = last_accept_cycle;
    end
    if (stop - start < 1000) begin
      fail($sformatf("sustained: window of %0d cycles is too short", stop - start));
      return;
    end
    responses = 0;
    requests = 0;
    for (longint c = start; c < stop; c++) begin
      responses += rsp_per_cycle[c];
      requests += req_per_cycle[c];
    end
    $display("sustained window: cycles %0d to %0d, %0d responses, %0d lane requests", start, stop, responses, requests);
    $display("FIGURE sustained_rsp_per_kcycle %0.1f", 1000.0 * responses / (stop - start));
    $display("FIGURE sustained_lane_req_per_kcycle %0.1f", 1000.0 * requests / (stop - start));
    if (1000 * responses < SUSTAINED_GOAL * (stop - start)) begin
      fail($sformatf("sustained: %0d responses in %0d cycles, below the goal of %0d per 1000 cycles",
                     responses, stop - start, SUSTAINED_GOAL));
    end
  endtask

  // test sequence
  initial begin
    bit skip_requests;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    configure();

    if (score.load({"tests/cases/", test_name, ".exp.hex"}) < 0 || !load_cases()) begin
      fail("cannot use the case files");
      finish_run();
    end

    // A falling edge at the start, so that the asynchronous clear acts
    // before the first clock edge.
    #0.1 assert_reset();
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check_status("in the drain after reset", 1'b1);

    skip_requests = 1'b0;
    for (int phase = 0; phase <= last_phase; phase++) begin
      latency_min = phase_latency_min[phase];
      latency_max = phase_latency_max[phase];

      if (idle_before[phase] > 0) begin
        repeat (idle_before[phase]) @(posedge clk);
      end
      if (phase == idle_window_phase) begin
        idle_window();
      end

      if (!skip_requests) begin
        ctl_actions(phase, KIND_SETUP);
      end
      watched_phase = phase;
      l2.stray_fills = phase == stray_fill_phase;
      if (phase == output_room_phase) begin
        @(negedge clk);
        output_room(phase);
      end else if (drain_probe_phase >= 0 && phase >= drain_probe_phase) begin
        // the drain probe, the stale fill, the reset sweep and the resets in
        // a stream of hits follow in turn
        @(negedge clk);
        case (phase - drain_probe_phase)
          0: drain_probe(phase);
          1: stale_fill(phase);
          2: reset_sweep(phase);
          default: stream_reset(phase);
        endcase
      end else if (!skip_requests) begin
        run_requests(phase);
      end
      skip_requests = 1'b0;

      if (phase == reset_phase) begin
        reset_in_traffic(phase);
        skip_requests = 1'b1;
      end else begin
        wait_phase(phase);
      end
      for (int r = 0; r < repeats_of(phase); r++) begin
        score.rearm(phase);
        lane_next = lane_phase_first;
        run_requests(phase);
        wait_phase(phase);
      end
      l2.stray_fills = 1'b0;
      ctl_actions(phase, KIND_READ);
      if (phase != reset_phase) begin
        check_counters($sformatf("after phase %0d", phase));
      end

      if (phase == measure_phase) begin
        report_throughput(phase);
      end
      if (accept_limit[phase] > 0 && last_accept_cycle - phase_start[phase] > accept_limit[phase]) begin
        fail($sformatf("phase %0d: the lanes took %0d cycles to take their requests, more than %0d",
                       phase, last_accept_cycle - phase_start[phase], accept_limit[phase]));
      end
      $display("phase %0d done at %0t: %0d responses, %0d dropped, %0d L2 requests so far, requests taken in %0d cycles",
               phase, $realtime, received_phase[phase], dropped_phase[phase], l2_requests,
               last_accept_cycle - phase_start[phase]);
    end

    // nothing more may come, and the cache goes idle
    watching = 1'b0;
    repeat (200) @(posedge clk);
    if (score.outstanding_rays() != 0) begin
      fail($sformatf("%0d rays still outstanding at the end", score.outstanding_rays()));
    end
    while (cycle - release_cycle < DRAIN_CYCLES + 16) begin
      @(posedge clk);
    end
    check_status("at the end", 1'b0);
    check_reads_zero();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d requests accepted, %0d responses, %0d L2 requests, %0d fills", accepted, received, l2_requests, l2_fills);
    $display("events: %0d cycles with responses on both lanes, %0d of them of one ray, %0d with lane 1 alone, %0d lane stall cycles, %0d L2 wait cycles, %0d fills ahead of an older request",
             both_lanes, same_ray_pairs, lane1_alone, lane_stalls, l2_waits, l2_passed_fills);
    finish_run();
  end

endmodule
