// L2 model for the testbench: answers line requests out of order after a random latency
`timescale 1ns/1ps

module txc_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [33:0]  l2_req_addr,
  input  logic [1:0]   l2_req_id,
  output logic         l2_fill_valid,
  output logic [1:0]   l2_fill_id,
  output logic [511:0] l2_fill_data,

  input  logic [3:0]   generation,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  int           hold_cycles,

  output int           outstanding,
  output int           requests,
  output int           fills,
  output int           passed_fills,
  output int           epoch_requests,
  output int           epoch_dropped,
  output int           errors
);

  // Held below the 512-cycle drain, queueing of fills included, so that
  // every fill of a miss made before a reset lands inside the drain.
  localparam int LATENCY_LIMIT = 496;

  // Edges after the release of rst_n: a fill is dropped and counted from R3
  // on, and taken from R514 on if its bank waits for it.
  localparam int FIRST_DROPPED_EDGE = 3;
  localparam int FIRST_TAKEN_EDGE = 514;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // data of every fill that nothing asked for, from a line no test uses
  localparam logic [27:0] STRAY_LINE = 28'hA5A_5A5A;

  typedef struct {
    longint       due;
    longint       taken;
    logic [1:0]   id;
    logic [27:0]  line;
    logic [3:0]   generation;
    int           epoch;
    bit           asked;
    bit           held;
    int           at_edge;
  } fill_t;

  fill_t pending [$];
  bit    busy [4];
  longint cycle = 0;
  bit    armed = 1'b0;
  bit    releasing = 1'b0;
  int    edges_in_reset = 0;
  int    edges_out_of_reset = 0;
  int    epoch = 0;
  bit    freed = 1'b0;
  logic [1:0] freed_id;

  // set by the test sequence: requests taken from now on wait for a release
  bit    hold_new = 1'b0;

  // Set by the test sequence while no bank can miss: a fill that nothing
  // asked for goes out in every cycle in which no request is pending.
  bit    stray_fills = 1'b0;
  logic [1:0] stray_id = 2'd0;
  // With a bank set here the fills that nothing asked for all carry its id
  // and also go out while requests are pending, so that bank must never miss.
  int    stray_only = -1;

  // the fill on the port, classified at the edge that samples it
  bit    fill_asked;
  int    fill_epoch;

  // Fetch history since the last reset or invalidate, per bank. A bank may
  // fetch a line again only after another line of the same set has been
  // fetched, and only once five lines of that set have been fetched, because
  // four ways must be full before a line is evicted.
  longint fetch_number = 0;
  longint last_fetch [bit [29:0]];
  longint last_in_set [bit [7:0]];
  int     lines_in_set [bit [7:0]];
  int     epoch_ids [$];

  logic        held_valid = 1'b0;
  logic [33:0] held_addr;
  logic [1:0]  held_id;

  // Generation 15 is all ones, for the largest channel sums
  function automatic logic [7:0] memory_byte(input logic [33:0] address, input logic [3:0] gen);
    logic [31:0] product;
    if (gen == 4'hF) begin
      return 8'hFF;
    end
    product = (address[31:0] ^ {20'd0, gen, 8'd0}) * 32'h9E3779B1;
    return product[23:16];
  endfunction

  function automatic logic [511:0] line_data(input logic [27:0] line, input logic [3:0] gen);
    logic [511:0] data;
    for (int o = 0; o < 64; o++) begin
      data[8*o +: 8] = memory_byte({line, 6'd0} + 34'(o), gen);
    end
    return data;
  endfunction

  function automatic void report(input string message);
    errors++;
    $display("ERROR %0t L2: %s", $realtime, message);
  endfunction

  // controls for the test sequences, called between clock edges

  function automatic int held_count();
    int count = 0;
    foreach (pending[i]) begin
      count += int'(pending[i].held);
    end
    return count;
  endfunction

  function automatic longint held_taken();
    foreach (pending[i]) begin
      if (pending[i].held) begin
        return pending[i].taken;
      end
    end
    return -1;
  endfunction

  // held fills go out one per cycle from the next edge on
  function automatic void release_held();
    foreach (pending[i]) begin
      if (pending[i].held) begin
        pending[i].held = 1'b0;
        pending[i].due = cycle;
      end
    end
  endfunction

  // the edge that samples a held fill, in the numbering of cycle
  function automatic void release_held_at(input longint edge_number);
    foreach (pending[i]) begin
      if (pending[i].held) begin
        pending[i].held = 1'b0;
        pending[i].due = edge_number - 1;
      end
    end
  endfunction

  // a held fill sampled at edge R(edge_number) after the release of rst_n
  function automatic void release_held_after_reset(input int edge_number);
    foreach (pending[i]) begin
      if (pending[i].held) begin
        pending[i].held = 1'b0;
        pending[i].at_edge = edge_number;
      end
    end
  endfunction

  // a fill that no request asked for, sampled at edge R(edge_number)
  function automatic void inject_after_reset(input logic [1:0] id, input int edge_number);
    fill_t entry;
    entry.due = NEVER;
    entry.taken = cycle;
    entry.id = id;
    entry.line = STRAY_LINE;
    entry.generation = generation;
    entry.epoch = epoch;
    entry.asked = 1'b0;
    entry.held = 1'b0;
    entry.at_edge = edge_number;
    pending.push_back(entry);
  endfunction

  function automatic void forget_fetches();
    last_fetch.delete();
    last_in_set.delete();
    lines_in_set.delete();
  endfunction

  function automatic int epoch_id(input int index);
    return index < epoch_ids.size() ? epoch_ids[index] : -1;
  endfunction

  function automatic void note_fetch(input logic [1:0] id, input logic [27:0] line);
    bit [29:0] key;
    bit [7:0] set_key;
    key = {id, line};
    set_key = {id, line[5:0]};
    if (!lines_in_set.exists(set_key)) begin
      lines_in_set[set_key] = 0;
      last_in_set[set_key] = 0;
    end
    if (last_fetch.exists(key)) begin
      if (lines_in_set[set_key] < 5 || last_in_set[set_key] <= last_fetch[key]) begin
        report($sformatf("bank %0d fetches line 0x%0h again with %0d lines of set %0d fetched%s",
                         id, line, lines_in_set[set_key], line[5:0],
                         last_in_set[set_key] <= last_fetch[key] ? ", none since its last fetch" : ""));
      end
    end else begin
      lines_in_set[set_key]++;
    end
    fetch_number++;
    last_fetch[key] = fetch_number;
    last_in_set[set_key] = fetch_number;
  endfunction

  initial begin
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_data = '0;
    busy = '{4{1'b0}};
    outstanding = 0;
    requests = 0;
    fills = 0;
    passed_fills = 0;
    epoch_requests = 0;
    epoch_dropped = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    int latency;
    int pick;
    fill_t entry;

    cycle++;
    edges_in_reset = (rst_n === 1'b1) ? 0 : edges_in_reset + 1;

    // Counts since the last reset, as the cache's counters keep them. A
    // fill in the first two edges after the release is ignored, one in the
    // drain is dropped, and later one is taken only for its own request.
    if (rst_n !== 1'b1) begin
      if (edges_out_of_reset > 0 || epoch == 0) begin
        epoch++;
      end
      edges_out_of_reset = 0;
      epoch_requests = 0;
      epoch_dropped = 0;
      epoch_ids.delete();
      forget_fetches();
    end else begin
      edges_out_of_reset++;
      if (l2_fill_valid === 1'b1 && edges_out_of_reset >= FIRST_DROPPED_EDGE &&
          (edges_out_of_reset < FIRST_TAKEN_EDGE || !fill_asked || fill_epoch != epoch)) begin
        epoch_dropped++;
      end
    end

    // request handshake and protocol
    if (!armed || rst_n !== 1'b1) begin
      // a reset may withdraw a waiting request
    end else if (held_valid && l2_req_valid !== 1'b1) begin
      report("l2_req_valid dropped before l2_req_ready");
    end else if (held_valid && (l2_req_addr !== held_addr || l2_req_id !== held_id)) begin
      report($sformatf("request changed while waiting: addr 0x%0h id %0d, was 0x%0h id %0d",
                       l2_req_addr, l2_req_id, held_addr, held_id));
    end

    if (armed && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      requests++;
      if (rst_n === 1'b1) begin
        epoch_requests++;
        epoch_ids.push_back(int'(l2_req_id));
        note_fetch(l2_req_id, l2_req_addr[33:6]);
      end
      if (rst_n !== 1'b1 && edges_in_reset > 1) begin
        report($sformatf("request taken at edge E%0d of a reset", edges_in_reset));
      end
      if (l2_req_addr[5:0] !== 6'd0) begin
        report($sformatf("request address 0x%0h is not a line address", l2_req_addr));
      end
      if (busy[l2_req_id]) begin
        report($sformatf("second request with id %0d while one is outstanding (addr 0x%0h)",
                         l2_req_id, l2_req_addr));
      end
      latency = latency_min;
      if (latency_max > latency_min) begin
        latency += $urandom_range(latency_max - latency_min);
      end
      if (latency > LATENCY_LIMIT) begin
        latency = LATENCY_LIMIT;
      end
      busy[l2_req_id] = 1'b1;
      entry.due = hold_new ? NEVER : cycle + latency;
      entry.taken = cycle;
      entry.id = l2_req_id;
      entry.line = l2_req_addr[33:6];
      entry.generation = generation;
      entry.epoch = epoch;
      entry.asked = 1'b1;
      entry.held = hold_new;
      entry.at_edge = 0;
      pending.push_back(entry);
      held_valid <= 1'b0;
    end else begin
      held_valid <= armed && rst_n === 1'b1 && l2_req_valid === 1'b1;
    end
    held_addr <= l2_req_addr;
    held_id <= l2_req_id;

    // An id is free again only after the edge that takes its fill in, so a
    // request made before the cache saw the fill is still caught.
    if (freed) begin
      busy[freed_id] = 1'b0;
      freed = 1'b0;
    end

    // Ready is held high in a later reset, so that a request made in reset
    // would be taken. It stays low until the power-up reset is released.
    armed = armed || rst_n === 1'b1;
    l2_req_ready <= armed && (rst_n !== 1'b1 || $urandom_range(99) < ready_percent);

    // fills due at an edge after the release of rst_n
    foreach (pending[i]) begin
      if (pending[i].at_edge > 0 && rst_n === 1'b1 && edges_out_of_reset == pending[i].at_edge - 1) begin
        pending[i].at_edge = 0;
        pending[i].due = cycle;
      end
    end

    // One fill per cycle, the earliest due first. With hold_cycles set, fills
    // are held until every bank has a miss outstanding or the oldest has
    // waited that long, and then all go out back to back in random order, so
    // that several banks replay at once.
    pick = -1;
    if (hold_cycles == 0) begin
      foreach (pending[i]) begin
        if (pending[i].due <= cycle && (pick < 0 || pending[i].due < pending[pick].due)) begin
          pick = i;
        end
      end
    end else begin
      if (pending.size() == 4 || (pending.size() > 0 && cycle - pending[0].taken >= hold_cycles && !pending[0].held)) begin
        releasing = 1'b1;
      end
      if (releasing && pending.size() > 0) begin
        pick = $urandom_range(pending.size() - 1);
        if (pending[pick].held) begin
          pick = -1;
        end
      end
      if (pending.size() <= 1) begin
        releasing = 1'b0;
      end
    end
    if (pick < 0 && stray_fills && (pending.size() == 0 || stray_only >= 0)) begin
      fills++;
      fill_asked = 1'b0;
      fill_epoch = epoch;
      l2_fill_valid <= 1'b1;
      l2_fill_id <= stray_only >= 0 ? 2'(stray_only) : stray_id;
      l2_fill_data <= line_data(STRAY_LINE, generation);
      stray_id <= stray_id + 2'd1;
    end else if (pick >= 0) begin
      // a fill that overtakes an older request
      if (pick > 0) begin
        passed_fills++;
      end
      entry = pending[pick];
      pending.delete(pick);
      if (entry.asked) begin
        freed = 1'b1;
        freed_id = entry.id;
      end
      fills++;
      fill_asked = entry.asked;
      fill_epoch = entry.epoch;
      l2_fill_valid <= 1'b1;
      l2_fill_id <= entry.id;
      l2_fill_data <= line_data(entry.line, entry.generation);
    end else begin
      l2_fill_valid <= 1'b0;
    end

    outstanding <= pending.size();
  end

endmodule
