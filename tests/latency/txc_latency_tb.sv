// Flush-to-response latency of txc_top on a warm cache, per bank and slot
`timescale 1ns/1ps

module txc_latency_tb;
  import txc_pkg::*;

  parameter int ROUTE_STAGES = 1;

  localparam int RUN_CYCLES = 40000;
  localparam int WAIT_CYCLES = 3000;
  localparam int FILL_LATENCY = 20;
  localparam int BIN_SLOTS = 32;
  localparam int PARTIAL_ENTRIES = 5;

  // descriptor 0: base line 0x0100000, 256 x 256 texels, level 0 only
  localparam logic [27:0] BASE_LINE = 28'h0100000;
  localparam logic [63:0] DESCRIPTOR = {24'd0, 4'd0, 4'd8, 4'd8, BASE_LINE};

  // clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  // ports of txc_top
  logic                   rst_n = 1'b0;
  logic [1:0]             req_valid = '0;
  logic [1:0]             req_ready;
  logic [1:0][REQ_W-1:0]  req_data = '0;
  logic [1:0]             rsp_valid;
  logic [1:0][RSP_W-1:0]  rsp_data;

  logic              l2_req_valid;
  logic [33:0]       l2_req_addr;
  logic [1:0]        l2_req_id;
  logic              l2_fill_valid = 1'b0;
  logic [1:0]        l2_fill_id = '0;
  logic [FILL_W-1:0] l2_fill_data = '0;

  logic        ctl_req = 1'b0;
  logic        ctl_we = 1'b0;
  logic [11:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic [19:0] scan_out;

  txc_top #(
    .ROUTE_STAGES (ROUTE_STAGES)
  ) dut (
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
    .l2_req_ready  (1'b1),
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
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // bookkeeping per ray
  int errors = 0;
  int next_ray = 1;
  int sent = 0;
  int answered = 0;
  bit measuring = 1'b0;
  bit trace = 1'b0;
  int l2_requests_measured = 0;
  string phase = "warm";

  int    ray_bank [int];
  bit    ray_measured [int];
  string ray_phase [int];
  int    drive_cycle [int];
  int    drive_bank [int];
  int    drive_slot [int];
  int    drive_stream [int];
  int    answer_cycle [int];

  int stream_reads [2] = '{0, 0};
  int stream_max [2] = '{0, 0};
  int both_streams = 0;
  int lane_responses [2] = '{0, 0};
  int both_lanes = 0;

  int lat_count [4][BIN_SLOTS];
  int lat_min [4][BIN_SLOTS];
  int lat_max [4][BIN_SLOTS];
  int phase_max [string];
  int phase_entries [string];

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    if (cycle > RUN_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // request words
  // Texel x of a 256-texel axis has its centre at (2x + 1) / 512, so the
  // footprint starts at x with fx = 0.
  function automatic logic [31:0] texel_centre(input int texel);
    int numerator;
    int msb;
    logic [31:0] bits;
    numerator = 2 * texel + 1;
    msb = 0;
    for (int k = 0; k < 10; k++) begin
      if (numerator >= (1 << k)) begin
        msb = k;
      end
    end
    bits = '0;
    bits[30:23] = 8'(127 + msb - 9);
    bits[22:0] = 23'((numerator << (23 - msb)) & 32'h7f_ffff);
    return bits;
  endfunction

  // One tile per bank, from the bank rule of the specification:
  // tile (0, 0) is bank 0, (1, 0) bank 1, (0, 1) bank 2 and (1, 1) bank 3.
  function automatic logic [REQ_W-1:0] request_word(input int ray, input int bank);
    int tile_x;
    int tile_y;
    tile_x = bank % 2;
    tile_y = bank / 2;
    return {16'd0, texel_centre(4 * tile_y + 1), texel_centre(4 * tile_x + 1), 8'd0, 8'd0, 16'(ray)};
  endfunction

  // lane drivers
  logic [REQ_W-1:0] lane_queue [2][$];
  bit   [1:0]       taken = '0;

  task automatic enqueue(input int lane, input int bank);
    int ray;
    ray = next_ray++;
    ray_bank[ray] = bank;
    ray_measured[ray] = measuring;
    ray_phase[ray] = phase;
    lane_queue[lane].push_back(request_word(ray, bank));
    sent++;
  endtask

  // Inputs change at the falling edge and outputs are sampled at or after the
  // rising edge, so the bench never races the design.
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      taken[lane] = req_valid[lane] === 1'b1 && req_ready[lane] === 1'b1;
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (taken[lane]) begin
        void'(lane_queue[lane].pop_front());
        taken[lane] = 1'b0;
      end
      req_valid[lane] = lane_queue[lane].size() > 0;
      req_data[lane] = req_valid[lane] ? lane_queue[lane][0] : '0;
    end
  end

  // L2 model
  int fill_due [$];
  int fill_bank [$];

  always @(posedge clk) begin
    if (l2_req_valid === 1'b1) begin
      fill_due.push_back(cycle + FILL_LATENCY);
      fill_bank.push_back(int'(l2_req_id));
      if (measuring) begin
        l2_requests_measured++;
      end
    end
  end

  always @(negedge clk) begin
    l2_fill_valid = 1'b0;
    if (fill_due.size() > 0 && fill_due[0] <= cycle) begin
      l2_fill_valid = 1'b1;
      l2_fill_id = 2'(fill_bank[0]);
      for (int k = 0; k < FILL_W / 32; k++) begin
        l2_fill_data[32 * k +: 32] = 32'h1020_3040 + 32'(k) + (32'(fill_bank[0]) << 8);
      end
      void'(fill_due.pop_front());
      void'(fill_bank.pop_front());
    end
  end

  // control port
  task automatic ctl_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    @(negedge clk);
    ctl_req = 1'b1;
    ctl_we = 1'b1;
    ctl_addr = address;
    ctl_wdata = data;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES) begin
        fail($sformatf("no ctl_ack for the write to 0x%03h", address));
        break;
      end
    end while (ctl_ack !== 1'b1);
    @(negedge clk);
    ctl_req = 1'b0;
    ctl_we = 1'b0;
  endtask

  // bin store reads
  // A read at the edge that ends cycle c - 1 puts the entry on the register
  // file output in cycle c, which is cycle 0 of its latency. The stream's
  // bank and slot are taken in cycle c - 1, the ray from the register file
  // output in cycle c.
  bit       read_seen [2] = '{1'b0, 1'b0};
  int       read_bank [2];
  int       read_slot [2];
  int       read_file [2];

  always @(negedge clk) begin
    int ray;
    for (int s = 0; s < 2; s++) begin
      if (read_seen[s]) begin
        ray = int'(dut.u_bin_store.rd_data[read_file[s]][15:0]);
        if ($isunknown(dut.u_bin_store.rd_data[read_file[s]])) begin
          fail($sformatf("bin store register file %0d drives an unknown entry", read_file[s]));
        end else if (dut.u_flush.bank_flush_valid[read_bank[s]] !== 1'b1 ||
                     dut.u_flush.bank_flush_entry[read_bank[s]] !== dut.u_bin_store.rd_data[read_file[s]]) begin
          fail($sformatf("stream register of bank %0d does not hold the entry of ray %0d", read_bank[s], ray));
        end else if (!ray_bank.exists(ray)) begin
          fail($sformatf("bin store drives ray %0d, which was never sent", ray));
        end else if (drive_cycle.exists(ray)) begin
          fail($sformatf("bin store drives ray %0d a second time", ray));
        end else begin
          drive_cycle[ray] = cycle;
          drive_bank[ray] = read_bank[s];
          drive_slot[ray] = read_slot[s];
          drive_stream[ray] = s;
          if (ray_bank[ray] != read_bank[s]) begin
            fail($sformatf("ray %0d was sent for bank %0d and flushed to bank %0d", ray, ray_bank[ray], read_bank[s]));
          end
        end
      end
      read_seen[s] = dut.u_flush.go[s] === 1'b1;
      if (read_seen[s] && measuring) begin
        stream_reads[s]++;
      end
      read_bank[s] = int'(dut.u_flush.cur_bank[s]);
      read_slot[s] = int'(dut.u_flush.cur_slot[s]);
      read_file[s] = int'(dut.u_flush.cur_slot[s][1:0]);
    end
  end

  always @(negedge clk) begin
    if (measuring && dut.u_flush.go === 2'b11) begin
      both_streams++;
    end
    if (measuring && rsp_valid === 2'b11) begin
      both_lanes++;
    end
  end

  // responses
  always @(negedge clk) begin
    int ray;
    int latency;
    for (int lane = 0; lane < 2; lane++) begin
      if (rsp_valid[lane] === 1'b1) begin
        ray = int'(rsp_data[lane][15:0]);
        if ($isunknown(rsp_data[lane])) begin
          fail($sformatf("unknown data on rsp%0d", lane));
        end else if (!drive_cycle.exists(ray)) begin
          fail($sformatf("response for ray %0d on rsp%0d before the bin store drove it", ray, lane));
        end else if (answer_cycle.exists(ray)) begin
          fail($sformatf("second response for ray %0d", ray));
        end else begin
          answer_cycle[ray] = cycle;
          answered++;
          if (rsp_data[lane][80] !== 1'b1) begin
            fail($sformatf("response for ray %0d has last clear", ray));
          end
          if (ray_measured[ray]) begin
            lane_responses[lane]++;
            latency = cycle - drive_cycle[ray];
            record(drive_bank[ray], drive_slot[ray], ray_phase[ray], latency);
            if (trace) begin
              $display("ENTRY ray %0d phase %s bank %0d slot %0d stream %0d lane %0d driven %0d answered %0d latency %0d",
                       ray, ray_phase[ray], drive_bank[ray], drive_slot[ray], drive_stream[ray], lane,
                       drive_cycle[ray], cycle, latency);
            end
            if (latency > stream_max[drive_stream[ray]]) begin
              stream_max[drive_stream[ray]] = latency;
            end
          end
        end
      end
    end
  end

  function automatic void record(input int bank, input int slot, input string name, input int latency);
    if (lat_count[bank][slot] == 0 || latency < lat_min[bank][slot]) begin
      lat_min[bank][slot] = latency;
    end
    if (lat_count[bank][slot] == 0 || latency > lat_max[bank][slot]) begin
      lat_max[bank][slot] = latency;
    end
    lat_count[bank][slot]++;
    if (!phase_max.exists(name) || latency > phase_max[name]) begin
      phase_max[name] = latency;
    end
    if (!phase_entries.exists(name)) begin
      phase_entries[name] = 0;
    end
    phase_entries[name]++;
  endfunction

  task automatic wait_answers();
    int waited;
    waited = 0;
    while (answered < sent && waited < WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (answered < sent) begin
      fail($sformatf("phase %s: %0d of %0d responses after %0d cycles", phase, answered, sent, WAIT_CYCLES));
    end
    repeat (20) @(posedge clk);
  endtask

  // sequence
  initial begin
    int worst;
    int entries;

    trace = $test$plusargs("trace");
    $display("ROUTE_STAGES %0d", ROUTE_STAGES);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    ctl_write(12'h000, DESCRIPTOR[31:0]);
    ctl_write(12'h001, DESCRIPTOR[63:32]);

    // One miss per bank makes every line used below valid. The misses wait
    // for the drain that follows the reset.
    for (int bank = 0; bank < 4; bank++) begin
      enqueue(0, bank);
    end
    wait_answers();
    measuring = 1'b1;

    // one entry per bin, each bank alone
    phase = "single";
    for (int bank = 0; bank < 4; bank++) begin
      enqueue(bank % 2, bank);
      wait_answers();
    end

    // full bins on both lanes, each bank alone
    phase = "full";
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < BIN_SLOTS / 2; k++) begin
        enqueue(0, bank);
        enqueue(1, bank);
      end
      wait_answers();
    end

    // A short bin flushed by its timeout leaves a partial last row.
    phase = "partial";
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < PARTIAL_ENTRIES; k++) begin
        enqueue(0, bank);
      end
      wait_answers();
    end

    // Four full bins of four banks on both lanes. Stream 0 holds the first as
    // its current bin and the second as its next one, so the third goes to
    // stream 1 and two banks answer at once on both lanes.
    phase = "four_banks";
    for (int first = 0; first < 4; first++) begin
      for (int k = 0; k < BIN_SLOTS; k++) begin
        enqueue(0, first);
        enqueue(1, (first + 1) % 4);
      end
      for (int k = 0; k < BIN_SLOTS; k++) begin
        enqueue(0, (first + 2) % 4);
        enqueue(1, (first + 3) % 4);
      end
      wait_answers();
    end

    // results
    foreach (ray_bank[ray]) begin
      if (!answer_cycle.exists(ray)) begin
        fail($sformatf("ray %0d got no response", ray));
      end
    end
    if (stream_reads[1] == 0 || both_streams == 0 || both_lanes == 0) begin
      fail("the second flush stream or the second response lane was never used at the same time as the first");
    end
    if (l2_requests_measured != 0) begin
      fail($sformatf("%0d L2 requests while the cache should be warm", l2_requests_measured));
    end

    worst = 0;
    entries = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < BIN_SLOTS; slot++) begin
        if (lat_count[bank][slot] > 0) begin
          $display("LATENCY bank %0d slot %0d count %0d min %0d max %0d",
                   bank, slot, lat_count[bank][slot], lat_min[bank][slot], lat_max[bank][slot]);
          entries += lat_count[bank][slot];
          if (lat_max[bank][slot] > worst) begin
            worst = lat_max[bank][slot];
          end
        end
      end
    end
    foreach (phase_max[name]) begin
      $display("PHASE %s entries %0d max %0d", name, phase_entries[name], phase_max[name]);
    end
    $display("STREAMS reads %0d and %0d, cycles with both %0d, max %0d and %0d",
             stream_reads[0], stream_reads[1], both_streams, stream_max[0], stream_max[1]);
    $display("LANES responses %0d and %0d, cycles with both %0d", lane_responses[0], lane_responses[1], both_lanes);
    $display("LATENCY entries %0d", entries);
    $display("LATENCY max %0d", worst);
    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
