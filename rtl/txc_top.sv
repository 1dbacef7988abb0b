// Top level of the texture LOD cache: two request lanes, binning and flush in
// the spine, four bank partitions and the response, L2 and control units.
// Every bank sees the same number of route registers on each of its paths,
// and each unit runs on its own first-level clock gate or on the free clock.
module txc_top
  import txc_pkg::*;
#(
  parameter int NUM_BINS = 16,
  parameter int ROUTE_STAGES = 1
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req0_valid,
  output logic              req0_ready,
  input  logic [REQ_W-1:0]  req0_data,
  input  logic              req1_valid,
  output logic              req1_ready,
  input  logic [REQ_W-1:0]  req1_data,

  output logic              rsp0_valid,
  output logic [RSP_W-1:0]  rsp0_data,
  output logic              rsp1_valid,
  output logic [RSP_W-1:0]  rsp1_data,

  output logic              l2_req_valid,
  input  logic              l2_req_ready,
  output logic [33:0]       l2_req_addr,
  output logic [1:0]        l2_req_id,
  input  logic              l2_fill_valid,
  input  logic [1:0]        l2_fill_id,
  input  logic [FILL_W-1:0] l2_fill_data,

  input  logic              ctl_req,
  input  logic              ctl_we,
  input  logic [11:0]       ctl_addr,
  input  logic [31:0]       ctl_wdata,
  output logic              ctl_ack,
  output logic [31:0]       ctl_rdata,

  input  logic              scan_en,
  input  logic [19:0]       scan_in,
  output logic [19:0]       scan_out
);

  // Entry bits above 45 are zero and are not routed.
  localparam int USED_W = 46;
  localparam int FLUSH_W = LINE_W + USED_W;

  // reset
  logic rst_sync_n;

  txc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // Each bank's reset pin is driven from its own register, placed beside the
  // pin, so the banks leave reset one cycle after the top.
  logic [3:0] bank_rst_n;

  for (genvar b = 0; b < 4; b++) begin : g_bank_rst_reg
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= rst_sync_n;
    end
  end

  // clock gates
  logic [3:0] bank_clk;
  logic       lanes_clk;
  logic       bins_clk;
  logic       flush_clk;
  logic       rsp_clk;
  logic       l2_clk;

  logic [3:0] flush_chosen;
  logic [3:0] flush_holding;
  logic [3:0] flush_route_busy;
  logic [3:0] flush_credit_route_busy;
  logic [3:0] rsp_route_busy;
  logic [3:0] rsp_credit_route_busy;
  logic [3:0] rsp_path_busy;
  logic [3:0] bank_in_valid;
  logic [3:0] bank_busy;
  logic       inval_active;
  logic [1:0] req_holding;
  logic [2:0] lane_busy_parts;
  logic       lane_busy;
  logic       desc_pending;
  logic       desc_we;
  logic       bin_busy;
  logic       flush_busy;
  logic       flush_idle;
  logic [3:0] land_busy;
  logic       rsp_busy;
  logic       tracker_busy;
  logic       l2_busy;

  txc_clock_ctl u_clock_ctl (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .bank_rst_n       (bank_rst_n),
    .flush_chosen     (flush_chosen),
    .flush_holding    (flush_holding),
    .flush_route_busy (flush_route_busy),
    .rsp_path_busy    (rsp_path_busy),
    .bank_in_valid    (bank_in_valid),
    .bank_busy        (bank_busy),
    .inval_active     (inval_active),
    .req_holding      (req_holding),
    .lane_busy        (lane_busy),
    .desc_pending     (desc_pending),
    .desc_we          (desc_we),
    .bin_busy         (bin_busy),
    .flush_busy       (flush_busy),
    .rsp_route_busy   (rsp_route_busy),
    .rsp_busy         (rsp_busy),
    .tracker_busy     (tracker_busy),
    .l2_busy          (l2_busy),
    .bank_clk         (bank_clk),
    .lanes_clk        (lanes_clk),
    .bins_clk         (bins_clk),
    .flush_clk        (flush_clk),
    .rsp_clk          (rsp_clk),
    .l2_clk           (l2_clk)
  );

  assign lane_busy = |lane_busy_parts;
  assign rsp_path_busy = rsp_route_busy | land_busy | rsp_credit_route_busy;

  // request lanes
  logic [1:0]             req_valid;
  logic [1:0]             req_ready;
  logic [1:0][REQ_W-1:0]  req_data;
  logic [1:0]             req_accepted;
  logic [1:0]             lane_in_valid;
  logic [1:0]             lane_in_ready;
  logic [1:0][REQ_W-1:0]  lane_in_data;

  assign req_valid = {req1_valid, req0_valid};
  assign req_data = {req1_data, req0_data};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];

  logic [DESC_W-1:0] desc_wdata;
  logic [7:0]        desc_addr;

  logic [1:0]              foot_valid;
  logic [1:0]              foot_ready;
  logic [1:0][15:0]        foot_ray;
  logic [1:0][14:0]        foot_x0;
  logic [1:0][14:0]        foot_y0;
  logic [1:0][7:0]         foot_fx;
  logic [1:0][7:0]         foot_fy;
  logic [1:0][3:0]         foot_width_log2;
  logic [1:0][3:0]         foot_height_log2;
  logic [1:0][LINE_W-1:0]  foot_base;

  for (genvar i = 0; i < 2; i++) begin : g_lane
    txc_req_in u_req_in (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (scan_en),
      .req_valid (req_valid[i]),
      .req_ready (req_ready[i]),
      .req_data  (req_data[i]),
      .out_valid (lane_in_valid[i]),
      .out_ready (lane_in_ready[i]),
      .out_data  (lane_in_data[i]),
      .accepted  (req_accepted[i]),
      .holding   (req_holding[i])
    );

    txc_lod u_lod (
      .clk             (lanes_clk),
      .rst_n           (rst_sync_n),
      .in_valid        (lane_in_valid[i]),
      .in_ready        (lane_in_ready[i]),
      .in_data         (lane_in_data[i]),
      .desc_we         (desc_we),
      .desc_addr       (desc_addr),
      .desc_wdata      (desc_wdata),
      .out_valid       (foot_valid[i]),
      .out_ready       (foot_ready[i]),
      .out_ray         (foot_ray[i]),
      .out_x0          (foot_x0[i]),
      .out_y0          (foot_y0[i]),
      .out_fx          (foot_fx[i]),
      .out_fy          (foot_fy[i]),
      .out_width_log2  (foot_width_log2[i]),
      .out_height_log2 (foot_height_log2[i]),
      .out_base        (foot_base[i]),
      .lane_busy       (lane_busy_parts[i])
    );
  end

  // split and fragment tracker
  logic [1:0]               tile_valid;
  logic [1:0]               tile_ready;
  logic [1:0][LINE_W-1:0]   tile_line;
  logic [1:0][1:0]          tile_bank;
  logic [1:0][ENTRY_W-1:0]  tile_entry;
  logic [1:0]               trk_free_valid;
  logic [1:0][TRACK_W-1:0]  trk_free_index;
  logic [1:0]               trk_alloc;
  logic [1:0]               trk_alloc_four;
  logic [1:0]               rel_valid;
  logic [1:0][TRACK_W-1:0]  rel_index;
  logic [1:0]               rel_last;

  txc_split u_split (
    .clk            (lanes_clk),
    .rst_n          (rst_sync_n),
    .in_valid       (foot_valid),
    .in_ready       (foot_ready),
    .in_ray         (foot_ray),
    .in_x0          (foot_x0),
    .in_y0          (foot_y0),
    .in_fx          (foot_fx),
    .in_fy          (foot_fy),
    .in_width_log2  (foot_width_log2),
    .in_height_log2 (foot_height_log2),
    .in_base        (foot_base),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_line      (tile_line),
    .tile_bank      (tile_bank),
    .tile_entry     (tile_entry),
    .trk_free_valid (trk_free_valid),
    .trk_free_index (trk_free_index),
    .trk_alloc      (trk_alloc),
    .trk_alloc_four (trk_alloc_four),
    .lane_busy      (lane_busy_parts[2])
  );

  txc_tracker u_tracker (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .free_valid (trk_free_valid),
    .free_index (trk_free_index),
    .alloc      (trk_alloc),
    .alloc_four (trk_alloc_four),
    .rel_valid  (rel_valid),
    .rel_index  (rel_index),
    .rel_last   (rel_last),
    .busy       (tracker_busy)
  );

  // bins and bin store
  logic [9:0]               timeout;
  logic [1:0]               wr_valid;
  logic [1:0][3:0]          wr_file;
  logic [1:0][6:0]          wr_row;
  logic [1:0][ENTRY_W-1:0]  wr_data;
  logic [3:0]               wbuf_valid;
  logic [3:0][6:0]          wbuf_row;
  logic [1:0]               wr_hold;
  logic [3:0]               cand_valid;
  logic [3:0][3:0]          cand_bin;
  logic [3:0][4:0]          cand_last;
  logic [3:0][3:0]          cand_older;
  logic                     closed_any;
  logic [1:0]               closed_full;
  logic [4:0]               closed_timeout;
  logic                     closed_forced;
  logic [1:0]               take_valid;
  logic [1:0][1:0]          take_bank;
  logic [1:0]               free_valid;
  logic [1:0][3:0]          free_bin;
  logic [1:0][3:0]          send_bin;
  logic [1:0][LINE_W-1:0]   send_line;
  logic [3:0]               rd_enable;
  logic [3:0][6:0]          rd_row;
  logic [3:0][ENTRY_W-1:0]  rd_data;

  txc_bin #(
    .NUM_BINS (NUM_BINS)
  ) u_bin (
    .clk            (bins_clk),
    .rst_n          (rst_sync_n),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_line      (tile_line),
    .tile_bank      (tile_bank),
    .tile_entry     (tile_entry),
    .timeout        (timeout),
    .wr_valid       (wr_valid),
    .wr_file        (wr_file),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_hold        (wr_hold),
    .wbuf_valid     (wbuf_valid),
    .wbuf_row       (wbuf_row),
    .cand_valid     (cand_valid),
    .cand_bin       (cand_bin),
    .cand_last      (cand_last),
    .cand_older     (cand_older),
    .take_valid     (take_valid),
    .take_bank      (take_bank),
    .free_valid     (free_valid),
    .free_bin       (free_bin),
    .send_bin       (send_bin),
    .send_line      (send_line),
    .closed_any     (closed_any),
    .closed_full    (closed_full),
    .closed_timeout (closed_timeout),
    .closed_forced  (closed_forced),
    .bin_busy       (bin_busy)
  );

  txc_bin_store u_bin_store (
    .clk            (bins_clk),
    .rst_n          (rst_sync_n),
    .wr_valid       (wr_valid),
    .wr_file        (wr_file),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_hold        (wr_hold),
    .wbuf_valid     (wbuf_valid),
    .wbuf_row       (wbuf_row),
    .rd_enable      (rd_enable),
    .rd_row         (rd_row),
    .rd_data        (rd_data)
  );

  // flush streams
  logic [3:0]               stream_valid;
  logic [3:0][LINE_W-1:0]   stream_line;
  logic [3:0][ENTRY_W-1:0]  stream_entry;
  logic [3:0]               stream_credit;
  logic                     inval_hold;

  txc_flush u_flush (
    .clk               (flush_clk),
    .rst_n             (rst_sync_n),
    .cand_valid        (cand_valid),
    .cand_bin          (cand_bin),
    .cand_last         (cand_last),
    .cand_older        (cand_older),
    .closed_any        (closed_any),
    .take_valid        (take_valid),
    .take_bank         (take_bank),
    .free_valid        (free_valid),
    .free_bin          (free_bin),
    .send_bin          (send_bin),
    .send_line         (send_line),
    .rd_enable         (rd_enable),
    .rd_row            (rd_row),
    .rd_data           (rd_data),
    .bank_flush_valid  (stream_valid),
    .bank_flush_line   (stream_line),
    .bank_flush_entry  (stream_entry),
    .bank_flush_credit (stream_credit),
    .flush_chosen      (flush_chosen),
    .flush_holding     (flush_holding),
    .inval_hold        (inval_hold),
    .flush_idle        (flush_idle),
    .flush_busy        (flush_busy)
  );

  // route registers, the same number for every bank
  logic [3:0]                   flush_valid;
  logic [3:0][LINE_W-1:0]       flush_line;
  logic [3:0][ENTRY_W-1:0]      flush_entry;
  logic [3:0]                   flush_credit;
  logic [3:0]                   bank_rsp_valid;
  logic [3:0][BANK_RSP_W-1:0]   bank_rsp_data;
  logic [3:0]                   rsp_valid;
  logic [3:0][BANK_RSP_W-1:0]   rsp_data;
  logic [3:0]                   land_credit;
  logic [3:0]                   rsp_credit;

  for (genvar b = 0; b < 4; b++) begin : g_route
    logic       flush_credit_data;
    logic       rsp_credit_data;
    logic       unused_data;
    logic       unused_entry;

    txc_route #(
      .WIDTH  (FLUSH_W),
      .STAGES (ROUTE_STAGES)
    ) u_flush_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (scan_en),
      .in_valid  (stream_valid[b]),
      .in_data   ({stream_line[b], stream_entry[b][USED_W-1:0]}),
      .out_valid (flush_valid[b]),
      .out_data  ({flush_line[b], flush_entry[b][USED_W-1:0]}),
      .busy      (flush_route_busy[b])
    );

    assign flush_entry[b][ENTRY_W-1:USED_W] = '0;
    assign unused_entry = ^stream_entry[b][ENTRY_W-1:USED_W];

    txc_route #(
      .WIDTH  (0),
      .STAGES (ROUTE_STAGES)
    ) u_flush_credit_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (scan_en),
      .in_valid  (flush_credit[b]),
      .in_data   (1'b0),
      .out_valid (stream_credit[b]),
      .out_data  (flush_credit_data),
      .busy      (flush_credit_route_busy[b])
    );

    txc_route #(
      .WIDTH  (BANK_RSP_W),
      .STAGES (ROUTE_STAGES)
    ) u_rsp_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (scan_en),
      .in_valid  (rsp_valid[b]),
      .in_data   (rsp_data[b]),
      .out_valid (bank_rsp_valid[b]),
      .out_data  (bank_rsp_data[b]),
      .busy      (rsp_route_busy[b])
    );

    txc_route #(
      .WIDTH  (0),
      .STAGES (ROUTE_STAGES)
    ) u_rsp_credit_route (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (scan_en),
      .in_valid  (land_credit[b]),
      .in_data   (1'b0),
      .out_valid (rsp_credit[b]),
      .out_data  (rsp_credit_data),
      .busy      (rsp_credit_route_busy[b])
    );

    assign unused_data = flush_credit_data ^ rsp_credit_data;
  end

  // banks
  logic [3:0]               miss_valid;
  logic [3:0][LINE_W-1:0]   miss_line;
  logic [3:0]               fill_valid;
  logic [FILL_W-1:0]        fill_data_north;
  logic [FILL_W-1:0]        fill_data_south;
  logic                     bank_inval_req;
  logic [3:0]               bank_inval_done;

  assign bank_in_valid = flush_valid | rsp_credit | fill_valid;

  txc_bank u_bank0 (
    .clk          (bank_clk[0]),
    .rst_n        (bank_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .flush_valid  (flush_valid[0]),
    .flush_line   (flush_line[0]),
    .flush_entry  (flush_entry[0]),
    .flush_credit (flush_credit[0]),
    .miss_valid   (miss_valid[0]),
    .miss_line    (miss_line[0]),
    .fill_valid   (fill_valid[0]),
    .fill_data    (fill_data_north),
    .rsp_valid    (rsp_valid[0]),
    .rsp_data     (rsp_data[0]),
    .rsp_credit   (rsp_credit[0]),
    .inval_req    (bank_inval_req),
    .inval_done   (bank_inval_done[0]),
    .busy         (bank_busy[0])
  );

  txc_bank u_bank1 (
    .clk          (bank_clk[1]),
    .rst_n        (bank_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .flush_valid  (flush_valid[1]),
    .flush_line   (flush_line[1]),
    .flush_entry  (flush_entry[1]),
    .flush_credit (flush_credit[1]),
    .miss_valid   (miss_valid[1]),
    .miss_line    (miss_line[1]),
    .fill_valid   (fill_valid[1]),
    .fill_data    (fill_data_south),
    .rsp_valid    (rsp_valid[1]),
    .rsp_data     (rsp_data[1]),
    .rsp_credit   (rsp_credit[1]),
    .inval_req    (bank_inval_req),
    .inval_done   (bank_inval_done[1]),
    .busy         (bank_busy[1])
  );

  txc_bank u_bank2 (
    .clk          (bank_clk[2]),
    .rst_n        (bank_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .flush_valid  (flush_valid[2]),
    .flush_line   (flush_line[2]),
    .flush_entry  (flush_entry[2]),
    .flush_credit (flush_credit[2]),
    .miss_valid   (miss_valid[2]),
    .miss_line    (miss_line[2]),
    .fill_valid   (fill_valid[2]),
    .fill_data    (fill_data_north),
    .rsp_valid    (rsp_valid[2]),
    .rsp_data     (rsp_data[2]),
    .rsp_credit   (rsp_credit[2]),
    .inval_req    (bank_inval_req),
    .inval_done   (bank_inval_done[2]),
    .busy         (bank_busy[2])
  );

  txc_bank u_bank3 (
    .clk          (bank_clk[3]),
    .rst_n        (bank_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .flush_valid  (flush_valid[3]),
    .flush_line   (flush_line[3]),
    .flush_entry  (flush_entry[3]),
    .flush_credit (flush_credit[3]),
    .miss_valid   (miss_valid[3]),
    .miss_line    (miss_line[3]),
    .fill_valid   (fill_valid[3]),
    .fill_data    (fill_data_south),
    .rsp_valid    (rsp_valid[3]),
    .rsp_data     (rsp_data[3]),
    .rsp_credit   (rsp_credit[3]),
    .inval_req    (bank_inval_req),
    .inval_done   (bank_inval_done[3]),
    .busy         (bank_busy[3])
  );

  // The top's own chains are stitched in the layout.
  logic unused_scan;

  assign unused_scan = ^scan_in[19:16];
  assign scan_out[19:16] = '0;

  // response lanes
  logic [1:0] rsp_count;

  txc_rsp u_rsp (
    .clk             (rsp_clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_credit (land_credit),
    .rsp0_valid      (rsp0_valid),
    .rsp0_data       (rsp0_data),
    .rsp1_valid      (rsp1_valid),
    .rsp1_data       (rsp1_data),
    .rel_valid       (rel_valid),
    .rel_index       (rel_index),
    .rel_last        (rel_last),
    .rsp_count       (rsp_count),
    .land_busy       (land_busy),
    .rsp_busy        (rsp_busy)
  );

  // L2 port
  logic l2_req_count;
  logic fill_drop_count;
  logic l2_draining;

  txc_l2 u_l2 (
    .clk             (l2_clk),
    .free_clk        (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .bank_miss_valid (miss_valid),
    .bank_miss_line  (miss_line),
    .bank_fill_valid (fill_valid),
    .fill_data_north (fill_data_north),
    .fill_data_south (fill_data_south),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data),
    .l2_req_count    (l2_req_count),
    .fill_drop_count (fill_drop_count),
    .draining        (l2_draining),
    .l2_busy         (l2_busy)
  );

  // control port
  logic path_busy;

  assign path_busy = (|flush_route_busy) | (|flush_credit_route_busy) | (|rsp_route_busy) | (|rsp_credit_route_busy) | (|land_busy);

  txc_ctl u_ctl (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .ctl_req         (ctl_req),
    .ctl_we          (ctl_we),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .desc_we         (desc_we),
    .desc_addr       (desc_addr),
    .desc_wdata      (desc_wdata),
    .desc_pending    (desc_pending),
    .timeout         (timeout),
    .inval_hold      (inval_hold),
    .bank_inval_req  (bank_inval_req),
    .inval_active    (inval_active),
    .flush_idle      (flush_idle),
    .path_busy       (path_busy),
    .bank_busy       (bank_busy),
    .bank_inval_done (bank_inval_done),
    .req_accepted    (req_accepted),
    .rsp_count       (rsp_count),
    .l2_req_count    (l2_req_count),
    .fill_drop_count (fill_drop_count),
    .l2_draining     (l2_draining),
    .bin_busy        (bin_busy),
    .flush_busy      (flush_busy),
    .closed_full     (closed_full),
    .closed_timeout  (closed_timeout),
    .closed_forced   (closed_forced)
  );

endmodule
