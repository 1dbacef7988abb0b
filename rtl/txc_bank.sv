// Cache bank partition: four-way 16 KB cache with tag lookup, miss and replay,
// data array and bilinear filter. Every port is registered inside, and the
// bank's own reset is the port register of rst_n. Entries wait in the input
// queue until they hit, flow one per cycle through tag read, compare, data
// read, select, weight and sum, and leave through the output queue on landing
// credits.
module txc_bank
  import txc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  flush_valid,
  input  logic [LINE_W-1:0]     flush_line,
  input  logic [ENTRY_W-1:0]    flush_entry,
  output logic                  flush_credit,

  output logic                  miss_valid,
  output logic [LINE_W-1:0]     miss_line,
  input  logic                  fill_valid,
  input  logic [FILL_W-1:0]     fill_data,

  output logic                  rsp_valid,
  output logic [BANK_RSP_W-1:0] rsp_data,
  input  logic                  rsp_credit,

  input  logic                  inval_req,
  output logic                  inval_done,
  output logic                  busy
);

  // Entry bits above 45 are zero
  localparam int USED_W = 46;

  // Chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // Reset port register
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // Input port registers
  logic                port_flush_valid;
  logic [LINE_W-1:0]   port_flush_line;
  logic [USED_W-1:0]   port_flush_entry;
  logic                port_fill_valid;
  logic [FILL_W-1:0]   port_fill_data;
  logic                port_rsp_credit;
  logic                port_inval;
  logic                unused_entry;

  assign unused_entry = ^flush_entry[ENTRY_W-1:USED_W];

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      port_flush_valid <= 1'b0;
      port_fill_valid <= 1'b0;
      port_rsp_credit <= 1'b0;
      port_inval <= 1'b0;
    end else begin
      port_flush_valid <= flush_valid;
      port_fill_valid <= fill_valid;
      port_rsp_credit <= rsp_credit;
      port_inval <= inval_req;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      port_flush_line <= flush_line;
      port_flush_entry <= flush_entry[USED_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      port_fill_data <= fill_data;
    end
  end

  // Input queue
  logic              issue_enable;
  logic              issue;
  logic [5:0]        issue_set;
  logic [LINE_W-1:0] issue_line;
  logic [USED_W-1:0] issue_entry;
  logic              commit;
  logic              kill;
  logic              queue_holding;

  txc_bank_in_queue #(
    .ENTRY_BITS (USED_W)
  ) u_in_queue (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .push         (port_flush_valid),
    .push_line    (port_flush_line),
    .push_entry   (port_flush_entry),
    .issue_enable (issue_enable),
    .issue        (issue),
    .issue_set    (issue_set),
    .issue_line   (issue_line),
    .issue_entry  (issue_entry),
    .commit       (commit),
    .rewind       (kill),
    .holding      (queue_holding)
  );

  // Tag lookup and compare
  logic              lookup_valid;
  logic              compare_valid;
  logic              compare_hit;
  logic [1:0]        compare_way;
  logic [LINE_W-1:0] compare_line;
  logic [USED_W-1:0] compare_entry;
  logic [1:0]        victim_way;
  logic              fill_write;
  logic [1:0]        fill_way;

  txc_tag u_tag (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .issue         (issue),
    .issue_set     (issue_set),
    .issue_line    (issue_line),
    .issue_entry   (issue_entry),
    .kill          (kill),
    .lookup_valid  (lookup_valid),
    .commit        (commit),
    .compare_valid (compare_valid),
    .compare_hit   (compare_hit),
    .compare_way   (compare_way),
    .compare_line  (compare_line),
    .compare_entry (compare_entry),
    .victim_way    (victim_way),
    .fill_write    (fill_write),
    .fill_line     (miss_line),
    .fill_way      (fill_way),
    .invalidate    (port_inval)
  );

  // Miss and replay
  logic       room;
  logic [1:0] cancel_count;
  logic       miss_pending;

  txc_miss u_miss (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .lookup_valid  (lookup_valid),
    .compare_valid (compare_valid),
    .compare_hit   (compare_hit),
    .compare_line  (compare_line),
    .victim_way    (victim_way),
    .room          (room),
    .issue_enable  (issue_enable),
    .kill          (kill),
    .cancel_count  (cancel_count),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .fill_valid    (port_fill_valid),
    .fill_write    (fill_write),
    .fill_way      (fill_way),
    .pending       (miss_pending)
  );

  // Data array
  logic              hit_valid;
  logic [3:0][127:0] row_data;

  assign hit_valid = compare_valid && compare_hit;

  txc_data u_data (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .read_valid (hit_valid),
    .read_set   (compare_line[5:0]),
    .read_way   (compare_way),
    .read_row   (compare_entry[25:24]),
    .fill_write (fill_write),
    .fill_set   (miss_line[5:0]),
    .fill_way   (fill_way),
    .fill_data  (port_fill_data),
    .row_data   (row_data)
  );

  // Filter
  logic                  result_valid;
  logic [BANK_RSP_W-1:0] result_data;
  logic                  filter_holding;

  txc_filter u_filter (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .hit_valid    (hit_valid),
    .hit_entry    (compare_entry),
    .row_data     (row_data),
    .result_valid (result_valid),
    .result_data  (result_data),
    .holding      (filter_holding)
  );

  // Output queue and response port register
  logic out_holding;

  txc_bank_out_queue u_out_queue (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .issue        (issue),
    .cancel_count (cancel_count),
    .room         (room),
    .credit       (port_rsp_credit),
    .out_valid    (rsp_valid),
    .out_data     (rsp_data),
    .holding      (out_holding)
  );

  // Output port registers
  logic inval_seen;
  logic activity;

  assign activity = port_flush_valid || queue_holding || lookup_valid || compare_valid
                 || filter_holding || out_holding || miss_pending || miss_valid
                 || flush_credit || port_fill_valid || port_rsp_credit;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      flush_credit <= 1'b0;
      inval_seen <= 1'b0;
      inval_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      flush_credit <= commit;
      inval_seen <= port_inval;
      inval_done <= port_inval && !inval_seen;
      busy <= activity;
    end
  end

  // Assertions skip the first 4 ns. A gate-level top that starts from a random
  // state passes its reset on to the bank only at its first clock edges.
  // Invalidate only reaches an idle bank
  a_inval_idle: assert property (@(posedge clk) disable iff (bank_rst_n !== 1'b1 || $time < 4)
    port_inval |-> !activity);

endmodule
