// Split unit of both lanes. Each lane holds one footprint, with its tile
// coordinates and row offsets worked out when it is loaded, and issues its one,
// two or four tile requests on consecutive cycles in the order (x0, y0),
// (x1, y0), (x0, y1), (x1, y1). The first tile of a split request takes the
// tracker entry on offer, and the later ones reuse its index. Tile requests
// leave through a register with a spare entry, so the footprint stage sees a
// ready from a flop.
module txc_split
  import txc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    in_valid,
  output logic [1:0]                    in_ready,
  input  logic [1:0][15:0]              in_ray,
  input  logic [1:0][14:0]              in_x0,
  input  logic [1:0][14:0]              in_y0,
  input  logic [1:0][7:0]               in_fx,
  input  logic [1:0][7:0]               in_fy,
  input  logic [1:0][3:0]               in_width_log2,
  input  logic [1:0][3:0]               in_height_log2,
  input  logic [1:0][LINE_W-1:0]        in_base,

  output logic [1:0]                    tile_valid,
  input  logic [1:0]                    tile_ready,
  output logic [1:0][LINE_W-1:0]        tile_line,
  output logic [1:0][1:0]               tile_bank,
  output logic [1:0][ENTRY_W-1:0]       tile_entry,

  input  logic [1:0]                    trk_free_valid,
  input  logic [1:0][TRACK_W-1:0]       trk_free_index,
  output logic [1:0]                    trk_alloc,
  output logic [1:0]                    trk_alloc_four,

  output logic                          lane_busy
);

  // Entry bits above 45 are zero and are not registered.
  localparam int USED_W = 46;
  localparam int TILE_W = LINE_W + 2 + USED_W;

  // Bank of a tile, so that a 2x2 group of tiles covers all four banks
  function automatic logic [1:0] tile_bank_of(input logic [1:0] tx, input logic [1:0] ty);
    tile_bank_of = {ty[0] ^ tx[1], tx[0] ^ ty[1]};
  endfunction

  logic [1:0] footprint_valid;
  logic [1:0] spare_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // tile coordinates of the incoming footprint
    logic [3:0]  width_shift;
    logic [12:0] width_mask;
    logic [12:0] height_mask;
    logic [12:0] tx0;
    logic [12:0] ty0;
    logic [12:0] tx1;
    logic [12:0] ty1;
    logic        cross_x;
    logic        cross_y;

    assign width_shift = in_width_log2[lane] - 4'd2;
    assign width_mask = 13'((14'd1 << width_shift) - 14'd1);
    assign height_mask = 13'((14'd1 << (in_height_log2[lane] - 4'd2)) - 14'd1);
    assign tx0 = in_x0[lane][14:2];
    assign ty0 = in_y0[lane][14:2];
    assign tx1 = (tx0 + 13'd1) & width_mask;
    assign ty1 = (ty0 + 13'd1) & height_mask;
    assign cross_x = (in_x0[lane][1:0] == 2'd3) && (in_width_log2[lane] > 4'd2);
    assign cross_y = (in_y0[lane][1:0] == 2'd3) && (in_height_log2[lane] > 4'd2);

    // Footprint register
    logic                   load;
    logic [15:0]            foot_ray;
    logic [7:0]             foot_fx;
    logic [7:0]             foot_fy;
    logic [1:0]             foot_xpos;
    logic [1:0]             foot_ypos;
    logic                   foot_cross_x;
    logic                   foot_cross_y;
    logic [1:0][12:0]       foot_tx;
    logic [1:0][25:0]       foot_row;
    logic [LINE_W-1:0]      foot_base;
    logic [3:0][1:0]        foot_bank;
    logic [1:0]             step;
    logic [TRACK_W-1:0]     foot_track;

    assign load = in_valid[lane] & in_ready[lane];

    always_ff @(posedge clk) begin
      if (load) begin
        foot_ray <= in_ray[lane];
        foot_fx <= in_fx[lane];
        foot_fy <= in_fy[lane];
        foot_xpos <= in_x0[lane][1:0];
        foot_ypos <= in_y0[lane][1:0];
        foot_cross_x <= cross_x;
        foot_cross_y <= cross_y;
        foot_tx[0] <= tx0;
        foot_tx[1] <= tx1;
        foot_row[0] <= 26'(ty0) << width_shift;
        foot_row[1] <= 26'(ty1) << width_shift;
        foot_base <= in_base[lane];
        foot_bank[0] <= tile_bank_of(tx0[1:0], ty0[1:0]);
        foot_bank[1] <= tile_bank_of(tx1[1:0], ty0[1:0]);
        foot_bank[2] <= tile_bank_of(tx0[1:0], ty1[1:0]);
        foot_bank[3] <= tile_bank_of(tx1[1:0], ty1[1:0]);
      end
    end

    // tile of this step
    logic                   split;
    logic                   first;
    logic                   last;
    logic                   need_track;
    logic                   emit;
    logic [1:0]             next_step;
    logic [TRACK_W-1:0]     track;
    logic [3:0]             mask;
    logic [LINE_W-1:0]      line;
    logic [USED_W-1:0]      entry;

    assign split = foot_cross_x | foot_cross_y;
    assign first = step == 2'd0;
    assign last = step == {foot_cross_y, foot_cross_x};
    assign next_step = foot_cross_x ? step + 2'd1 : step + 2'd2;
    assign need_track = first & split;
    assign emit = footprint_valid[lane] & ~spare_valid[lane] & (~need_track | trk_free_valid[lane]);
    assign in_ready[lane] = ~footprint_valid[lane] | (emit & last);

    assign trk_alloc[lane] = emit & need_track;
    assign trk_alloc_four[lane] = foot_cross_x & foot_cross_y;

    always_comb begin
      if (!split) begin
        track = '0;
      end else if (first) begin
        track = trk_free_index[lane];
      end else begin
        track = foot_track;
      end
    end

    // Footprint texel (i, j) is in this tile when its axis does not cross or its index matches.
    always_comb begin
      for (int j = 0; j < 2; j++) begin
        for (int i = 0; i < 2; i++) begin
          mask[i + 2 * j] = (!foot_cross_x || i == int'(step[0])) && (!foot_cross_y || j == int'(step[1]));
        end
      end
    end

    assign line = foot_base + {2'd0, foot_row[step[1]] | {13'd0, foot_tx[step[0]]}};
    assign entry = {foot_fy, foot_fx, mask, foot_ypos, foot_xpos, track, split, foot_ray};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        footprint_valid[lane] <= 1'b0;
        step <= 2'd0;
      end else if (load) begin
        footprint_valid[lane] <= 1'b1;
        step <= 2'd0;
      end else if (emit) begin
        footprint_valid[lane] <= ~last;
        step <= next_step;
      end
    end

    always_ff @(posedge clk) begin
      if (emit && first) begin
        foot_track <= trk_free_index[lane];
      end
    end

    // Output register with a spare entry
    logic              pop;
    logic [TILE_W-1:0] push_data;
    logic [TILE_W-1:0] out_data;
    logic [TILE_W-1:0] spare_data;

    assign pop = tile_valid[lane] & tile_ready[lane];
    assign push_data = {line, foot_bank[step], entry};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_valid[lane] <= 1'b0;
        spare_valid[lane] <= 1'b0;
      end else begin
        tile_valid[lane] <= (tile_valid[lane] & ~pop) | spare_valid[lane] | emit;
        spare_valid[lane] <= tile_valid[lane] & ~pop & (spare_valid[lane] | emit);
      end
    end

    always_ff @(posedge clk) begin
      if (!tile_valid[lane] || pop) begin
        if (spare_valid[lane]) begin
          out_data <= spare_data;
        end else if (emit) begin
          out_data <= push_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (emit && tile_valid[lane] && !pop) begin
        spare_data <= push_data;
      end
    end

    assign {tile_line[lane], tile_bank[lane], tile_entry[lane][USED_W-1:0]} = out_data;
    assign tile_entry[lane][ENTRY_W-1:USED_W] = '0;

  end

  assign lane_busy = |footprint_valid | |tile_valid;

endmodule
