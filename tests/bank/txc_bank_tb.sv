// Testbench of one txc_bank at its own ports
`timescale 1ns/1ps

module txc_bank_tb;
  import txc_pkg::*;

  localparam int RUN_CYCLES = 200000;
  localparam int STALL_CYCLES = 3000;
  localparam int ERROR_LIMIT = 20;

  // Depths of the input queue, the landing FIFO and the output queue, as the
  // specification gives them. They are not taken from the design's package,
  // so that a change there shows up as a failure here.
  localparam int FLUSH_CREDITS = 8;
  localparam int LAND_CREDITS = 6;
  localparam int OUT_DEPTH = 4;

  // Entries that a bank issues with every response credit held back: the
  // output queue's depth plus the landing credits it starts with
  localparam int HELD_ISSUE = OUT_DEPTH + LAND_CREDITS;

  localparam int INVAL_DONE_CYCLES = 2;
  localparam int INVAL_HOLD_CYCLES = 4;
  localparam int STREAM_ENTRIES = 330;

  // clock and cycle count
  logic   clk = 1'b0;
  real    period_ns;
  real    high_ns;
  real    low_ns;
  longint cycle = 0;

  // ports of txc_bank
  logic                  rst_n = 1'b0;
  logic                  flush_valid = 1'b0;
  logic [LINE_W-1:0]     flush_line = '0;
  logic [ENTRY_W-1:0]    flush_entry = '0;
  logic                  flush_credit;
  logic                  miss_valid;
  logic [LINE_W-1:0]     miss_line;
  logic                  fill_valid = 1'b0;
  logic [FILL_W-1:0]     fill_data = '0;
  logic                  rsp_valid;
  logic [BANK_RSP_W-1:0] rsp_data;
  logic                  rsp_credit = 1'b0;
  logic                  inval_req = 1'b0;
  logic                  inval_done;
  logic                  busy;
  logic [3:0]            scan_out;

  txc_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .flush_valid  (flush_valid),
    .flush_line   (flush_line),
    .flush_entry  (flush_entry),
    .flush_credit (flush_credit),
    .miss_valid   (miss_valid),
    .miss_line    (miss_line),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_credit   (rsp_credit),
    .inval_req    (inval_req),
    .inval_done   (inval_done),
    .busy         (busy)
  );

  // test state
  string test_name;
  int    errors = 0;
  bit    armed = 1'b0;

  // entries sent, in order, with the line of each
  logic [LINE_W-1:0]  sent_line [$];
  logic [ENTRY_W-1:0] sent_entry [$];
  int                 answered = 0;
  int                 committed = 0;
  int                 flush_left = FLUSH_CREDITS;
  int                 next_ray = 0;

  // landing FIFO model: responses land after route_stages cycles, one
  // leaves per cycle while taking is on, and its credit reaches the bank
  // route_stages cycles later
  int     route_stages = 1;
  bit     taking = 1'b1;
  longint landed [$];
  longint credit_at [$];
  int     credits_out = 0;
  int     responses = 0;
  longint first_rsp = -1;
  longint last_rsp = -1;

  // miss and fill
  bit                miss_open = 1'b0;
  logic [LINE_W-1:0] open_line;
  longint            fill_at = -1;
  int                fill_min = 1;
  int                fill_max = 20;
  int                misses = 0;

  // fill that nothing asked for, sent by the fill driver at its next turn
  bit                stray_fill = 1'b0;
  logic [FILL_W-1:0] stray_data;

  // Fetch history since the last reset or invalidate. A line may be fetched
  // again only after another line of its set, and only once five lines of
  // the set have been fetched, since a line is evicted only from a full set.
  longint fetch_number = 0;
  longint last_fetch [bit [LINE_W-1:0]];
  longint last_in_set [bit [5:0]];
  int     lines_in_set [bit [5:0]];

  // outputs that must stay low after a reset, until the bench sends again
  bit     quiet_check = 1'b0;
  bit     forcing = 1'b0;
  longint progress = 0;

  // First cycle whose sampled busy must be high, or -1 while the bank holds
  // nothing. An entry sent in cycle s reaches the input port register in
  // cycle s + 1 and the registered busy in cycle s + 2, which the edge that
  // starts cycle s + 3 samples.
  longint busy_from = -1;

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

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // line image: every line gives its own texels
  function automatic logic [FILL_W-1:0] line_data(input logic [LINE_W-1:0] line);
    logic [FILL_W-1:0] data;
    logic [31:0] product;
    for (int o = 0; o < 64; o++) begin
      product = {line, 6'(o)} * 32'h9E3779B1;
      data[8*o +: 8] = product[27:20];
    end
    return data;
  endfunction

  // bank response of an entry, from the specification's bilinear weights
  function automatic logic [BANK_RSP_W-1:0] expected(input logic [LINE_W-1:0] line,
                                                     input logic [ENTRY_W-1:0] entry);
    logic [FILL_W-1:0] data;
    logic [8:0] wx [2];
    logic [8:0] wy [2];
    logic [17:0] weight;
    logic [15:0] sum [4];
    int x;
    int y;
    data = line_data(line);
    wx[0] = 9'd256 - 9'(entry[37:30]);
    wx[1] = 9'(entry[37:30]);
    wy[0] = 9'd256 - 9'(entry[45:38]);
    wy[1] = 9'(entry[45:38]);
    sum = '{4{16'd0}};
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        if (entry[26 + i + 2 * j]) begin
          weight = wx[i] * wy[j];
          x = (int'(entry[23:22]) + i) % 4;
          y = (int'(entry[25:24]) + j) % 4;
          for (int c = 0; c < 4; c++) begin
            sum[c] += 16'(weight[16:8] * data[8 * (16 * y + 4 * x + c) +: 8]);
          end
        end
      end
    end
    return {entry[21:17], entry[16], sum[3], sum[2], sum[1], sum[0], entry[15:0]};
  endfunction

  function automatic logic [ENTRY_W-1:0] new_entry();
    logic [ENTRY_W-1:0] entry;
    entry = '0;
    entry[15:0] = 16'(next_ray);
    next_ray++;
    entry[16] = 1'($urandom_range(1));
    entry[21:17] = 5'($urandom_range(31));
    entry[25:22] = 4'($urandom_range(15));
    entry[29:26] = 4'($urandom_range(15, 1));
    entry[45:30] = 16'($urandom);
    return entry;
  endfunction

  function automatic void forget_fetches();
    last_fetch.delete();
    last_in_set.delete();
    lines_in_set.delete();
  endfunction

  function automatic void note_fetch(input logic [LINE_W-1:0] line);
    bit [5:0] set;
    set = line[5:0];
    if (!lines_in_set.exists(set)) begin
      lines_in_set[set] = 0;
      last_in_set[set] = 0;
    end
    if (last_fetch.exists(line)) begin
      if (lines_in_set[set] < 5 || last_in_set[set] <= last_fetch[line]) begin
        fail($sformatf("line 0x%0h fetched again with %0d lines of set %0d fetched", line,
                       lines_in_set[set], set));
      end
    end else begin
      lines_in_set[set]++;
    end
    fetch_number++;
    last_fetch[line] = fetch_number;
    last_in_set[set] = fetch_number;
  endfunction

  // Outputs, sampled at the rising edge. Nothing is judged before the first
  // reset has acted.
  // cycle numbers the cycle that a rising edge starts, and the values
  // sampled at that edge are those of the cycle before
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (armed) begin
      if ($isunknown({flush_credit, miss_valid, rsp_valid, inval_done, busy})) begin
        fail("unknown value on an output");
      end
      if (quiet_check && (flush_credit || miss_valid || rsp_valid || inval_done || busy)) begin
        fail($sformatf("after the reset: flush_credit %b miss_valid %b rsp_valid %b inval_done %b busy %b",
                       flush_credit, miss_valid, rsp_valid, inval_done, busy));
      end
      if (busy_from >= 0 && cycle >= busy_from && busy !== 1'b1) begin
        fail($sformatf("busy low with %0d of %0d entries answered and %0d landing credits out",
                       answered, sent_entry.size(), credits_out));
      end

      if (flush_credit === 1'b1) begin
        if (committed >= sent_entry.size()) begin
          fail("flush_credit with no entry left in the bank");
        end else begin
          committed++;
        end
        flush_left++;
        progress = cycle;
      end

      if (miss_valid === 1'b1) begin
        misses++;
        if (miss_open) begin
          fail($sformatf("miss of line 0x%0h while the miss of 0x%0h waits for its fill", miss_line, open_line));
        end else if (committed >= sent_line.size() || miss_line !== sent_line[committed]) begin
          fail($sformatf("miss of line 0x%0h, but the oldest entry in the queue is of line 0x%0h",
                         miss_line, committed < sent_line.size() ? sent_line[committed] : '0));
        end
        miss_open = 1'b1;
        open_line = miss_line;
        fill_at = cycle + longint'($urandom_range(fill_max, fill_min));
        note_fetch(miss_line);
      end

      if (rsp_valid === 1'b1) begin
        responses++;
        progress = cycle;
        if (first_rsp < 0) begin
          first_rsp = cycle;
        end
        last_rsp = cycle;
        if (answered >= committed) begin
          fail($sformatf("response for ray %0d before its entry left the input queue", rsp_data[15:0]));
        end else if (rsp_data !== expected(sent_line[answered], sent_entry[answered])) begin
          fail($sformatf("response %0d is %h, expected %h (ray %0d, line 0x%0h)", answered, rsp_data,
                         expected(sent_line[answered], sent_entry[answered]), sent_entry[answered][15:0],
                         sent_line[answered]));
        end
        answered++;
        credits_out++;
        if (credits_out > LAND_CREDITS) begin
          fail($sformatf("%0d responses in the landing FIFO and its credit path, more than %0d",
                         credits_out, LAND_CREDITS));
        end
        landed.push_back(cycle - 1 + route_stages);
      end

      if (taking && landed.size() > 0 && landed[0] <= cycle) begin
        void'(landed.pop_front());
        credit_at.push_back(cycle + route_stages);
      end
    end
  end

  // Inputs change at the falling edge. A reset drives them itself.
  always @(negedge clk) begin
    if (!forcing) begin
      // one credit per cycle, in the order the responses left
      rsp_credit = credit_at.size() > 0 && credit_at[0] <= cycle;
      if (rsp_credit) begin
        void'(credit_at.pop_front());
        credits_out--;
      end
      if (answered == sent_entry.size() && credits_out == 0) begin
        busy_from = -1;
      end
      fill_valid = 1'b0;
      if (miss_open && cycle >= fill_at) begin
        fill_valid = 1'b1;
        fill_data = line_data(open_line);
        miss_open = 1'b0;
      end else if (stray_fill) begin
        fill_valid = 1'b1;
        fill_data = stray_data;
        stray_fill = 1'b0;
      end
    end
  end

  // watchdogs
  always @(posedge clk) begin
    if (errors >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      finish_run();
    end
    if (cycle > RUN_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES));
      finish_run();
    end
  end

  // sending

  task automatic send(input logic [LINE_W-1:0] line);
    int waited = 0;
    logic [ENTRY_W-1:0] entry;
    while (flush_left == 0) begin
      flush_valid = 1'b0;
      @(negedge clk);
      waited++;
      if (waited > STALL_CYCLES) begin
        fail($sformatf("watchdog: no flush credit for %0d cycles", STALL_CYCLES));
        finish_run();
      end
    end
    entry = new_entry();
    quiet_check = 1'b0;
    if (busy_from < 0) begin
      busy_from = cycle + 3;
    end
    flush_valid = 1'b1;
    flush_line = line;
    flush_entry = entry;
    sent_line.push_back(line);
    sent_entry.push_back(entry);
    flush_left--;
    @(negedge clk);
    flush_valid = 1'b0;
  endtask

  // A burst ends early once stop_burst is set.
  bit stop_burst = 1'b0;

  task automatic send_burst(input logic [LINE_W-1:0] lines [$], input int count);
    for (int k = 0; k < count && !stop_burst; k++) begin
      send(lines[$urandom_range(lines.size() - 1)]);
    end
  endtask

  task automatic wait_answered(input string when);
    progress = cycle;
    while (answered < sent_entry.size() || landed.size() > 0 || credits_out > 0 || busy !== 1'b0) begin
      @(negedge clk);
      if (cycle - progress > STALL_CYCLES) begin
        fail($sformatf("watchdog: %0d of %0d entries answered, %0d left the input queue, %0d landed, %0d credits out, busy %b, %0d cycles without progress %0s",
                       answered, sent_entry.size(), committed, landed.size(), credits_out, busy, STALL_CYCLES, when));
        finish_run();
      end
    end
    if (flush_left != FLUSH_CREDITS) begin
      fail($sformatf("%0d of %0d flush credits back %0s", flush_left, FLUSH_CREDITS, when));
    end
  endtask

  // rst_n low at len rising edges. The bank's own reset acts one edge later,
  // from the second edge with rst_n low to the first with it high, and at
  // those edges every valid input is high, with random data, since the reset
  // must clear whatever the pins show. At the first edge the bank still runs,
  // so its inputs keep to the rules there. From the second edge with rst_n
  // low every output must stay low until the bench sends again.
  task automatic bank_reset(input int len);
    quiet_check = 1'b0;
    busy_from = -1;
    rst_n = 1'b0;
    flush_valid = 1'b0;
    fork
      begin
        @(negedge clk);
        forcing = 1'b1;
        flush_valid = 1'b1;
        flush_line = LINE_W'($urandom);
        flush_entry = {$urandom, $urandom};
        fill_valid = 1'b1;
        fill_data = {16{$urandom}};
        rsp_credit = 1'b1;
        inval_req = 1'b1;
      end
      begin
        repeat (len) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        flush_valid = 1'b0;
        fill_valid = 1'b0;
        rsp_credit = 1'b0;
        inval_req = 1'b0;
      end
      begin
        repeat (2) @(negedge clk);
        quiet_check = 1'b1;
      end
    join
    forcing = 1'b0;
    sent_line.delete();
    sent_entry.delete();
    answered = 0;
    committed = 0;
    flush_left = FLUSH_CREDITS;
    landed.delete();
    credit_at.delete();
    credits_out = 0;
    miss_open = 1'b0;
    forget_fetches();
    armed = 1'b1;
    repeat (16) @(negedge clk);
  endtask

  // invalidate of an idle bank
  task automatic invalidate();
    int waited = 0;
    wait_answered("before an invalidate");
    @(negedge clk);
    inval_req = 1'b1;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        fail("no inval_done");
        finish_run();
      end
    end while (inval_done !== 1'b1);
    // The edge that samples inval_done high is one after its cycle.
    if (waited - 1 != INVAL_DONE_CYCLES) begin
      fail($sformatf("inval_done %0d cycles after inval_req, not %0d", waited - 1, INVAL_DONE_CYCLES));
    end
    // txc_ctl holds the request until every bank is done, so it is kept
    // here for a few cycles, and inval_done must not come again.
    repeat (INVAL_HOLD_CYCLES) begin
      @(posedge clk);
      if (inval_done !== 1'b0) begin
        fail("inval_done high for more than one cycle");
      end
    end
    @(negedge clk);
    inval_req = 1'b0;
    forget_fetches();
    repeat (4) @(negedge clk);
  endtask

  // Lines: four sets, each with six tags, so that sets fill and evict
  function automatic void line_pool(output logic [LINE_W-1:0] lines [$], input int sets, input int tags);
    lines.delete();
    for (int s = 0; s < sets; s++) begin
      for (int t = 0; t < tags; t++) begin
        lines.push_back({22'(t * 37 + s + 1), 6'(s * 13 + 5)});
      end
    end
  endfunction

  // warm lines with one entry each, one at a time
  task automatic warm(input logic [LINE_W-1:0] lines [$]);
    foreach (lines[k]) begin
      send(lines[k]);
      wait_answered("while warming");
    end
  endtask

  // hits at full rate: one response per cycle with one route stage, and
  // ten in every eleven cycles with two, from the specification's section
  // Throughput and latency
  task automatic stream_rate(input logic [LINE_W-1:0] lines [$], input int stages);
    longint span;
    route_stages = stages;
    first_rsp = -1;
    responses = 0;
    send_burst(lines, STREAM_ENTRIES);
    wait_answered($sformatf("in the stream with %0d route stages", stages));
    span = last_rsp - first_rsp + 1;
    $display("stream: %0d hits answered in %0d cycles with %0d route stages", STREAM_ENTRIES, span, stages);
    if (stages == 1 && span != STREAM_ENTRIES) begin
      fail($sformatf("%0d hits took %0d cycles with one route stage, not one per cycle", STREAM_ENTRIES, span));
    end
    if (stages == 2 && 10 * span > 11 * STREAM_ENTRIES) begin
      fail($sformatf("%0d hits took %0d cycles with two route stages, more than eleven per ten",
                     STREAM_ENTRIES, span));
    end
  endtask

  // Hits with every response credit held back: ten entries leave the input
  // queue, six responses go out, and nothing more until the credits return.
  task automatic held_credits(input logic [LINE_W-1:0] lines [$], input int count, input int hold);
    int base_commits;
    int base_responses;
    base_commits = committed;
    base_responses = responses;
    taking = 1'b0;
    route_stages = 1;
    fork
      send_burst(lines, count);
      begin
        repeat (hold) @(negedge clk);
        if (committed - base_commits != HELD_ISSUE || responses - base_responses != LAND_CREDITS) begin
          fail($sformatf("with the credits held: %0d entries left the input queue and %0d responses went out, expected %0d and %0d",
                         committed - base_commits, responses - base_responses, HELD_ISSUE, LAND_CREDITS));
        end
        if (busy !== 1'b1) begin
          fail("busy low while the bank holds responses");
        end
        taking = 1'b1;
      end
    join
    wait_answered("after the credits were released");
  endtask

  // A fill offered to an idle bank with no miss pending carries another
  // line's texels. The bank must drop it, so every warm line then hits and
  // still gives its own texels.
  task automatic fill_not_asked(input logic [LINE_W-1:0] lines [$], input logic [LINE_W-1:0] other);
    int base_misses;
    wait_answered("before a fill that nothing asked for");
    base_misses = misses;
    // The RTL asserts that a fill comes only for a pending miss, since the
    // top drops every other fill. Assertions are switched off around this
    // fill alone, all of them, so that the bench names nothing inside the
    // bank.
    $assertoff;
    stray_data = line_data(other);
    stray_fill = 1'b1;
    while (stray_fill) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    $asserton;
    repeat (2) begin
      foreach (lines[k]) begin
        send(lines[k]);
      end
    end
    wait_answered("after a fill that nothing asked for");
    if (misses != base_misses) begin
      fail($sformatf("%0d misses on warm lines after a fill that nothing asked for", misses - base_misses));
    end
  endtask

  // random traffic: misses, evictions, fills after 1 to 40 cycles, credits
  // held now and then, both route depths and invalidates
  task automatic random_traffic(input int rounds);
    logic [LINE_W-1:0] lines [$];
    logic [LINE_W-1:0] pick [$];
    line_pool(lines, 4, 6);
    for (int round = 0; round < rounds; round++) begin
      pick.delete();
      repeat ($urandom_range(3, 1)) pick.push_back(lines[$urandom_range(lines.size() - 1)]);
      route_stages = $urandom_range(2, 1);
      fill_min = 1;
      fill_max = $urandom_range(40, 1);
      fork
        send_burst(pick, $urandom_range(40, 1));
        begin
          repeat ($urandom_range(30)) @(negedge clk);
          if ($urandom_range(3) == 0) begin
            taking = 1'b0;
            repeat ($urandom_range(40, 1)) @(negedge clk);
            taking = 1'b1;
          end
        end
      join
      if ($urandom_range(7) == 0) begin
        invalidate();
      end
    end
    taking = 1'b1;
    wait_answered("at the end of the random traffic");
  endtask

  // test sequence
  initial begin
    logic [LINE_W-1:0] lines [$];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    $display("bank test %s, clock period %0.3f ns", test_name, period_ns);
    bank_reset(8);
    line_pool(lines, 4, 1);

    case (test_name)
      "stream": begin
        warm(lines);
        stream_rate(lines, 1);
        stream_rate(lines, 2);
        stream_rate(lines, 1);
      end
      "hold": begin
        warm(lines);
        held_credits(lines, 40, 80);
        held_credits(lines, HELD_ISSUE, 60);
        // the credits held again while the bank replays after a miss
        held_credits('{lines[0], LINE_W'('h777_7700)}, 40, 120);
      end
      "reset": begin
        // resets of one to four edges while hits stream and leave the queue
        for (int len = 1; len <= 4; len++) begin
          warm(lines);
          fork
            send_burst(lines, 64);
            begin
              repeat (20 + 3 * len) @(negedge clk);
              stop_burst = 1'b1;
            end
          join
          stop_burst = 1'b0;
          bank_reset(len);
        end
        // and while a fill is due for a waiting miss
        fill_min = 40;
        fill_max = 40;
        send(lines[0]);
        repeat (20) @(negedge clk);
        bank_reset(1);
        fill_min = 1;
        fill_max = 20;
        warm(lines);
        send_burst(lines, 100);
        wait_answered("after the resets");
      end
      "stray": begin
        // each line of four sets of four tags filled, then a stray fill
        // while its set and way are still the bank's last miss
        line_pool(lines, 4, 4);
        foreach (lines[k]) begin
          warm('{lines[k]});
          fill_not_asked(lines[0:k], LINE_W'('h777_7700));
        end
      end
      "random": begin
        random_traffic(120);
        invalidate();
        warm(lines);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    wait_answered("at the end");
    repeat (20) @(negedge clk);
    $display("%0d cycles, %0d misses", cycle, misses);
    finish_run();
  end

endmodule
