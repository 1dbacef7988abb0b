`timescale 1ns/1ps

module txc_tb;
  import txc_pkg::*;

  localparam int MAX_REQ = 32768;
  localparam int MAX_EXP = 65536;
  localparam int MAX_CTL = 4096;
  localparam int MAX_PHASE = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int RUN_CYCLES = 1500000;
  localparam int STALL_CYCLES = 6000;
  localparam int CTL_CYCLES = 3000;
  localparam int SUSTAINED_GOAL = 2000;

  // lanes test bounds, derived in tb/README.rst (Lane fairness)
  localparam int PORT_WAIT_LIMIT = 500;
  localparam int TO_LAST_LIMIT = 3000;

  // reset timing at the ports, in edges after the release of rst_n
  localparam int REQ_FIRST_EDGE = 3;
  localparam int CTL_SAMPLE_EDGE = 3;
  localparam int CTL_FIRST_EDGE = 5;
  localparam int DRAIN_CYCLES = 512;
  localparam int L2_CLOSED_EDGES = 515;

  // register map
  localparam logic [11:0] ADDR_DESC = 12'h000;
  localparam logic [11:0] ADDR_ID = 12'h200;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h201;
  localparam logic [11:0] ADDR_INVALIDATE = 12'h202;
  localparam logic [11:0] ADDR_STATUS = 12'h203;
  localparam logic [11:0] ADDR_REQUESTS = 12'h204;
  localparam logic [11:0] ADDR_FILLS_DROPPED = 12'h207;
  localparam logic [11:0] ADDR_FLUSH_FULL = 12'h208;
  localparam logic [11:0] ADDR_FLUSH_FORCED = 12'h20A;
  localparam logic [11:0] ADDR_CLEAR_COUNTERS = 12'h20B;
  localparam logic [31:0] ID_VALUE = 32'h5458_4302;
  localparam int STATUS_DRAIN = 4;

  // Unused addresses, among them the counters' and CLEAR_COUNTERS' with one
  // high address bit set, which a decode of too few bits would take
  localparam int UNUSED_COUNT = 10;
  localparam logic [11:0] UNUSED_ADDRESSES [UNUSED_COUNT] = '{
    12'h20C, 12'h20D, 12'h20F, 12'h210, 12'h2FF, 12'h40B, 12'h604, 12'hA08, 12'hE0B, 12'hFFF};

  // control action kinds
  localparam int KIND_SETUP = 0;
  localparam int KIND_TIMED = 1;
  localparam int KIND_GENERATION = 2;
  localparam int KIND_READ = 3;
  localparam int KIND_READ_LOW = 4;
  localparam int KIND_REPEAT = 5;
  localparam int KIND_CAUSE = 6;
  localparam int KIND_BINS = 7;
  localparam int KIND_COINCIDENCE = 8;
  localparam int KIND_RESET = 9;
  localparam int KIND_EVENT = 10;
  localparam int KIND_READ_AT = 11;
  localparam int KIND_WRITE_AT = 12;
  localparam int KIND_EITHER = 13;
  localparam int KIND_READ_AFTER = 14;
  localparam int KIND_STEADY = 15;
  localparam int KIND_CALIBRATE = 16;
  localparam int KIND_WRITE_AFTER = 17;

  // counters in the order of their addresses from REQUESTS
  localparam int COUNTERS = 7;
  localparam int HISTORY = 8;
  localparam string COUNTER_NAME [COUNTERS] = '{"REQUESTS", "RESPONSES", "L2_REQUESTS", "FILLS_DROPPED",
                                                "FLUSH_FULL", "FLUSH_TIMEOUT", "FLUSH_FORCED"};

  // flush causes, in the order of their counters
  localparam int FULL = 0;
  localparam int TIMEOUT = 1;
  localparam int FORCED = 2;
  localparam int EITHER = 3;
  localparam string CAUSE_NAME [3] = '{"FLUSH_FULL", "FLUSH_TIMEOUT", "FLUSH_FORCED"};
  localparam int TIMEOUT_RESET = 64;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // cause codes of a request record, bits [118:117]
  localparam logic [1:0] MEETS_TIMEOUT = 2'd1;
  localparam logic [1:0] BEFORE_TIMEOUT = 2'd2;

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

  // The reset sweep goes this many rounds past the first that reaches the
  // L2 request of its miss.
  localparam int SWEEP_PAST = 4;
  // STATUS is read again until it settles, since the interface gives no
  // time for the last credits to come back after the last response.
  localparam int STATUS_READS = 32;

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
  string cases_dir = "tests/cases/";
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
  bit  fair_test = 1'b0;
  string fair_label [MAX_PHASE];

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
  longint accepted_at [65536];
  int     reset_reads = 0;

  // Events of the first four counters since the last reset, up to each of
  // the last HISTORY edges, and the totals that the last clear left at its
  // edge and the edge before
  longint edge_total [4][HISTORY];
  longint clear_low [COUNTERS];
  longint clear_high [COUNTERS];
  bit     edges_known [COUNTERS] = '{COUNTERS{1'b1}};
  bit     phase_declared [MAX_PHASE];
  bit     phase_steady [MAX_PHASE];
  longint anchor_edge [int];
  longint stalls_before [int];
  longint stall_total = 0;
  bit     declared_running = 1'b0;
  bit     steady_running = 1'b0;
  int     declared_stalls = 0;
  int     stray_bank [MAX_PHASE];
  int     release_edges = 0;

  // The bins of the current run of a declared phase. A bin closes in a
  // window of edges that the ports give: from the transfer of the request
  // that opens it (for a timeout, that of its first entry plus the lowest
  // TIMEOUT in force, plus one) to the edge before the first response of its
  // entries. Bins of earlier runs are folded into the least and most that
  // each counter can have counted since its last clear.
  typedef struct {
    int cause;
    int ray;
    int first;
    int need;
  } bin_t;
  bin_t   live_bins [$];
  longint cause_clear [3];
  longint base_least [3];
  longint base_most [3];
  longint sum_least;
  longint sum_most;

  // Cause counter reads waiting for the responses that end their windows
  typedef struct {
    int          cause;
    longint      sampled;
    logic [31:0] value;
    longint      clear;
    longint      least;
    longint      most;
  } cause_read_t;
  cause_read_t pending_reads [$];

  // TIMEOUT writes since the last reset: sampled edge, completing edge, value
  typedef struct {
    longint sampled;
    longint done;
    int     value;
  } timeout_write_t;
  timeout_write_t timeout_writes [$];
  int     late_transfers = 0;


  // CLEAR_COUNTERS writes that met an L2 request at the edge before, at or
  // after their own, and the recent L2 request edges
  int     clear_meets [3] = '{0, 0, 0};
  longint l2_edge_ring [16] = '{16{-1}};

  // Flush cause figures of phases without bin records since the counters
  // were last read: what each one read then, how far it must have moved
  // where the phases fix it, and the fewest and most bins in all
  longint cause_base [3];
  longint cause_expected [3];
  bit     cause_known [3];
  bit     cause_cleared [3];
  longint bins_fewest;
  longint bins_most;
  bit     bins_known;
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

  // Edges since the release of rst_n. A task woken at Rn reads n - 1.
  int edges_out = 1 << 30;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      edges_out <= 0;
    end else if (edges_out < (1 << 30)) begin
      edges_out <= edges_out + 1;
    end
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

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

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

    path = {cases_dir, test_name, ".req.hex"};
    $readmemh(path, req_mem);
    request_count = 0;
    last_phase = 0;
    while (request_count < MAX_REQ && req_mem[request_count] !== '1) begin
      record = req_mem[request_count];
      if ($isunknown(record) || record[119] != 1'b0) begin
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

    path = {cases_dir, test_name, ".ctl.hex"};
    $readmemh(path, ctl_mem);
    ctl_count = 0;
    while (ctl_count < MAX_CTL && ctl_mem[ctl_count] !== '1) begin
      action = ctl_mem[ctl_count];
      if ($isunknown(action) || action[55:48] > 8'(KIND_WRITE_AFTER)) begin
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
      if (action[55:48] == 8'(KIND_EVENT) || action[55:48] == 8'(KIND_EITHER) ||
          action[55:48] == 8'(KIND_CALIBRATE)) begin
        phase_declared[action[47:44]] = 1'b1;
      end
      if (action[55:48] == 8'(KIND_STEADY)) begin
        phase_steady[action[47:44]] = 1'b1;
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
    foreach (stray_bank[p]) begin
      stray_bank[p] = -1;
    end

    case (test_name)
      "smoke": begin
        // fills that nothing asked for, to a bank whose lines all hit
        stray_bank[4] = 3;
        stray_bank[5] = 1;
        stray_bank[6] = 1;
        for (int p = 3; p < MAX_PHASE; p++) begin
          phase_latency_min[p] = 10;
          phase_latency_max[p] = 30;
        end
      end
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
          phase_latency_max[p] = p < 2 || p > 5 ? 30 : p == 5 ? 4 : 490;
        end
      end
      "timeout": begin
        foreach (idle_before[p]) begin
          idle_before[p] = 200;
        end
        // Every response after the reset of phase 7 comes after the drain,
        // at R514 (about 640 cycles into the phase) or later, so the split
        // requests after the reset find their tracker entries freed by the
        // reset or wait past this limit.
        accept_limit[7] = 600;
      end
      "bins": begin
        // Without pressure flushes the 64 lines of phase 4 would wait for
        // three rounds of 16 bins to time out, 1,024 cycles each.
        accept_limit[4] = 3000;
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
      "lanes": begin
        // traffic from the end of the drain, each fill sampled 100 edges
        // after its request
        fair_test = 1'b1;
        fair_label[0] = "bins";
        fair_label[1] = "tracker";
        idle_before[0] = DRAIN_CYCLES;
        foreach (phase_latency_min[p]) begin
          phase_latency_min[p] = 99;
          phase_latency_max[p] = 99;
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
    longint sampled;
    @(negedge clk);
    ctl_transfer(write, address, data, rdata, sampled);
    @(negedge clk);
    ctl_req = 1'b0;
  endtask

  // Raises the request at a falling edge and returns at the edge that
  // completes it, with the edge that sampled it. A request is sampled from
  // R3 on after a reset and completes at R5.
  task automatic ctl_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output longint sampled);
    int waited = 0;
    bit idle_at_request;
    bit held_through_reset = 1'b0;
    idle_at_request = in_flight == 0 && l2_outstanding == 0 && cycle - last_rsp_cycle >= IDLE_CYCLES;
    ctl_req = 1'b1;
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = data;
    sampled = -1;
    do begin
      @(posedge clk);
      waited++;
      if (rst_n !== 1'b1) begin
        sampled = -1;
      end else if (sampled < 0 && edges_out + 1 >= CTL_SAMPLE_EDGE) begin
        sampled = cycle;
        held_through_reset = edges_out + 1 == CTL_SAMPLE_EDGE;
      end
      if (waited > CTL_CYCLES) begin
        fail($sformatf("watchdog: no ctl_ack in %0d cycles for %0s of 0x%03h",
                       CTL_CYCLES, write ? "write" : "read", address));
        finish_run();
      end
    end while (ctl_ack !== 1'b1);
    rdata = ctl_rdata;
    if (held_through_reset && cycle != sampled + CTL_FIRST_EDGE - CTL_SAMPLE_EDGE) begin
      fail($sformatf("control transfer sampled at R%0d completed %0d edges later, not at R%0d",
                     CTL_SAMPLE_EDGE, cycle - sampled, CTL_FIRST_EDGE));
    end
    // An invalidate of an idle cache takes a fixed number of cycles
    if (write && address == ADDR_INVALIDATE && idle_at_request && waited != INVAL_IDLE_EDGES) begin
      fail($sformatf("INVALIDATE write of an idle cache acknowledged at edge %0d, not %0d",
                     waited, INVAL_IDLE_EDGES));
    end
    if (write && rdata !== 32'd0) begin
      fail($sformatf("ctl_rdata is 0x%08h in the ack of a write to 0x%03h", rdata, address));
    end
    if (write && address == ADDR_TIMEOUT) begin
      timeout_writes.push_back('{sampled, cycle, int'(data[9:0])});
    end
    if (write) begin
      wrote(address, sampled);
    end else if (address >= ADDR_REQUESTS && address < ADDR_FLUSH_FULL) begin
      check_edges(int'(address - ADDR_REQUESTS), sampled, rdata);
    end else if (address >= ADDR_FLUSH_FULL && address <= ADDR_FLUSH_FORCED) begin
      note_cause_read(int'(address - ADDR_FLUSH_FULL), sampled, rdata);
    end
  endtask

  // Counter history, taken at the falling edge after each rising edge
  always @(negedge clk) begin
    if (cycle > 0) begin
      for (int k = 0; k < 4; k++) begin
        edge_total[k][(cycle - 1) % HISTORY] = counter_log(k);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      l2_edge_ring[cycle % 16] <= cycle;
    end
    if (rst_n === 1'b1 && (req_valid & ~req_ready) != 2'b00) begin
      stall_total <= stall_total + 1;
    end
  end

  // A read sampled at edge s returns the events up to s - 2, and those at
  // s - 1 may be in. A clear sampled at c removes the events before c, and
  // those at c may stay.
  task automatic check_edges(input int index, input longint sampled, input logic [31:0] value);
    longint low;
    longint high;
    if (!edges_known[index] || sampled < 2) begin
      return;
    end
    low = edge_total[index][(sampled - 2) % HISTORY] - clear_low[index];
    high = edge_total[index][(sampled - 1) % HISTORY] - clear_high[index];
    if (low < 0) begin
      low = 0;
    end
    if (32'(value - 32'(low)) > 32'(high - low)) begin
      fail($sformatf("%0s reads %0d at edge %0d, but its events give %0d to %0d",
                     COUNTER_NAME[index], value, sampled, low, high));
    end
  endtask

  // Flush cause counters

  function automatic longint response_edge(input int ray);
    longint answered = score.answered_cycle(16'(ray));
    return answered < 0 ? NEVER : answered - 1;
  endfunction

  function automatic longint transfer_edge(input int ray);
    return anchor_edge.exists(ray) ? anchor_edge[ray] : 0;
  endfunction

  // The earliest edge at which a bin whose first entry was taken at edge
  // opened can time out, with every TIMEOUT written since. A write takes
  // effect from its sampling edge at the earliest and its ack at the latest.
  function automatic longint timeout_edge(input longint opened);
    longint earliest = NEVER;
    longint candidate;
    int in_force = TIMEOUT_RESET;
    for (int i = timeout_writes.size() - 1; i >= 0; i--) begin
      if (timeout_writes[i].done <= opened) begin
        in_force = timeout_writes[i].value;
        break;
      end
      candidate = opened + timeout_writes[i].value + 1;
      if (timeout_writes[i].sampled > candidate) begin
        candidate = timeout_writes[i].sampled;
      end
      if (candidate < earliest) begin
        earliest = candidate;
      end
    end
    return opened + in_force + 1 < earliest ? opened + in_force + 1 : earliest;
  endfunction

  // The causes a bin can have, the earliest close for each, and the last
  // edge before the first response of its entries. A bin that may have
  // timed out or been closed for a lane, but was answered before it could
  // time out, was closed for a lane.
  function automatic void bin_window(input bin_t bin, output bit can [3], output longint low [3],
                                     output longint high);
    can = '{1'b0, 1'b0, 1'b0};
    low = '{NEVER, NEVER, NEVER};
    high = response_edge(bin.first);
    if (high != NEVER) begin
      high--;
    end
    case (bin.cause)
      FULL: begin
        can[FULL] = 1'b1;
        low[FULL] = transfer_edge(bin.ray);
      end
      FORCED: begin
        can[FORCED] = 1'b1;
        low[FORCED] = transfer_edge(bin.ray);
      end
      TIMEOUT: begin
        can[TIMEOUT] = 1'b1;
        low[TIMEOUT] = timeout_edge(transfer_edge(bin.ray));
      end
      default: begin
        can[FORCED] = 1'b1;
        low[FORCED] = transfer_edge(bin.need);
        low[TIMEOUT] = timeout_edge(transfer_edge(bin.ray));
        can[TIMEOUT] = high >= low[TIMEOUT];
      end
    endcase
  endfunction

  // Counts of one counter that the live bins give a read sampled at edge
  // sampled after a clear at edge clear: those sure to be in, and those
  // that may be
  function automatic void live_counts(input int cause, input longint sampled, input longint clear,
                                      output longint least, output longint most);
    bit can [3];
    longint low [3];
    longint high;
    least = 0;
    most = 0;
    foreach (live_bins[i]) begin
      bin_window(live_bins[i], can, low, high);
      if (!can[cause]) begin
        continue;
      end
      if (int'(can[FULL]) + int'(can[TIMEOUT]) + int'(can[FORCED]) == 1 && low[cause] > clear &&
          high <= sampled - 2) begin
        least++;
      end
      if (high >= clear && low[cause] <= sampled - 1) begin
        most++;
      end
    end
  endfunction

  function automatic void note_cause_read(input int cause, input longint sampled, input logic [31:0] value);
    if (edges_known[4 + cause] && sampled >= 2) begin
      pending_reads.push_back('{cause, sampled, value, cause_clear[cause], base_least[cause], base_most[cause]});
    end
  endfunction

  // Judged once the responses that end the windows have come. A read that
  // misses a carry between the counter's halves is off by 2^16.
  function automatic void judge_reads();
    longint least;
    longint most;
    foreach (pending_reads[i]) begin
      live_counts(pending_reads[i].cause, pending_reads[i].sampled, pending_reads[i].clear, least, most);
      least += pending_reads[i].least;
      most += pending_reads[i].most;
      if (32'(pending_reads[i].value - 32'(least)) > 32'(most - least)) begin
        fail($sformatf("%0s reads %0d at edge %0d, but the windows of its bins give %0d to %0d",
                       CAUSE_NAME[pending_reads[i].cause], pending_reads[i].value,
                       pending_reads[i].sampled, least, most));
      end
    end
    pending_reads.delete();
  endfunction

  // The three counters read one after the other in a quiet cache count
  // every bin once, whichever its cause, when all three were last cleared
  // at one edge.
  function automatic void judge_sum(input longint first, input longint last, input logic [31:0] value [3],
                                    input string when);
    bit can [3];
    longint low [3];
    longint high;
    longint least = sum_least;
    longint most = sum_most;
    longint earliest;
    longint total = 0;
    if (!edges_known[4] || !edges_known[5] || !edges_known[6] ||
        cause_clear[0] != cause_clear[1] || cause_clear[1] != cause_clear[2]) begin
      return;
    end
    foreach (live_bins[i]) begin
      bin_window(live_bins[i], can, low, high);
      earliest = NEVER;
      for (int k = 0; k < 3; k++) begin
        if (can[k] && low[k] < earliest) begin
          earliest = low[k];
        end
      end
      least += longint'(earliest > cause_clear[0] && high <= first - 2);
      most += longint'(high >= cause_clear[0] && earliest <= last - 1);
    end
    foreach (value[k]) begin
      total += longint'(value[k]);
    end
    if (total < least || total > most) begin
      fail($sformatf("flush cause counters add up to %0d %0s, but the windows of the bins give %0d to %0d",
                     total, when, least, most));
    end
  endfunction

  // After a run every window has closed, so its bins count in full for any
  // later read and are gone after any later clear.
  function automatic void fold_bins();
    bit can [3];
    longint low [3];
    longint high;
    longint earliest;
    bit sure;
    judge_reads();
    foreach (live_bins[i]) begin
      bin_window(live_bins[i], can, low, high);
      sure = int'(can[FULL]) + int'(can[TIMEOUT]) + int'(can[FORCED]) == 1;
      earliest = NEVER;
      for (int k = 0; k < 3; k++) begin
        if (!can[k]) begin
          continue;
        end
        base_least[k] += longint'(sure && low[k] > cause_clear[k] && high != NEVER);
        base_most[k] += longint'(high >= cause_clear[k]);
        if (low[k] < earliest) begin
          earliest = low[k];
        end
      end
      sum_least += longint'(earliest > cause_clear[0] && high != NEVER);
      sum_most += longint'(high >= cause_clear[0]);
    end
    live_bins.delete();
    while (timeout_writes.size() > 1) begin
      void'(timeout_writes.pop_front());
    end
  endfunction

  function automatic void cleared_at(input int index, input longint sampled);
    int cause = index - 4;
    clear_low[index] = index < 4 ? edge_total[index][sampled % HISTORY] : 0;
    clear_high[index] = index < 4 ? edge_total[index][(sampled - 1) % HISTORY] : 0;
    if (index < 4) begin
      return;
    end
    // A cause counter is known again from a clear made while every bin that
    // can still close is in the records.
    if (in_flight == 0 || declared_running) begin
      edges_known[index] = 1'b1;
    end
    cause_clear[cause] = sampled;
    base_least[cause] = 0;
    base_most[cause] = 0;
    sum_least = 0;
    sum_most = 0;
  endfunction

  // The edge of a transfer, for the windows and the timed transfers. A
  // phase without bin records leaves the cause counters unknown until the
  // next reset or a clear made while every bin is free.
  function automatic void note_transfer(input logic [15:0] ray);
    anchor_edge[int'(ray)] = cycle;
    stalls_before[int'(ray)] = stall_total;
    if (!phase_declared[score.phase_of_ray(ray)]) begin
      for (int k = 4; k < COUNTERS; k++) begin
        edges_known[k] = 1'b0;
      end
    end
  endfunction

  function automatic void load_bins(input int phase);
    logic [63:0] action;
    live_bins.delete();
    for (int i = 0; i < ctl_count; i++) begin
      action = ctl_mem[i];
      if (int'(action[47:44]) != phase) begin
        continue;
      end
      if (action[55:48] == 8'(KIND_EVENT)) begin
        live_bins.push_back('{int'(action[43:32] - ADDR_FLUSH_FULL), int'(action[15:0]), int'(action[31:16]), 0});
      end else if (action[55:48] == 8'(KIND_EITHER)) begin
        live_bins.push_back('{EITHER, int'(action[15:0]), int'(action[15:0]), int'(action[31:16])});
      end
    end
  endfunction

  // Transfers sampled at an edge counted from the transfer of a ray of the
  // phase, or from the response that completes it, in file order, each held
  // from the falling edge before its edge. One that the transfer before it
  // leaves no time for is sampled at the next edge that it can be.
  task automatic anchored_transfers(input int phase);
    logic [63:0] action;
    logic [31:0] rdata;
    longint target;
    longint sampled;
    int waited;
    bit after;
    bit write;
    for (int i = 0; i < ctl_count; i++) begin
      action = ctl_mem[i];
      after = action[55:48] == 8'(KIND_READ_AFTER) || action[55:48] == 8'(KIND_WRITE_AFTER);
      write = action[55:48] == 8'(KIND_WRITE_AT) || action[55:48] == 8'(KIND_WRITE_AFTER);
      if (int'(action[47:44]) != phase ||
          (action[55:48] != 8'(KIND_READ_AT) && action[55:48] != 8'(KIND_WRITE_AT) && !after)) begin
        continue;
      end
      waited = 0;
      while (!anchor_edge.exists(int'(action[15:0])) || (after && response_edge(int'(action[15:0])) == NEVER)) begin
        @(negedge clk);
        waited++;
        if (waited > STALL_CYCLES) begin
          fail($sformatf("watchdog: ray %0d, which a control transfer follows, was not %0s",
                         action[15:0], after ? "answered" : "taken"));
          finish_run();
        end
      end
      target = (after ? response_edge(int'(action[15:0])) : anchor_edge[int'(action[15:0])]) +
               longint'(action[63:56]);
      while (cycle < target) begin
        @(negedge clk);
      end
      if (cycle > target) begin
        late_transfers++;
        target = cycle;
      end
      ctl_transfer(write, action[43:32], {16'd0, action[31:16]}, rdata, sampled);
      if (sampled != target) begin
        fail($sformatf("phase %0d: transfer to 0x%03h sampled at edge %0d, not at %0d",
                       phase, action[43:32], sampled, target));
      end
      @(negedge clk);
      ctl_req = 1'b0;
    end
  endtask

  // Calibration of the read rule against the clear rule
  // A read sampled k edges after the transfer that fills the bin sees the
  // close from some k on, and a clear sampled k edges after it keeps the
  // close up to some k. The Binning time rule puts the close a fixed D edges
  // after that transfer, so the read rule gives D + 1 or D + 2 for the first
  // and the clear rule D - 1 or D for the second, whatever D is. They must
  // therefore lie 1 to 3 edges apart.
  task automatic calibration_transfer(input int ray, input int offset, input bit clear,
                                      input logic [11:0] address, output logic [31:0] value);
    longint target;
    longint sampled;
    int waited = 0;
    while (!anchor_edge.exists(ray)) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_CYCLES) begin
        fail($sformatf("watchdog: ray %0d of the calibration was not taken", ray));
        finish_run();
      end
    end
    target = anchor_edge[ray] + longint'(offset);
    while (cycle < target) begin
      @(negedge clk);
    end
    ctl_transfer(clear, clear ? ADDR_CLEAR_COUNTERS : address, 32'd0, value, sampled);
    if (sampled != target) begin
      fail($sformatf("calibration: transfer to 0x%03h sampled at edge %0d, not at %0d",
                     clear ? ADDR_CLEAR_COUNTERS : address, sampled, target));
    end
    @(negedge clk);
    ctl_req = 1'b0;
  endtask

  task automatic calibrate(input int phase);
    int data = action_data(phase, KIND_CALIBRATE);
    int first = data & 8'hFF;
    int count = (data >> 8) & 8'hFF;
    int ray = (data >> 16) & 16'hFFFF;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    int seen_from = -1;
    int kept_upto = -1;
    for (int i = 0; i < ctl_count; i++) begin
      if (int'(ctl_mem[i][47:44]) == phase && int'(ctl_mem[i][55:48]) == KIND_CALIBRATE) begin
        address = ctl_mem[i][43:32];
      end
    end

    for (int round = 0; round < 2 * count; round++) begin
      int offset = first + round / 2;
      bit clear = round % 2 == 1;
      ctl_access(1'b1, ADDR_CLEAR_COUNTERS, 32'd0, rdata);
      if (round > 0) begin
        score.rearm(phase);
        lane_next = lane_phase_first;
      end
      anchor_edge.delete(ray);
      fork
        run_requests(phase);
        calibration_transfer(ray, offset, clear, address, value);
      join
      wait_phase(phase);
      end_declared(phase);
      if (clear) begin
        ctl_access(1'b0, address, 32'd0, value);
      end
      if (value > 32'd1) begin
        fail($sformatf("calibration: one bin, but %0s reads %0d %0s at offset %0d",
                       CAUSE_NAME[address - ADDR_FLUSH_FULL], value, clear ? "after a clear" : "", offset));
      end

      // monotone in the offset
      if (!clear && value == 32'd1 && seen_from < 0) begin
        seen_from = offset;
      end else if (!clear && value == 32'd0 && seen_from >= 0) begin
        fail($sformatf("calibration: the read at offset %0d misses the close that the read at %0d saw",
                       offset, seen_from));
      end
      if (clear && value == 32'd1) begin
        if (kept_upto != offset - 1 && !(kept_upto < 0 && offset == first)) begin
          fail($sformatf("calibration: the clear at offset %0d keeps the close, which the clear at %0d removed",
                         offset, kept_upto < 0 ? first : kept_upto + 1));
        end
        kept_upto = offset;
      end
    end

    $display("calibration: the read sees the close from offset %0d, the clear keeps it up to offset %0d",
             seen_from, kept_upto);
    if (seen_from < 0) begin
      fail($sformatf("calibration: no read up to offset %0d sees the close", first + count - 1));
    end else if (kept_upto >= 0 && (seen_from - kept_upto < 1 || seen_from - kept_upto > 3)) begin
      fail($sformatf("calibration: the read sees the close from offset %0d and the clear keeps it up to %0d, not 1 to 3 edges apart",
                     seen_from, kept_upto));
    end else if (kept_upto < 0 && seen_from > first + 2) begin
      fail($sformatf("calibration: the read sees the close from offset %0d, but no clear from offset %0d keeps it",
                     seen_from, first));
    end
  endtask

  task automatic end_declared(input int phase);
    if (steady_running && declared_stalls > 0) begin
      fail($sformatf("phase %0d: the lanes stalled in %0d cycles, where no bin, tracker entry or write buffer can be short",
                     phase, declared_stalls));
    end
    if (declared_running) begin
      fold_bins();
    end
    declared_running = 1'b0;
    steady_running = 1'b0;
    declared_stalls = 0;
  endtask

  always @(posedge clk) begin
    if (steady_running && rst_n === 1'b1 && (req_valid & ~req_ready) != 2'b00) begin
      declared_stalls++;
    end
  end

  function automatic void wrote(input logic [11:0] address, input longint sampled);
    if (address == ADDR_CLEAR_COUNTERS) begin
      for (int d = -1; d <= 1; d++) begin
        clear_meets[d + 1] += int'(l2_edge_ring[(sampled + d) % 16] == sampled + d);
      end
      for (int k = 0; k < COUNTERS; k++) begin
        clear_counter(ADDR_REQUESTS + 12'(k), sampled);
      end
    end else begin
      clear_counter(address, sampled);
    end
  endfunction

  function automatic void clear_counter(input logic [11:0] address, input longint sampled);
    int index;
    if (address == ADDR_INVALIDATE) begin
      l2.forget_fetches();
    end
    if (address >= ADDR_REQUESTS && address <= ADDR_FLUSH_FORCED) begin
      cleared_at(int'(address - ADDR_REQUESTS), sampled);
    end
    // A phase that clears a cause counter gives its figure from the clear on.
    if (address >= ADDR_FLUSH_FULL && address <= ADDR_FLUSH_FORCED) begin
      index = int'(address - ADDR_FLUSH_FULL);
      cause_base[index] = 0;
      cause_expected[index] = 0;
      cause_known[index] = 1'b1;
      cause_cleared[index] = 1'b1;
      if (cause_cleared.and()) begin
        bins_fewest = 0;
        bins_most = 0;
        bins_known = 1'b1;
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

  // rst_n falls between clock edges, and the counts start again. The bins
  // that the reset frees are not counted.
  function automatic void assert_reset();
    rst_n = 1'b0;
    judge_reads();
    foreach (cause_expected[k]) begin
      cause_base[k] = 0;
      cause_expected[k] = 0;
      cause_known[k] = 1'b1;
      cause_cleared[k] = 1'b0;
      cause_clear[k] = -1;
      base_least[k] = 0;
      base_most[k] = 0;
    end
    sum_least = 0;
    sum_most = 0;
    live_bins.delete();
    timeout_writes.delete();
    bins_fewest = 0;
    bins_most = 0;
    bins_known = 1'b1;
    foreach (clear_low[k]) begin
      clear_low[k] = 0;
      clear_high[k] = 0;
      edges_known[k] = 1'b1;
    end
  endfunction

  // The four port-event counters, each read judged by check_edges. The
  // ports have been quiet for longer than a counter's two cycles of delay,
  // so only the events at the edge of the last clear are left open.
  task automatic check_counters(input string when);
    logic [31:0] rdata;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      ctl_access(1'b0, ADDR_REQUESTS + 12'(k), 32'd0, rdata);
    end
    check_causes_quiet(when);
  endtask

  // The flush cause counters against the figures of the phases since they
  // were last read, and the start of the next such window. Returns what
  // they read.
  task automatic check_causes(input string when, output logic [31:0] value [3]);
    longint total = 0;
    logic [31:0] moved;
    longint first = cycle;
    for (int k = 0; k < 3; k++) begin
      ctl_access(1'b0, ADDR_FLUSH_FULL + 12'(k), 32'd0, value[k]);
      moved = value[k] - 32'(cause_base[k]);
      total += longint'(moved);
      if (cause_known[k] && moved !== 32'(cause_expected[k])) begin
        fail($sformatf("%0s reads %0d %0s, up by %0d, but the phases give %0d",
                       CAUSE_NAME[k], value[k], when, moved, cause_expected[k]));
      end
    end
    if (bins_known && (total < bins_fewest || total > bins_most)) begin
      fail($sformatf("flush cause counters went up by %0d %0s, but the phases give %0d to %0d bins",
                     total, when, bins_fewest, bins_most));
    end
    judge_sum(first, cycle, value, when);
    judge_reads();
    for (int k = 0; k < 3; k++) begin
      cause_base[k] = longint'(value[k]);
      cause_expected[k] = 0;
      cause_known[k] = 1'b1;
      cause_cleared[k] = 1'b0;
    end
    bins_fewest = 0;
    bins_most = 0;
    bins_known = 1'b1;
  endtask

  task automatic check_causes_quiet(input string when);
    logic [31:0] value [3];
    check_causes(when, value);
  endtask

  // STATUS with the drain bit as the reset timing says and every other bit
  // idle, within STATUS_READS reads
  task automatic check_status(input string when, input bit drain);
    logic [31:0] rdata;
    logic [31:0] wanted;
    wanted = drain ? (32'd1 << STATUS_DRAIN) : 32'd0;
    for (int n = 0; n < STATUS_READS; n++) begin
      ctl_access(1'b0, ADDR_STATUS, 32'd0, rdata);
      if (rdata === wanted) begin
        return;
      end
    end
    fail($sformatf("STATUS %0s is 0x%08h after %0d reads, expected 0x%08h", when, rdata, STATUS_READS, wanted));
  endtask

  task automatic check_reads_zero();
    logic [31:0] rdata;
    ctl_access(1'b0, ADDR_DESC + 12'd1, 32'd0, rdata);
    if (rdata !== 32'd0) begin
      fail($sformatf("descriptor word read as 0x%08h", rdata));
    end
    ctl_access(1'b0, ADDR_CLEAR_COUNTERS, 32'd0, rdata);
    if (rdata !== 32'd0) begin
      fail($sformatf("CLEAR_COUNTERS read as 0x%08h", rdata));
    end
    foreach (UNUSED_ADDRESSES[i]) begin
      ctl_access(1'b0, UNUSED_ADDRESSES[i], 32'd0, rdata);
      if (rdata !== 32'd0) begin
        fail($sformatf("unused address 0x%03h read as 0x%08h", UNUSED_ADDRESSES[i], rdata));
      end
    end
  endtask

  // Every counter read back to back, each against its events
  task automatic read_counters(output logic [31:0] value [COUNTERS]);
    for (int k = 0; k < COUNTERS; k++) begin
      ctl_access(1'b0, ADDR_REQUESTS + 12'(k), 32'd0, value[k]);
    end
  endtask

  // Clears, reads and a reset of the flush cause counters in the idle
  // cache, each transfer in the cycle after the ack of the one before. A
  // write to the first unused address changes none of them, a clear changes
  // only its own counter, and the shortest reset clears the other two.
  task automatic clear_sequence();
    logic [31:0] kept [3];
    logic [31:0] rdata;
    logic [31:0] timeout_kept;
    logic [31:0] counted [COUNTERS];
    logic [31:0] after [COUNTERS];
    int cleared;
    check_causes("at the end", kept);
    ctl_access(1'b0, ADDR_TIMEOUT, 32'd0, timeout_kept);
    read_counters(counted);
    foreach (UNUSED_ADDRESSES[i]) begin
      ctl_access(1'b1, UNUSED_ADDRESSES[i], 32'hFFFF_FFFF, rdata);
      ctl_access(1'b0, UNUSED_ADDRESSES[i], 32'd0, rdata);
      if (rdata !== 32'd0) begin
        fail($sformatf("unused address 0x%03h read as 0x%08h after a write", UNUSED_ADDRESSES[i], rdata));
      end
    end
    ctl_access(1'b0, ADDR_TIMEOUT, 32'd0, rdata);
    read_counters(after);
    if (rdata !== timeout_kept || after != counted) begin
      fail("a write to an unused address changed TIMEOUT or a counter");
    end
    // The smallest is cleared, so that the reset meets the larger ones.
    cleared = FULL;
    for (int k = 1; k < 3; k++) begin
      if (kept[k] < kept[cleared]) begin
        cleared = k;
      end
    end
    ctl_access(1'b1, ADDR_FLUSH_FULL + 12'(cleared), 32'hFFFF_FFFF, rdata);
    for (int k = 0; k < 3; k++) begin
      ctl_access(1'b0, ADDR_FLUSH_FULL + 12'(k), 32'd0, rdata);
      if (rdata !== (k == cleared ? 32'd0 : kept[k])) begin
        fail($sformatf("%0s reads %0d after writes to unused addresses and the clear of %0s, expected %0d",
                       CAUSE_NAME[k], rdata, CAUSE_NAME[cleared],
                       k == cleared ? 32'd0 : kept[k]));
      end
    end
    // Where FLUSH_FORCED ends above FLUSH_FULL, CLEAR_COUNTERS meets it here,
    // before the reset. The other runs leave the counters to the reset.
    if (kept[FORCED] > kept[FULL]) begin
      clear_all_at_end();
    end
    @(posedge clk);
    #(period_ns / 4.0) assert_reset();
    release_edges = 2;
    read_through_reset();
    check_causes_quiet("after the reset at the end");
  endtask

  // After the drain every counter is cleared by CLEAR_COUNTERS between two
  // reads of all seven, and an own clear follows back to back.
  task automatic clear_all_at_end();
    logic [31:0] value [COUNTERS];
    logic [31:0] rdata;
    read_counters(value);
    ctl_access(1'b1, ADDR_CLEAR_COUNTERS, 32'h0, rdata);
    ctl_access(1'b1, ADDR_FILLS_DROPPED, 32'h0, rdata);
    read_counters(value);
    foreach (value[k]) begin
      if (value[k] !== 32'd0) begin
        fail($sformatf("%0s reads %0d after CLEAR_COUNTERS in the idle cache", COUNTER_NAME[k], value[k]));
      end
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

  // The cause figures and bin bounds of one run of a phase's requests. A
  // cause that the phase does not fix is unknown until the next reset or
  // clear, and so is the sum once some but not all three were cleared.
  function automatic void add_figures(input int phase);
    logic [63:0] action;
    bit given [3] = '{1'b0, 1'b0, 1'b0};
    bit bounded = 1'b0;
    for (int i = 0; i < ctl_count; i++) begin
      action = ctl_mem[i];
      if (int'(action[47:44]) != phase) begin
        continue;
      end
      if (action[55:48] == 8'(KIND_CAUSE) && action[43:32] >= ADDR_FLUSH_FULL &&
          action[43:32] <= ADDR_FLUSH_FORCED) begin
        given[action[43:32] - ADDR_FLUSH_FULL] = 1'b1;
        cause_expected[action[43:32] - ADDR_FLUSH_FULL] += longint'(action[31:0]);
      end else if (action[55:48] == 8'(KIND_BINS)) begin
        bounded = 1'b1;
        bins_fewest += longint'(action[15:0]);
        bins_most += longint'(action[31:16]);
      end
    end
    foreach (given[k]) begin
      if (!given[k]) begin
        cause_known[k] = 1'b0;
      end
    end
    if (!bounded || (cause_cleared.or() && !cause_cleared.and())) begin
      bins_known = 1'b0;
    end
    cause_cleared = '{1'b0, 1'b0, 1'b0};
  endfunction

  // The coded requests of a phase with coincidence rounds must come exactly
  // TIMEOUT + 1 (code 1) or TIMEOUT (code 2) cycles after the held request
  // that starts their round, with no lane stall between, so that they reach
  // binning at that distance from it (interface specification, section
  // Binning time).
  task automatic check_coincidences(input int phase, input int timeout);
    logic [127:0] record;
    logic [15:0] first;
    longint offset;
    for (int lane = 0; lane < 2; lane++) begin
      first = 16'd0;
      for (int n = 0; n < lane_list[lane].size(); n++) begin
        record = req_mem[lane_list[lane][n]];
        if (int'(record[115:113]) != phase) begin
          continue;
        end
        if (record[116]) begin
          first = record[15:0];
        end
        if (record[118:117] == 2'd0) begin
          continue;
        end
        offset = accepted_at[record[15:0]] - accepted_at[first];
        if (offset != timeout + (record[118:117] == MEETS_TIMEOUT ? 1 : 0)) begin
          fail($sformatf("phase %0d: ray %0d came %0d cycles after the first request of its round, so the causes cannot be told",
                         phase, record[15:0], offset));
        end
        if (stalls_before[int'(record[15:0])] != stalls_before[int'(first)]) begin
          fail($sformatf("phase %0d: a lane stalled before ray %0d, so its distance to binning is not known",
                         phase, record[15:0]));
        end
      end
    end
  endtask

  function automatic int action_data(input int phase, input int kind);
    for (int i = 0; i < ctl_count; i++) begin
      if (int'(ctl_mem[i][47:44]) == phase && int'(ctl_mem[i][55:48]) == kind) begin
        return int'(ctl_mem[i][31:0]);
      end
    end
    return -1;
  endfunction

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
    accepted_at[word[15:0]] = cycle;
    note_transfer(word[15:0]);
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

  // A read of a flush cause counter made while rst_n is low, so that it is
  // sampled at R3. Nothing can have become flush-ready by then.
  // Every fourth reset holds a CLEAR_COUNTERS write instead. An ID read
  // follows in the cycle after the ack.
  task automatic read_through_reset();
    logic [31:0] rdata;
    int k = reset_reads % 4;
    reset_reads++;
    if (k == 3) begin
      ctl_access(1'b1, ADDR_CLEAR_COUNTERS, 32'hFFFF_FFFF, rdata);
      if (first_ctl_after_reset != CTL_FIRST_EDGE) begin
        fail($sformatf("CLEAR_COUNTERS write held through a reset completed at R%0d, expected R%0d",
                       first_ctl_after_reset, CTL_FIRST_EDGE));
      end
    end else begin
      ctl_access(1'b0, ADDR_FLUSH_FULL + 12'(k), 32'd0, rdata);
      if (rdata !== 32'd0 || first_ctl_after_reset != CTL_FIRST_EDGE) begin
        fail($sformatf("%0s read through a reset gave %0d at R%0d, expected 0 at R%0d",
                       CAUSE_NAME[k], rdata, first_ctl_after_reset, CTL_FIRST_EDGE));
      end
    end
    ctl_access(1'b0, ADDR_ID, 32'd0, rdata);
    if (rdata !== ID_VALUE) begin
      fail($sformatf("ID read after a reset gave 0x%08h", rdata));
    end
  endtask

  // The shortest reset without a fork: rst_n falls in the high half of the
  // clock and rises at the second falling edge after. A fork here lost its
  // state in the sign-off command's Verilator build, which splits the long
  // initial block into functions.
  always @(negedge clk) begin
    if (release_edges > 0) begin
      release_edges--;
      if (release_edges == 0) begin
        rst_n = 1'b1;
      end
    end
  end

  // rst_n rises at the eighth falling edge, after eight rising edges. No
  // fork here either, for the same reason.
  task automatic power_up_reset();
    release_edges = 8;
    read_through_reset();
  endtask

  // rst_n falls the given number of cycles after the phase starts, while its
  // requests run, and is low for eight cycles.
  task automatic timed_reset(input int phase, input longint start);
    int delay = action_data(phase, KIND_RESET);
    if (delay < 0) begin
      return;
    end
    while (cycle < start + longint'(delay)) begin
      @(posedge clk);
    end
    $display("reset asserted at %0t in phase %0d, %0d of %0d responses seen", $realtime, phase,
             received_phase[phase], expected_phase[phase]);
    #(period_ns / 4.0) assert_reset();
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      read_through_reset();
    join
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
    add_figures(watched_phase);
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
      read_through_reset();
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
        read_through_reset();
      join
      wait_answered($sformatf("in stale fill round %0d", round));
      check_round("stale fill", round, 0);
      if (l2_epoch_dropped != 1) begin
        fail($sformatf("stale fill round %0d: %0d fills dropped by the L2 log, expected 1", round, l2_epoch_dropped));
      end
    end
  endtask

  // The shortest reset k cycles after a miss was accepted, for k from 1 up,
  // then 16 entries for one line that wait out the drain. The sweep ends
  // SWEEP_PAST rounds after the first that reaches the miss's L2 request,
  // since that distance is the design's.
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
        read_through_reset();
      join
      wait_answered($sformatf("in reset sweep round %0d", round));
      check_round("reset sweep", round, 0);
      if (took && reached < 0) begin
        reached = round + 1;
      end
      if (reached > 0 && round + 1 >= reached + SWEEP_PAST) begin
        round++;
        while (lane_has(0, phase)) begin
          score.forgo(req_mem[lane_list[0][lane_next[0]]][15:0]);
          lane_next[0]++;
        end
        break;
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
        read_through_reset();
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
    anchor_edge.delete();
    declared_running = phase_declared[phase];
    steady_running = phase_steady[phase];
    if (declared_running) begin
      load_bins(phase);
    end
    fork
      drive_lane(0, phase);
      drive_lane(1, phase);
      timed_writes(phase, phase_start[phase]);
      timed_reset(phase, phase_start[phase]);
      anchored_transfers(phase);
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

  // Lane fairness
  bit     fair_running = 1'b0;
  longint port_wait [2] = '{0, 0};
  longint worst_wait [2] = '{0, 0};

  // edges with valid high and ready low since the lane's last transfer
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (fair_running && rst_n === 1'b1 && req_valid[lane] === 1'b1 && req_ready[lane] !== 1'b1) begin
        port_wait[lane]++;
        if (port_wait[lane] > worst_wait[lane]) begin
          worst_wait[lane] = port_wait[lane];
        end
        if (port_wait[lane] == PORT_WAIT_LIMIT + 1) begin
          fail($sformatf("lane %0d: a request has waited at the port for more than %0d cycles",
                         lane, PORT_WAIT_LIMIT));
        end
      end else begin
        port_wait[lane] = 0;
      end
    end
  end

  // The stretch in which both lanes competed ends with the last transfer of
  // the lane that ran out of requests first.
  task automatic report_fairness(input int phase);
    longint last_transfer [2] = '{0, 0};
    longint both_until;
    longint to_last;
    longint worst_to_last [2] = '{0, 0};
    longint total_to_last [2] = '{0, 0};
    int taken [2] = '{0, 0};
    int count [2] = '{0, 0};
    int late [2] = '{0, 0};
    logic [15:0] ray;

    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < lane_list[lane].size(); n++) begin
        ray = req_mem[lane_list[lane][n]][15:0];
        if (int'(req_mem[lane_list[lane][n]][115:113]) == phase && accepted_at[ray] > last_transfer[lane]) begin
          last_transfer[lane] = accepted_at[ray];
        end
      end
    end
    both_until = last_transfer[0] < last_transfer[1] ? last_transfer[0] : last_transfer[1];

    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < lane_list[lane].size(); n++) begin
        ray = req_mem[lane_list[lane][n]][15:0];
        if (int'(req_mem[lane_list[lane][n]][115:113]) != phase) begin
          continue;
        end
        count[lane]++;
        taken[lane] += int'(accepted_at[ray] <= both_until);
        to_last = score.answered_cycle(ray) - 1 - accepted_at[ray];
        total_to_last[lane] += to_last;
        if (to_last > worst_to_last[lane]) begin
          worst_to_last[lane] = to_last;
        end
        late[lane] += int'(to_last > TO_LAST_LIMIT);
      end
      if (late[lane] > 0) begin
        fail($sformatf("lane %0d: %0d requests waited more than %0d cycles from transfer to last, the longest %0d",
                       lane, late[lane], TO_LAST_LIMIT, worst_to_last[lane]));
      end
    end

    $display("phase %0d (%0s): both lanes competed for %0d cycles, lane 0 took %0d requests and lane 1 %0d; worst port wait %0d and %0d, worst transfer to last %0d and %0d, mean %0d and %0d cycles",
             phase, fair_label[phase], both_until - phase_start[phase], taken[0], taken[1], worst_wait[0],
             worst_wait[1], worst_to_last[0], worst_to_last[1], total_to_last[0] / (count[0] > 0 ? count[0] : 1),
             total_to_last[1] / (count[1] > 0 ? count[1] : 1));
    $display("FIGURE %0s_lane0_taken %0d", fair_label[phase], taken[0]);
    $display("FIGURE %0s_lane1_taken %0d", fair_label[phase], taken[1]);
    $display("FIGURE %0s_port_wait %0d", fair_label[phase], worst_wait[0] > worst_wait[1] ? worst_wait[0] : worst_wait[1]);
    $display("FIGURE %0s_to_last %0d", fair_label[phase],
             worst_to_last[0] > worst_to_last[1] ? worst_to_last[0] : worst_to_last[1]);
    worst_wait = '{0, 0};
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
    // a patched copy of the bench reads its cases from its own folder
    void'($value$plusargs("cases=%s", cases_dir));
    configure();

    if (score.load({cases_dir, test_name, ".exp.hex"}) < 0 || !load_cases()) begin
      fail("cannot use the case files");
      finish_run();
    end

    // A falling edge at the start, so that the asynchronous clear acts
    // before the first clock edge.
    #0.1 assert_reset();
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    power_up_reset();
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
      fair_running = fair_test;
      l2.stray_fills = phase == stray_fill_phase || stray_bank[phase] >= 0;
      l2.stray_only = stray_bank[phase];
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
      end else if (has_action(phase, KIND_CALIBRATE)) begin
        calibrate(phase);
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
      end_declared(phase);
      if (fair_test) begin
        fair_running = 1'b0;
        report_fairness(phase);
      end
      // The sequences with resets take their figures after each round.
      if (phase != reset_phase && !(drain_probe_phase >= 0 && phase >= drain_probe_phase)) begin
        add_figures(phase);
        if (has_action(phase, KIND_COINCIDENCE)) begin
          check_coincidences(phase, action_data(phase, KIND_COINCIDENCE));
        end
      end
      for (int r = 0; r < repeats_of(phase); r++) begin
        score.rearm(phase);
        lane_next = lane_phase_first;
        run_requests(phase);
        wait_phase(phase);
        end_declared(phase);
        add_figures(phase);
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
    clear_sequence();
    while (cycle - release_cycle < DRAIN_CYCLES + 16) begin
      @(posedge clk);
    end
    check_status("at the end", 1'b0);
    clear_all_at_end();
    check_reads_zero();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d requests accepted, %0d responses, %0d L2 requests, %0d fills", accepted, received, l2_requests, l2_fills);
    $display("events: %0d cycles with responses on both lanes, %0d of them of one ray, %0d with lane 1 alone, %0d lane stall cycles, %0d L2 wait cycles, %0d fills ahead of an older request",
             both_lanes, same_ray_pairs, lane1_alone, lane_stalls, l2_waits, l2_passed_fills);
    $display("counters: CLEAR_COUNTERS with an L2 request at the edge before %0d times, at its edge %0d, after %0d, %0d timed transfers sampled late",
             clear_meets[0], clear_meets[1], clear_meets[2], late_transfers);
    finish_run();
  end

endmodule
