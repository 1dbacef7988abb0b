// Response scoreboard: fragments matched per ray ID against the expected sums
`timescale 1ns/1ps

module txc_tb_score #(
  parameter int RSP_W = 81,
  parameter int MAX_EXP = 65536,
  parameter int MAX_PHASE = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rsp0_valid,
  input  logic [RSP_W-1:0] rsp0_data,
  input  logic             rsp1_valid,
  input  logic [RSP_W-1:0] rsp1_data,

  output int               errors,
  output int               received,
  output int               in_flight,
  output int               received_phase [MAX_PHASE],
  output int               dropped_phase [MAX_PHASE],
  output int               expected_phase [MAX_PHASE]
);

  localparam logic [95:0] FILL_MARK = {10'h2AA, 86'd0};

  logic [95:0] exp_mem [MAX_EXP];

  // per ray, up to four fragments
  logic [63:0] sums [65536][4];
  logic [3:0]  waiting [65536];
  logic [2:0]  fragments [65536];
  logic [2:0]  left [65536];
  logic [2:0]  phase_of [65536];
  bit          known [65536];
  bit          accepted [65536];
  bit          dropped [65536];
  longint      answered_at [65536];


  longint cycle = 0;
  logic   rst_prev = 1'b0;
  bit     armed = 1'b0;

  task automatic report(input string message);
    errors++;
    $display("ERROR %0t responses: %s", $realtime, message);
  endtask

  // Load NAME.exp.hex. Returns the number of records, or -1 when the file is
  // missing, malformed or inconsistent.
  function automatic int load(input string path);
    int count;
    int ray;
    int slot;
    logic [95:0] record;

    foreach (expected_phase[p]) begin
      expected_phase[p] = 0;
    end
    for (int r = 0; r < 65536; r++) begin
      known[r] = 1'b0;
      accepted[r] = 1'b0;
      dropped[r] = 1'b0;
      left[r] = 3'd0;
      waiting[r] = 4'd0;
    end
    foreach (exp_mem[i]) begin
      exp_mem[i] = FILL_MARK;
    end
    $readmemh(path, exp_mem);

    count = 0;
    while (count < MAX_EXP && exp_mem[count] !== '1) begin
      record = exp_mem[count];
      if ($isunknown(record)) begin
        $display("ERROR %s: record %0d is missing or malformed", path, count);
        return -1;
      end
      ray = record[15:0];
      if (!(record[82:80] inside {3'd1, 3'd2, 3'd4})) begin
        $display("ERROR %s: ray %0d has a fragment count of %0d", path, ray, record[82:80]);
        return -1;
      end
      if (!known[ray]) begin
        known[ray] = 1'b1;
        fragments[ray] = record[82:80];
        phase_of[ray] = record[85:83];
        left[ray] = 3'd0;
        waiting[ray] = 4'd0;
      end else if (fragments[ray] != record[82:80] || phase_of[ray] != record[85:83]) begin
        $display("ERROR %s: records of ray %0d disagree on count or phase", path, ray);
        return -1;
      end
      slot = int'(left[ray]);
      if (slot >= int'(fragments[ray])) begin
        $display("ERROR %s: ray %0d has more records than fragments", path, ray);
        return -1;
      end
      sums[ray][slot] = record[79:16];
      waiting[ray][slot] = 1'b1;
      left[ray] = left[ray] + 3'd1;
      expected_phase[record[85:83]]++;
      count++;
    end
    if (count == MAX_EXP) begin
      $display("ERROR %s: no end record", path);
      return -1;
    end

    for (int r = 0; r < 65536; r++) begin
      if (known[r] && left[r] != fragments[r]) begin
        $display("ERROR %s: ray %0d has %0d of %0d records", path, r, left[r], fragments[r]);
        return -1;
      end
    end
    return count;
  endfunction

  function automatic bit is_known(input logic [15:0] ray);
    return known[ray];
  endfunction

  function automatic bit is_outstanding(input logic [15:0] ray);
    return accepted[ray] && !dropped[ray] && left[ray] != 0;
  endfunction

  function automatic int fragments_of(input logic [15:0] ray);
    return known[ray] ? int'(fragments[ray]) : 0;
  endfunction

  function automatic int phase_of_ray(input logic [15:0] ray);
    return known[ray] ? int'(phase_of[ray]) : -1;
  endfunction

  function automatic bit is_done(input logic [15:0] ray);
    return accepted[ray] && (dropped[ray] || left[ray] == 0);
  endfunction

  // cycle of the response that carried last, -1 if none came
  function automatic longint answered_cycle(input logic [15:0] ray);
    return accepted[ray] && !dropped[ray] && left[ray] == 0 ? answered_at[ray] : -1;
  endfunction

  function automatic void accept(input logic [15:0] ray, input int lane);
    if (!accepted[ray] && known[ray]) begin
      in_flight++;
    end
    accepted[ray] = 1'b1;
  endfunction

  function automatic int outstanding_rays();
    return in_flight;
  endfunction

  function automatic void list_outstanding(input int phase, input int limit);
    int shown = 0;
    for (int r = 0; r < 65536 && shown < limit; r++) begin
      if (known[r] && !dropped[r] && left[r] != 0 && int'(phase_of[r]) == phase) begin
        $display("  ray %0d: %0d of %0d fragments missing%s", r, left[r], fragments[r],
                 accepted[r] ? "" : ", request not accepted");
        shown++;
      end
    end
  endfunction

  // The phase's requests are sent again once all are answered.
  function automatic void rearm(input int phase);
    for (int r = 0; r < 65536; r++) begin
      if (known[r] && int'(phase_of[r]) == phase) begin
        accepted[r] = 1'b0;
        dropped[r] = 1'b0;
        left[r] = fragments[r];
        waiting[r] = 4'((5'd1 << fragments[r]) - 5'd1);
      end
    end
    received_phase[phase] = 0;
    dropped_phase[phase] = 0;
  endfunction

  // A request that a sequence leaves out is never sent, so none of its
  // responses is waited for.
  function automatic void forgo(input logic [15:0] ray);
    if (known[ray] && !accepted[ray]) begin
      accepted[ray] = 1'b1;
      dropped[ray] = 1'b1;
      dropped_phase[phase_of[ray]] += int'(left[ray]);
    end
  endfunction

  // A reset drops every request in flight.
  function automatic int drop_in_flight();
    int count = 0;
    for (int r = 0; r < 65536; r++) begin
      if (known[r] && accepted[r] && !dropped[r] && left[r] != 0) begin
        dropped[r] = 1'b1;
        dropped_phase[phase_of[r]] += int'(left[r]);
        count++;
      end
    end
    in_flight = 0;
    return count;
  endfunction

  task automatic check(input int lane, input logic [RSP_W-1:0] data);
    logic [15:0] ray;
    logic [63:0] value;
    int match;
    string wanted;

    ray = data[15:0];
    value = data[79:16];

    if (!known[ray]) begin
      report($sformatf("lane %0d: response for ray %0d, which has no request in the case", lane, ray));
      return;
    end
    if (!accepted[ray]) begin
      report($sformatf("lane %0d: response for ray %0d before its request was accepted", lane, ray));
      return;
    end
    if (dropped[ray]) begin
      report($sformatf("lane %0d: response for ray %0d, whose request was dropped by a reset", lane, ray));
      return;
    end
    if (left[ray] == 0) begin
      report($sformatf("lane %0d: extra response for ray %0d, all %0d fragments already seen (sums %h)",
                       lane, ray, fragments[ray], value));
      return;
    end

    match = -1;
    for (int slot = 0; slot < 4; slot++) begin
      if (match < 0 && waiting[ray][slot] && sums[ray][slot] == value) begin
        match = slot;
      end
    end
    if (match < 0) begin
      wanted = "";
      for (int slot = 0; slot < 4; slot++) begin
        if (waiting[ray][slot]) begin
          wanted = {wanted, $sformatf(" %h", sums[ray][slot])};
        end
      end
      report($sformatf("lane %0d: ray %0d sums a%0d b%0d g%0d r%0d (%h) match no expected fragment; waiting for (alpha blue green red):%s",
                       lane, ray, value[63:48], value[47:32], value[31:16], value[15:0], value, wanted));
      return;
    end

    waiting[ray][match] = 1'b0;
    left[ray] = left[ray] - 3'd1;
    received++;
    received_phase[phase_of[ray]]++;
    if (left[ray] == 0) begin
      in_flight--;
      answered_at[ray] = cycle;
    end

    if (data[80] !== (left[ray] == 0)) begin
      report($sformatf("lane %0d: ray %0d fragment %0d of %0d has last = %b", lane, ray,
                       fragments[ray] - left[ray], fragments[ray], data[80]));
    end
  endtask

  initial begin
    errors = 0;
    received = 0;
    in_flight = 0;
    foreach (received_phase[p]) begin
      received_phase[p] = 0;
      dropped_phase[p] = 0;
    end
  end

  // Lane 0 first: when both lanes carry the last two fragments of one ray,
  // only lane 1 may carry last. Nothing is judged before the power-up reset
  // has been released, because the outputs are not defined until it acts.
  always @(posedge clk) begin
    cycle++;
    if (armed && rsp0_valid === 1'b1) begin
      check(0, rsp0_data);
    end
    if (armed && rsp1_valid === 1'b1) begin
      check(1, rsp1_data);
    end
    if (rst_n === 1'b1 && rst_prev !== 1'b1) begin
      void'(drop_in_flight());
      armed = 1'b1;
    end
    rst_prev = rst_n;
  end

endmodule
