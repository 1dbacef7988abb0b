// Bilinear filter of the bank, from the compare register to the channel sums.
// The texel weights are formed while the data SRAMs are read, the four
// footprint texels are picked from the two row words into the select register,
// the products are registered, and the sums leave combinationally for the
// output register. Each weight is (wx * wy) >> 8, so the four weights sum to at
// most 256 and every channel sum fits 16 bits.
module txc_filter (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              hit_valid,
  input  logic [45:0]       hit_entry,

  input  logic [3:0][127:0] row_data,

  output logic              result_valid,
  output logic [85:0]       result_data,

  output logic              holding
);

  // Entry fields
  logic [21:0] hit_id;
  logic [1:0]  hit_x0;
  logic [1:0]  hit_y0;
  logic [3:0]  hit_mask;
  logic [7:0]  hit_fx;
  logic [7:0]  hit_fy;

  assign hit_id = hit_entry[21:0];
  assign hit_x0 = hit_entry[23:22];
  assign hit_y0 = hit_entry[25:24];
  assign hit_mask = hit_entry[29:26];
  assign hit_fx = hit_entry[37:30];
  assign hit_fy = hit_entry[45:38];

  // Texel weights, index i + 2j
  logic [8:0]       axis_x [2];
  logic [8:0]       axis_y [2];
  logic [3:0][17:0] full_weight;
  logic [3:0][8:0]  weight;

  assign axis_x[0] = 9'd256 - {1'b0, hit_fx};
  assign axis_x[1] = {1'b0, hit_fx};
  assign axis_y[0] = 9'd256 - {1'b0, hit_fy};
  assign axis_y[1] = {1'b0, hit_fy};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      full_weight[k] = axis_x[k % 2] * axis_y[k / 2];
      weight[k] = hit_mask[k] ? full_weight[k][16:8] : 9'd0;
    end
  end

  // Data read stage
  logic            read_valid;
  logic [21:0]     read_id;
  logic [1:0]      read_x0;
  logic [1:0]      read_y0;
  logic [3:0][8:0] read_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      read_id <= hit_id;
      read_x0 <= hit_x0;
      read_y0 <= hit_y0;
      read_weight <= weight;
    end
  end

  // Texel select, rows and columns wrap inside the tile
  logic [1:0][1:0]   row_index;
  logic [1:0][1:0]   column_index;
  logic [1:0][127:0] footprint_row;
  logic [3:0][31:0]  texel;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      row_index[j] = read_y0 + 2'(j);
      column_index[j] = read_x0 + 2'(j);
      footprint_row[j] = row_data[row_index[j]];
    end
    for (int k = 0; k < 4; k++) begin
      texel[k] = footprint_row[k / 2][32 * column_index[k % 2] +: 32];
    end
  end

  logic            select_valid;
  logic [21:0]     select_id;
  logic [3:0][31:0] select_texel;
  logic [3:0][8:0] select_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      select_id <= read_id;
      select_texel <= texel;
      select_weight <= read_weight;
    end
  end

  // Products, texel k and channel c
  logic [3:0][3:0][15:0] product;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        product[k][c] = 16'(select_weight[k] * select_texel[k][8*c +: 8]);
      end
    end
  end

  logic                  weight_valid;
  logic [21:0]           weight_id;
  logic [3:0][3:0][15:0] weight_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      weight_id <= select_id;
      weight_product <= product;
    end
  end

  // Channel sums, red lowest
  logic [3:0][17:0] wide_sum;
  logic [3:0][15:0] channel_sum;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      wide_sum[c] = 18'(weight_product[0][c]) + 18'(weight_product[1][c])
                  + 18'(weight_product[2][c]) + 18'(weight_product[3][c]);
      channel_sum[c] = wide_sum[c][15:0];
    end
  end

  assign result_valid = weight_valid;
  assign holding = read_valid || select_valid || weight_valid;
  assign result_data = {weight_id[21:16], channel_sum, weight_id[15:0]};

  // Truncated weights keep every sum within 16 bits
  for (genvar c = 0; c < 4; c++) begin : g_sum_check
    // Assertions skip the first 4 ns. A gate-level top that starts from a random
    // state passes its reset on to the bank only at its first clock edges.
    a_sum_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 4)
      weight_valid |-> wide_sum[c][17:16] == 2'b00);
  end

endmodule
