// Tag lookup of the bank: four tag SRAMs (one per way), the valid bits and a
// three-bit tree pseudo-LRU per set. An issued entry reads all four tags at its
// set, is compared in the next cycle and lands in the compare register with its
// hit way and the victim way of its set. A hit that is not killed by an older
// miss commits there and updates the LRU.
module txc_tag
  import txc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              issue,
  input  logic [5:0]        issue_set,
  input  logic [LINE_W-1:0] issue_line,
  input  logic [45:0]       issue_entry,

  input  logic              kill,
  output logic              lookup_valid,
  output logic              commit,

  output logic              compare_valid,
  output logic              compare_hit,
  output logic [1:0]        compare_way,
  output logic [LINE_W-1:0] compare_line,
  output logic [45:0]       compare_entry,
  output logic [1:0]        victim_way,

  input  logic              fill_write,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [1:0]        fill_way,

  input  logic              invalidate
);

  logic [63:0][3:0] valid;
  logic [63:0][2:0] lru;

  // Tag SRAMs
  logic [3:0][27:0] tag_data;
  logic [5:0]       tag_addr;

  assign tag_addr = fill_write ? fill_line[5:0] : issue_set;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic fill_this_way;

    assign fill_this_way = fill_write && fill_way == 2'(w);

    txc_sram_tag u_sram (
      .clk    (clk),
      .enable (issue || fill_this_way),
      .write  (fill_this_way),
      .addr   (tag_addr),
      .wdata  ({6'd0, fill_line[LINE_W-1:6]}),
      .rdata  (tag_data[w])
    );
  end

  // Lookup stage beside the tag SRAM output. The set's valid bits are read at
  // issue to shorten the compare, which is safe because no fill or invalidate
  // can fall between an issue and its compare.
  logic [LINE_W-1:0] lookup_line;
  logic [45:0]       lookup_entry;
  logic [3:0]        lookup_valid_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lookup_line <= issue_line;
      lookup_entry <= issue_entry;
      lookup_valid_ways <= valid[issue_set];
    end
  end

  // Compare
  logic [5:0] lookup_set;
  logic [2:0] lookup_lru;
  logic [3:0] way_hit;
  logic       hit;
  logic [1:0] hit_way;

  assign lookup_set = lookup_line[5:0];
  assign lookup_lru = lru[lookup_set];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = lookup_valid_ways[w] && tag_data[w][21:0] == lookup_line[LINE_W-1:6];
    end
  end

  assign hit = |way_hit;
  assign hit_way = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};
  assign commit = lookup_valid && hit && !kill;

  // Victim: lowest invalid way, else the LRU way
  logic [1:0] victim_next;

  always_comb begin
    if (!lookup_valid_ways[0]) begin
      victim_next = 2'd0;
    end else if (!lookup_valid_ways[1]) begin
      victim_next = 2'd1;
    end else if (!lookup_valid_ways[2]) begin
      victim_next = 2'd2;
    end else if (!lookup_valid_ways[3]) begin
      victim_next = 2'd3;
    end else if (lookup_lru[0]) begin
      victim_next = {1'b1, lookup_lru[2]};
    end else begin
      victim_next = {1'b0, lookup_lru[1]};
    end
  end

  // Compare register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      compare_hit <= hit;
      compare_way <= hit_way;
      compare_line <= lookup_line;
      compare_entry <= lookup_entry;
      victim_way <= victim_next;
    end
  end

  // Pseudo-LRU, bit 0 picks the half and bits 1 and 2 the way in it
  logic [2:0] lru_next;

  always_comb begin
    lru_next = lookup_lru;
    lru_next[0] = !hit_way[1];
    if (hit_way[1]) begin
      lru_next[2] = !hit_way[0];
    end else begin
      lru_next[1] = !hit_way[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (commit) begin
      lru[lookup_set] <= lru_next;
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid <= '0;
    end else if (fill_write) begin
      valid[fill_line[5:0]][fill_way] <= 1'b1;
    end
  end

  // Assertions skip the first 4 ns. A gate-level top that starts from a random
  // state passes its reset on to the bank only at its first clock edges.
  // A line sits in one way at most, and the port serves one access
  a_one_way: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    lookup_valid |-> $onehot0(way_hit));
  a_fill_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    !(fill_write && issue));
  a_issue_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
    issue |-> issue_set == issue_line[5:0]);

endmodule
