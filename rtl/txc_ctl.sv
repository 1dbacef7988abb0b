// Control register port, settings and counters. A request is captured in a
// register, decoded in the next cycle and acknowledged from a register, so a
// transfer takes three cycles or more. A write to INVALIDATE is acknowledged
// only after every bank has reported that its valid bits are clear, which the
// banks are asked for once the flush streams, route registers and banks are idle.
// The flush cause counters count the bins that the bin unit closed, by cause.
module txc_ctl
  import txc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               ctl_req,
  input  logic               ctl_we,
  input  logic [11:0]        ctl_addr,
  input  logic [31:0]        ctl_wdata,
  output logic               ctl_ack,
  output logic [31:0]        ctl_rdata,

  output logic               desc_we,
  output logic [7:0]         desc_addr,
  output logic [DESC_W-1:0]  desc_wdata,
  output logic               desc_pending,
  output logic [9:0]         timeout,

  output logic               inval_hold,
  output logic               bank_inval_req,
  output logic               inval_active,
  input  logic               flush_idle,
  input  logic               path_busy,
  input  logic [3:0]         bank_busy,
  input  logic [3:0]         bank_inval_done,

  input  logic [1:0]         req_accepted,
  input  logic [1:0]         rsp_count,
  input  logic               l2_req_count,
  input  logic               fill_drop_count,
  input  logic               l2_draining,
  input  logic               bin_busy,
  input  logic               flush_busy,

  // bins closed at the last edge of the bin unit, by cause
  input  logic [1:0]         closed_full,
  input  logic [4:0]         closed_timeout,
  input  logic               closed_forced
);

  localparam logic [31:0] ID_VALUE = 32'h5458_4302;
  localparam logic [9:0]  TIMEOUT_RESET = 10'd64;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h200;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h201;
  localparam logic [11:0] ADDR_INVALIDATE = 12'h202;
  localparam logic [11:0] ADDR_STATUS = 12'h203;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h204;
  localparam logic [11:0] ADDR_RESPONSES = 12'h205;
  localparam logic [11:0] ADDR_L2_REQUESTS = 12'h206;
  localparam logic [11:0] ADDR_FILLS_DROPPED = 12'h207;
  localparam logic [11:0] ADDR_FLUSH_FULL = 12'h208;
  localparam logic [11:0] ADDR_FLUSH_TIMEOUT = 12'h209;
  localparam logic [11:0] ADDR_FLUSH_FORCED = 12'h20A;
  localparam logic [11:0] ADDR_CLEAR_COUNTERS = 12'h20B;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    INVAL_WAIT,
    INVAL_REQ
  } state_t;

  state_t      state;
  logic        capture;
  logic        capture_clk;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        is_desc;
  logic        is_write;
  logic [31:0] read_value;
  logic [31:0] staging;
  logic        staging_load;
  logic        staging_clk;
  logic [3:0][1:0]  count_event;
  logic [3:0][15:0] count_low;
  logic [3:0][15:0] count_high;
  logic [3:0]       count_carry;
  logic [3:0][31:0] count_value;
  logic [3:0]       count_clear;
  logic        quiet;
  logic        quiet_q;
  logic [3:0]  done_seen;
  logic [3:0]  done_now;
  logic [1:0]  inval_tail;
  logic [1:0]       full_event;
  logic [4:0]       timeout_event;
  logic             forced_event;
  logic [2:0][4:0]  cause_event;
  logic [2:0][15:0] cause_low;
  logic [2:0][15:0] cause_high;
  logic [2:0]       cause_carry;
  logic [2:0][31:0] cause_value;
  logic [2:0]       cause_clear;
  logic [2:0]       cause_read;
  logic [31:0]      cause_rdata_q;
  logic             clear_all;

  // port capture
  // The request is not sampled in the ack cycle, where the master still holds
  // it, and its fields are held at a leaf gate opened by ctl_req itself.
  assign capture = (state == IDLE) & ~ack_q & ctl_req;

  txc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    we_q <= ctl_we;
    addr_q <= ctl_addr;
    wdata_q <= ctl_wdata;
  end

  // request state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_write && addr_q == ADDR_INVALIDATE) begin
            state <= INVAL_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        INVAL_WAIT: begin
          if (quiet && quiet_q) begin
            state <= INVAL_REQ;
          end
        end
        INVAL_REQ: begin
          if (done_now == 4'hf) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // decode
  assign is_desc = addr_q[11:9] == 3'd0;
  assign is_write = (state == DECODE) & we_q;
  assign desc_pending = is_write & is_desc & addr_q[0];

  always_comb begin
    case (addr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_TIMEOUT: read_value = {22'd0, timeout};
      ADDR_STATUS: read_value = {25'd0, inval_hold, bin_busy | flush_busy, l2_draining, bank_busy};
      ADDR_ACCEPTED: read_value = count_value[0];
      ADDR_RESPONSES: read_value = count_value[1];
      ADDR_L2_REQUESTS: read_value = count_value[2];
      ADDR_FILLS_DROPPED: read_value = count_value[3];
      default: read_value = 32'd0;
    endcase
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= 1'b0;
      rdata_q <= '0;
      if (state == DECODE && !(we_q && addr_q == ADDR_INVALIDATE)) begin
        ack_q <= 1'b1;
        if (!we_q) begin
          rdata_q <= read_value;
        end
      end
      if (state == INVAL_REQ && done_now == 4'hf) begin
        ack_q <= 1'b1;
      end
    end
  end

  assign ctl_ack = ack_q & rst_n;
  // The flush cause counters have a read register of their own, which is 0
  // unless one of them was read, as rdata_q is 0 for their addresses.
  assign ctl_rdata = rdata_q | cause_rdata_q;

  // descriptor writes
  assign staging_load = is_write & is_desc & ~addr_q[0];

  txc_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= wdata_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_we <= 1'b0;
    end else begin
      desc_we <= desc_pending;
    end
  end

  // The commit cycle follows the decode, with the ack pending, so nothing is
  // captured then and the request and staging registers still hold the write.
  assign desc_addr = addr_q[8:1];
  assign desc_wdata = {wdata_q, staging};

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= TIMEOUT_RESET;
    end else if (is_write && addr_q == ADDR_TIMEOUT) begin
      timeout <= wdata_q[9:0];
    end
  end

  // counters
  // A write to CLEAR_COUNTERS clears all seven counters at the edge at which
  // a write to one of them clears that one.
  assign clear_all = is_write & (addr_q == ADDR_CLEAR_COUNTERS);

  // The event pulses are registered first, to keep the adders off the port
  // and unit paths. Each counter is split into halves with a carry register
  // between them, and a read adds the pending carry to the upper half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
    end else begin
      count_event[0] <= {1'b0, req_accepted[0]} + {1'b0, req_accepted[1]};
      count_event[1] <= rsp_count;
      count_event[2] <= {1'b0, l2_req_count};
      count_event[3] <= {1'b0, fill_drop_count};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic [16:0] low_sum;

    assign count_clear[i] = (is_write & (addr_q == ADDR_ACCEPTED + 12'(i))) | clear_all;
    assign low_sum = {1'b0, count_low[i]} + {15'd0, count_event[i]};
    assign count_value[i] = {count_high[i] + {15'd0, count_carry[i]}, count_low[i]};

    always_ff @(posedge clk) begin
      if (!rst_n || count_clear[i]) begin
        count_low[i] <= '0;
        count_high[i] <= '0;
        count_carry[i] <= 1'b0;
      end else begin
        count_low[i] <= low_sum[15:0];
        count_carry[i] <= low_sum[16];
        count_high[i] <= count_high[i] + {15'd0, count_carry[i]};
      end
    end
  end

  // flush cause counters
  // Built as the counters above. The bin unit reports the bins that closed at
  // its last edge, which are registered here first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_event <= '0;
      timeout_event <= '0;
      forced_event <= 1'b0;
    end else begin
      full_event <= closed_full;
      timeout_event <= closed_timeout;
      forced_event <= closed_forced;
    end
  end

  assign cause_event[0] = {3'd0, full_event};
  assign cause_event[1] = timeout_event;
  assign cause_event[2] = {4'd0, forced_event};

  for (genvar i = 0; i < 3; i++) begin : g_cause
    logic [16:0] low_sum;

    assign cause_clear[i] = (is_write & (addr_q == ADDR_FLUSH_FULL + 12'(i))) | clear_all;
    assign cause_read[i] = (state == DECODE) & ~we_q & (addr_q == ADDR_FLUSH_FULL + 12'(i));
    assign low_sum = {1'b0, cause_low[i]} + {12'd0, cause_event[i]};
    assign cause_value[i] = {cause_high[i] + {15'd0, cause_carry[i]}, cause_low[i]};

    always_ff @(posedge clk) begin
      if (!rst_n || cause_clear[i]) begin
        cause_low[i] <= '0;
        cause_high[i] <= '0;
        cause_carry[i] <= 1'b0;
      end else begin
        cause_low[i] <= low_sum[15:0];
        cause_carry[i] <= low_sum[16];
        cause_high[i] <= cause_high[i] + {15'd0, cause_carry[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cause_rdata_q <= '0;
    end else begin
      cause_rdata_q <= ({32{cause_read[0]}} & cause_value[0]) | ({32{cause_read[1]}} & cause_value[1]) |
                       ({32{cause_read[2]}} & cause_value[2]);
    end
  end

  // invalidate
  // The idle condition must hold in two cycles running, to cover an entry that
  // has just moved from a route register into a bank port register.
  assign quiet = flush_idle & ~path_busy & ~(|bank_busy);
  assign done_now = done_seen | bank_inval_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_hold <= 1'b0;
      bank_inval_req <= 1'b0;
      quiet_q <= 1'b0;
      done_seen <= '0;
      inval_tail <= '0;
    end else begin
      quiet_q <= quiet && state == INVAL_WAIT;
      if (inval_tail != '0) begin
        inval_tail <= inval_tail - 1'b1;
      end
      case (state)
        DECODE: begin
          if (is_write && addr_q == ADDR_INVALIDATE) begin
            inval_hold <= 1'b1;
          end
        end
        INVAL_WAIT: begin
          if (quiet && quiet_q) begin
            bank_inval_req <= 1'b1;
            done_seen <= '0;
          end
        end
        INVAL_REQ: begin
          done_seen <= done_now;
          if (done_now == 4'hf) begin
            bank_inval_req <= 1'b0;
            inval_hold <= 1'b0;
            inval_tail <= 2'd2;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The bank gates stay open for two cycles after the request falls, so that
  // every bank sees it fall.
  assign inval_active = inval_hold | (inval_tail != '0);

endmodule
