diff -ruN a/rtl/txc_ctl.sv b/rtl/txc_ctl.sv
--- a/rtl/txc_ctl.sv
+++ b/rtl/txc_ctl.sv
@@ -46,7 +46,7 @@
   input  logic               closed_forced
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5458_4302;
   localparam logic [9:0]  TIMEOUT_RESET = 10'd64;
 
   // register map
@@ -61,6 +61,7 @@
   localparam logic [11:0] ADDR_FLUSH_FULL = 12'h208;
   localparam logic [11:0] ADDR_FLUSH_TIMEOUT = 12'h209;
   localparam logic [11:0] ADDR_FLUSH_FORCED = 12'h20A;
+  localparam logic [11:0] ADDR_CLEAR_COUNTERS = 12'h20B;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -105,6 +106,7 @@
   logic [2:0]       cause_clear;
   logic [2:0]       cause_read;
   logic [31:0]      cause_rdata_q;
+  logic             clear_all;
 
   // port capture
   // The request is not sampled in the ack cycle, where the master still holds
@@ -239,6 +241,10 @@
   end
 
   // counters
+  // A write to CLEAR_COUNTERS clears all seven counters at the edge at which
+  // a write to one of them clears that one.
+  assign clear_all = is_write & (addr_q == ADDR_CLEAR_COUNTERS);
+
   // The event pulses are registered first, to keep the adders off the port
   // and unit paths. Each counter is split into halves with a carry register
   // between them, and a read adds the pending carry to the upper half.
@@ -256,7 +262,7 @@
   for (genvar i = 0; i < 4; i++) begin : g_counter
     logic [16:0] low_sum;
 
-    assign count_clear[i] = is_write & (addr_q == ADDR_ACCEPTED + 12'(i));
+    assign count_clear[i] = (is_write & (addr_q == ADDR_ACCEPTED + 12'(i))) | clear_all;
     assign low_sum = {1'b0, count_low[i]} + {15'd0, count_event[i]};
     assign count_value[i] = {count_high[i] + {15'd0, count_carry[i]}, count_low[i]};
 
@@ -295,7 +301,7 @@
   for (genvar i = 0; i < 3; i++) begin : g_cause
     logic [16:0] low_sum;
 
-    assign cause_clear[i] = is_write & (addr_q == ADDR_FLUSH_FULL + 12'(i));
+    assign cause_clear[i] = (is_write & (addr_q == ADDR_FLUSH_FULL + 12'(i))) | clear_all;
     assign cause_read[i] = (state == DECODE) & ~we_q & (addr_q == ADDR_FLUSH_FULL + 12'(i));
     assign low_sum = {1'b0, cause_low[i]} + {12'd0, cause_event[i]};
     assign cause_value[i] = {cause_high[i] + {15'd0, cause_carry[i]}, cause_low[i]};
