// LOD lane. It reads the lane's descriptor replica at the texture ID, picks the
// mip level and turns u and v into the texel coordinate, fraction and line
// base of the 2x2 footprint. The three stages advance together while the
// two-entry output register has room, so the ready seen by txc_req_in comes
// from a flop. A descriptor write takes the SRAM port for its cycle and
// leaves a bubble.
module txc_lod
  import txc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [REQ_W-1:0]  in_data,

  input  logic              desc_we,
  input  logic [7:0]        desc_addr,
  input  logic [DESC_W-1:0] desc_wdata,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [15:0]       out_ray,
  output logic [14:0]       out_x0,
  output logic [14:0]       out_y0,
  output logic [7:0]        out_fx,
  output logic [7:0]        out_fy,
  output logic [3:0]        out_width_log2,
  output logic [3:0]        out_height_log2,
  output logic [LINE_W-1:0] out_base,

  output logic              lane_busy
);

  localparam int FOOT_W = 16 + 15 + 15 + 8 + 8 + 4 + 4 + LINE_W;

  // Magnitude of the fraction of an FP32 coordinate as 24 bits, truncated.
  // The sign is applied a stage later.
  function automatic logic [23:0] coord_magnitude(input logic [30:0] value);
    logic [7:0]  exponent;
    logic [5:0]  shift;
    logic [23:0] wide;
    exponent = value[30:23];
    shift = 6'(8'd149 - exponent);
    wide = 24'({1'b1, value[22:0], 23'd0} >> shift);
    if (exponent < 8'd103 || exponent > 8'd149) begin
      coord_magnitude = 24'd0;
    end else begin
      coord_magnitude = wide;
    end
  endfunction

  logic              advance;
  logic              issue;
  logic [DESC_W-1:0] desc_rdata;

  // descriptor replica
  assign issue = in_valid & in_ready;

  txc_sram_desc u_desc (
    .clk    (clk),
    .enable (issue | desc_we),
    .write  (desc_we),
    .addr   (desc_we ? desc_addr : in_data[23:16]),
    .wdata  (desc_wdata),
    .rdata  (desc_rdata)
  );

  assign in_ready = advance & ~desc_we;

  // stage 1 beside the SRAM read
  logic        s1_valid;
  logic [15:0] s1_ray;
  logic [7:0]  s1_bias;
  logic [31:0] s1_u;
  logic [31:0] s1_v;
  logic [4:0]  s1_exponent;
  logic [3:0]  s1_mantissa;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_ray <= in_data[15:0];
      s1_bias <= in_data[31:24];
      s1_u <= in_data[63:32];
      s1_v <= in_data[95:64];
      s1_exponent <= in_data[110:106];
      s1_mantissa <= in_data[105:102];
    end
  end

  // The SRAM output is only good in the cycle after the read, so a stalled
  // stage 1 keeps its own copy.
  logic        desc_held;
  logic [39:0] desc_hold;
  logic [39:0] s1_desc;
  logic        unused_bits;

  // reserved descriptor bits, the cone width sign and the low mantissa bits
  assign unused_bits = ^{desc_rdata[DESC_W-1:40], in_data[111], in_data[101:96]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_held <= 1'b0;
    end else if (advance) begin
      desc_held <= 1'b0;
    end else if (s1_valid) begin
      desc_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && !advance && !desc_held) begin
      desc_hold <= desc_rdata[39:0];
    end
  end

  assign s1_desc = desc_held ? desc_hold : desc_rdata[39:0];

  // coordinate fractions and level terms that need no descriptor
  logic [23:0]       s1_magnitude_u;
  logic [23:0]       s1_magnitude_v;
  logic signed [8:0] s1_fine;
  logic signed [6:0] s1_partial;

  assign s1_magnitude_u = coord_magnitude(s1_u[30:0]);
  assign s1_magnitude_v = coord_magnitude(s1_v[30:0]);
  assign s1_fine = signed'({5'd0, s1_mantissa}) + signed'({s1_bias[7], s1_bias});
  assign s1_partial = signed'({2'd0, s1_exponent}) - 7'sd15 + 7'(s1_fine >>> 4);

  // stage 2 picks the level
  logic              s2_valid;
  logic [15:0]       s2_ray;
  logic [23:0]       s2_magnitude_u;
  logic [23:0]       s2_magnitude_v;
  logic              s2_negative_u;
  logic              s2_negative_v;
  logic signed [6:0] s2_partial;
  logic              s2_zero;
  logic              s2_infinite;
  logic [LINE_W-1:0] s2_base;
  logic [3:0]        s2_width_log2;
  logic [3:0]        s2_height_log2;
  logic [3:0]        s2_max_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_ray <= s1_ray;
      s2_magnitude_u <= s1_magnitude_u;
      s2_magnitude_v <= s1_magnitude_v;
      s2_negative_u <= s1_u[31];
      s2_negative_v <= s1_v[31];
      s2_partial <= s1_partial;
      s2_zero <= s1_exponent == 5'd0;
      s2_infinite <= s1_exponent == 5'd31;
      s2_base <= s1_desc[27:0];
      s2_width_log2 <= s1_desc[31:28];
      s2_height_log2 <= s1_desc[35:32];
      s2_max_level <= s1_desc[39:36];
    end
  end

  logic [3:0]        s2_largest;
  logic signed [7:0] s2_level_raw;
  logic [3:0]        s2_width_top;
  logic [3:0]        s2_height_top;
  logic [3:0]        s2_top;
  logic [3:0]        s2_level;
  logic [23:0]       s2_frac_u;
  logic [23:0]       s2_frac_v;
  logic [22:0]       s2_scaled_u;
  logic [22:0]       s2_scaled_v;

  assign s2_largest = (s2_width_log2 > s2_height_log2) ? s2_width_log2 : s2_height_log2;
  assign s2_level_raw = 8'(s2_partial) + signed'({4'd0, s2_largest});

  // A descriptor under 4 texels on a side is out of range, and its level clamps to 0.
  assign s2_width_top = (s2_width_log2 < 4'd2) ? 4'd0 : s2_width_log2 - 4'd2;
  assign s2_height_top = (s2_height_log2 < 4'd2) ? 4'd0 : s2_height_log2 - 4'd2;

  always_comb begin
    s2_top = s2_max_level;
    if (s2_width_top < s2_top) begin
      s2_top = s2_width_top;
    end
    if (s2_height_top < s2_top) begin
      s2_top = s2_height_top;
    end
  end

  always_comb begin
    if (s2_zero) begin
      s2_level = 4'd0;
    end else if (s2_infinite) begin
      s2_level = s2_top;
    end else if (s2_level_raw < 8'sd0) begin
      s2_level = 4'd0;
    end else if (s2_level_raw > signed'({4'd0, s2_top})) begin
      s2_level = s2_top;
    end else begin
      s2_level = s2_level_raw[3:0];
    end
  end

  // wrap of a negative coordinate, then the first part of the shift, by 16 - log2 size
  assign s2_frac_u = s2_negative_u ? 24'(-s2_magnitude_u) : s2_magnitude_u;
  assign s2_frac_v = s2_negative_v ? 24'(-s2_magnitude_v) : s2_magnitude_v;
  assign s2_scaled_u = 23'(s2_frac_u >> (5'd16 - {1'b0, s2_width_log2}));
  assign s2_scaled_v = 23'(s2_frac_v >> (5'd16 - {1'b0, s2_height_log2}));

  // stage 3 forms the texel coordinates and level base
  logic              s3_valid;
  logic [15:0]       s3_ray;
  logic [22:0]       s3_scaled_u;
  logic [22:0]       s3_scaled_v;
  logic [3:0]        s3_level;
  logic [LINE_W-1:0] s3_base;
  logic [3:0]        s3_width_log2;
  logic [3:0]        s3_height_log2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_ray <= s2_ray;
      s3_scaled_u <= s2_scaled_u;
      s3_scaled_v <= s2_scaled_v;
      s3_level <= s2_level;
      s3_base <= s2_base;
      s3_width_log2 <= s2_width_log2;
      s3_height_log2 <= s2_height_log2;
    end
  end

  logic [3:0]        s3_level_width;
  logic [3:0]        s3_level_height;
  logic [22:0]       s3_texel_u;
  logic [22:0]       s3_texel_v;
  logic [15:0]       s3_upper_u;
  logic [15:0]       s3_upper_v;
  logic [14:0]       s3_x0;
  logic [14:0]       s3_y0;
  logic [7:0]        s3_fx;
  logic [7:0]        s3_fy;
  logic [4:0]        s3_offset_top;
  logic [5:0]        s3_offset_floor;
  logic [LINE_W-1:0] s3_offset;
  logic [LINE_W-1:0] s3_level_base;

  assign s3_level_width = s3_width_log2 - s3_level;
  assign s3_level_height = s3_height_log2 - s3_level;
  assign s3_texel_u = s3_scaled_u >> s3_level;
  assign s3_texel_v = s3_scaled_v >> s3_level;

  // Taking 128 (half a texel) off is a decrement from bit 7 up.
  assign s3_upper_u = s3_texel_u[22:7] - 16'd1;
  assign s3_upper_v = s3_texel_v[22:7] - 16'd1;
  assign s3_fx = {s3_upper_u[0], s3_texel_u[6:0]};
  assign s3_fy = {s3_upper_v[0], s3_texel_v[6:0]};
  assign s3_x0 = s3_upper_u[15:1] & 15'((16'd1 << s3_level_width) - 16'd1);
  assign s3_y0 = s3_upper_v[15:1] & 15'((16'd1 << s3_level_height) - 16'd1);

  // offset(L) sets bits A, A-2, .. down to A-2L+2, where A = log2 w + log2 h - 4
  assign s3_offset_top = 5'({1'b0, s3_width_log2} + {1'b0, s3_height_log2} - 5'd4);
  assign s3_offset_floor = {1'b0, s3_offset_top} - {1'b0, s3_level, 1'b0};

  always_comb begin
    for (int p = 0; p < LINE_W; p++) begin
      s3_offset[p] = (5'(p) <= s3_offset_top)
                   && (signed'({1'b0, 5'(p)}) > signed'(s3_offset_floor))
                   && (p[0] == s3_offset_top[0]);
    end
  end

  assign s3_level_base = s3_base + s3_offset;

  // Output register with a spare entry
  logic              spare_valid;
  logic [FOOT_W-1:0] spare_data;
  logic [FOOT_W-1:0] out_data;
  logic [FOOT_W-1:0] push_data;
  logic              push;
  logic              pop;

  assign advance = ~spare_valid;
  assign push = advance & s3_valid;
  assign pop = out_valid & out_ready;
  assign push_data = {s3_ray, s3_x0, s3_y0, s3_fx, s3_fy, s3_level_width, s3_level_height, s3_level_base};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~pop) | spare_valid | push;
      spare_valid <= out_valid & ~pop & (spare_valid | push);
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || pop) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (push) begin
        out_data <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && out_valid && !pop) begin
      spare_data <= push_data;
    end
  end

  assign {out_ray, out_x0, out_y0, out_fx, out_fy, out_width_log2, out_height_log2, out_base} = out_data;

  assign lane_busy = s1_valid | s2_valid | s3_valid | out_valid;

endmodule
