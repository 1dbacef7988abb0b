diff -ruN a/rtl/txc_bin.sv b/rtl/txc_bin.sv
--- a/rtl/txc_bin.sv
+++ b/rtl/txc_bin.sv
@@ -41,6 +41,11 @@
   output logic [1:0][LINE_W-1:0]  send_line,
   output logic                    closed_any,
 
+  // bins that closed at the last edge, by cause
+  output logic [1:0]              closed_full,
+  output logic [4:0]              closed_timeout,
+  output logic                    closed_forced,
+
   output logic                    bin_busy
 );
 
@@ -468,6 +473,48 @@
 
   assign bin_busy = |(~is_free) | |wr_valid | |wbuf_valid;
 
+  // Close causes
+  // A bin that was open before the last edge and is not open now closed at
+  // that edge. It closed full if it now holds 32 entries, since only a full
+  // bin reaches 32, else by timeout if its age had reached the timeout before
+  // the edge, else because a lane needed a bin. So a full bin that also timed
+  // out counts as full, and a forced close of a bin that had timed out counts
+  // as a timeout. The flags are kept on this unit's clock, which runs in the
+  // cycle after a bin was open, since the bin is busy then.
+  logic [NUM_BINS-1:0] was_open;
+  logic [NUM_BINS-1:0] timed_out;
+  logic [NUM_BINS-1:0] closed_now;
+  logic [NUM_BINS-1:0] by_full;
+  logic [NUM_BINS-1:0] by_timeout;
+  logic [NUM_BINS-1:0] by_forced;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      was_open <= '0;
+      timed_out <= '0;
+    end else begin
+      for (int b = 0; b < NUM_BINS; b++) begin
+        was_open[b] <= is_open[b];
+        timed_out[b] <= age[b] >= timeout;
+      end
+    end
+  end
+
+  always_comb begin
+    closed_full = '0;
+    closed_timeout = '0;
+    for (int b = 0; b < NUM_BINS; b++) begin
+      closed_now[b] = was_open[b] & is_closed[b];
+      by_full[b] = closed_now[b] & count[b][5];
+      by_timeout[b] = closed_now[b] & ~count[b][5] & timed_out[b];
+      by_forced[b] = closed_now[b] & ~count[b][5] & ~timed_out[b];
+      closed_full = closed_full + 2'(by_full[b]);
+      closed_timeout = closed_timeout + 5'(by_timeout[b]);
+    end
+  end
+
+  assign closed_forced = |by_forced;
+
   // checks
   always_ff @(posedge clk) begin
     if (rst_n) begin
@@ -478,7 +525,9 @@
         assert (!take_now[b] || (is_closed[b] && !pending[b]));
         assert (!freed[b] || is_flushing[b]);
         assert (count[b] <= 6'd32);
+        assert (!was_open[b] || is_open[b] || is_closed[b]);
       end
+      assert ((by_forced & (by_forced - NUM_BINS'(1))) == '0);
       assert (NUM_BINS >= 2 && NUM_BINS <= 16);
     end
   end
diff -ruN a/rtl/txc_ctl.sv b/rtl/txc_ctl.sv
--- a/rtl/txc_ctl.sv
+++ b/rtl/txc_ctl.sv
@@ -3,6 +3,7 @@
 // transfer takes three cycles or more. A write to INVALIDATE is acknowledged
 // only after every bank has reported that its valid bits are clear, which the
 // banks are asked for once the flush streams, route registers and banks are idle.
+// The flush cause counters count the bins that the bin unit closed, by cause.
 module txc_ctl
   import txc_pkg::*;
 (
@@ -37,7 +38,12 @@
   input  logic               fill_drop_count,
   input  logic               l2_draining,
   input  logic               bin_busy,
-  input  logic               flush_busy
+  input  logic               flush_busy,
+
+  // bins closed at the last edge of the bin unit, by cause
+  input  logic [1:0]         closed_full,
+  input  logic [4:0]         closed_timeout,
+  input  logic               closed_forced
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5458_4301;
@@ -52,6 +58,9 @@
   localparam logic [11:0] ADDR_RESPONSES = 12'h205;
   localparam logic [11:0] ADDR_L2_REQUESTS = 12'h206;
   localparam logic [11:0] ADDR_FILLS_DROPPED = 12'h207;
+  localparam logic [11:0] ADDR_FLUSH_FULL = 12'h208;
+  localparam logic [11:0] ADDR_FLUSH_TIMEOUT = 12'h209;
+  localparam logic [11:0] ADDR_FLUSH_FORCED = 12'h20A;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -85,6 +94,17 @@
   logic [3:0]  done_seen;
   logic [3:0]  done_now;
   logic [1:0]  inval_tail;
+  logic [1:0]       full_event;
+  logic [4:0]       timeout_event;
+  logic             forced_event;
+  logic [2:0][4:0]  cause_event;
+  logic [2:0][15:0] cause_low;
+  logic [2:0][15:0] cause_high;
+  logic [2:0]       cause_carry;
+  logic [2:0][31:0] cause_value;
+  logic [2:0]       cause_clear;
+  logic [2:0]       cause_read;
+  logic [31:0]      cause_rdata_q;
 
   // port capture
   // The request is not sampled in the ack cycle, where the master still holds
@@ -178,7 +198,9 @@
   end
 
   assign ctl_ack = ack_q & rst_n;
-  assign ctl_rdata = rdata_q;
+  // The flush cause counters have a read register of their own, which is 0
+  // unless one of them was read, as rdata_q is 0 for their addresses.
+  assign ctl_rdata = rdata_q | cause_rdata_q;
 
   // descriptor writes
   assign staging_load = is_write & is_desc & ~addr_q[0];
@@ -251,6 +273,55 @@
     end
   end
 
+  // flush cause counters
+  // Built as the counters above. The bin unit reports the bins that closed at
+  // its last edge, which are registered here first.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      full_event <= '0;
+      timeout_event <= '0;
+      forced_event <= 1'b0;
+    end else begin
+      full_event <= closed_full;
+      timeout_event <= closed_timeout;
+      forced_event <= closed_forced;
+    end
+  end
+
+  assign cause_event[0] = {3'd0, full_event};
+  assign cause_event[1] = timeout_event;
+  assign cause_event[2] = {4'd0, forced_event};
+
+  for (genvar i = 0; i < 3; i++) begin : g_cause
+    logic [16:0] low_sum;
+
+    assign cause_clear[i] = is_write & (addr_q == ADDR_FLUSH_FULL + 12'(i));
+    assign cause_read[i] = (state == DECODE) & ~we_q & (addr_q == ADDR_FLUSH_FULL + 12'(i));
+    assign low_sum = {1'b0, cause_low[i]} + {12'd0, cause_event[i]};
+    assign cause_value[i] = {cause_high[i] + {15'd0, cause_carry[i]}, cause_low[i]};
+
+    always_ff @(posedge clk) begin
+      if (!rst_n || cause_clear[i]) begin
+        cause_low[i] <= '0;
+        cause_high[i] <= '0;
+        cause_carry[i] <= 1'b0;
+      end else begin
+        cause_low[i] <= low_sum[15:0];
+        cause_carry[i] <= low_sum[16];
+        cause_high[i] <= cause_high[i] + {15'd0, cause_carry[i]};
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cause_rdata_q <= '0;
+    end else begin
+      cause_rdata_q <= ({32{cause_read[0]}} & cause_value[0]) | ({32{cause_read[1]}} & cause_value[1]) |
+                       ({32{cause_read[2]}} & cause_value[2]);
+    end
+  end
+
   // invalidate
   // The idle condition must hold in two cycles running, to cover an entry that
   // has just moved from a route register into a bank port register.
diff -ruN a/rtl/txc_top.sv b/rtl/txc_top.sv
--- a/rtl/txc_top.sv
+++ b/rtl/txc_top.sv
@@ -262,6 +262,9 @@
   logic [3:0][4:0]          cand_last;
   logic [3:0][3:0]          cand_older;
   logic                     closed_any;
+  logic [1:0]               closed_full;
+  logic [4:0]               closed_timeout;
+  logic                     closed_forced;
   logic [1:0]               take_valid;
   logic [1:0][1:0]          take_bank;
   logic [1:0]               free_valid;
@@ -301,6 +304,9 @@
     .send_bin       (send_bin),
     .send_line      (send_line),
     .closed_any     (closed_any),
+    .closed_full    (closed_full),
+    .closed_timeout (closed_timeout),
+    .closed_forced  (closed_forced),
     .bin_busy       (bin_busy)
   );
 
@@ -622,7 +628,10 @@
     .fill_drop_count (fill_drop_count),
     .l2_draining     (l2_draining),
     .bin_busy        (bin_busy),
-    .flush_busy      (flush_busy)
+    .flush_busy      (flush_busy),
+    .closed_full     (closed_full),
+    .closed_timeout  (closed_timeout),
+    .closed_forced   (closed_forced)
   );
 
 endmodule
