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
  output int           errors
);

  // Held below the 512-cycle drain, queueing of fills included, so that
  // every fill of a miss made before a reset lands inside the drain.
  localparam int LATENCY_LIMIT = 496;

  typedef struct {
    longint       due;
    longint       taken;
    logic [1:0]   id;
    logic [27:0]  line;
    logic [3:0]   generation;
  } fill_t;

  fill_t pending [$];
  bit    busy [4];
  longint cycle = 0;
  bit    armed = 1'b0;
  bit    releasing = 1'b0;
  int    edges_in_reset = 0;
  bit    freed = 1'b0;
  logic [1:0] freed_id;

  logic        held_valid = 1'b0;
  logic [33:0] held_addr;
  logic [1:0]  held_id;

  function automatic logic [7:0] memory_byte(input logic [33:0] address, input logic [3:0] gen);
    logic [31:0] product;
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

  task automatic report(input string message);
    errors++;
    $display("ERROR %0t L2: %s", $realtime, message);
  endtask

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
    errors = 0;
  end

  always @(posedge clk) begin
    int latency;
    int pick;
    fill_t entry;

    cycle++;
    edges_in_reset = (rst_n === 1'b1) ? 0 : edges_in_reset + 1;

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
      entry.due = cycle + latency;
      entry.taken = cycle;
      entry.id = l2_req_id;
      entry.line = l2_req_addr[33:6];
      entry.generation = generation;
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
      if (pending.size() == 4 || (pending.size() > 0 && cycle - pending[0].taken >= hold_cycles)) begin
        releasing = 1'b1;
      end
      if (releasing && pending.size() > 0) begin
        pick = $urandom_range(pending.size() - 1);
      end
      if (pending.size() <= 1) begin
        releasing = 1'b0;
      end
    end
    if (pick >= 0) begin
      // a fill that overtakes an older request
      if (pick > 0) begin
        passed_fills++;
      end
      entry = pending[pick];
      pending.delete(pick);
      freed = 1'b1;
      freed_id = entry.id;
      fills++;
      l2_fill_valid <= 1'b1;
      l2_fill_id <= entry.id;
      l2_fill_data <= line_data(entry.line, entry.generation);
    end else begin
      l2_fill_valid <= 1'b0;
    end

    outstanding <= pending.size();
  end

endmodule
