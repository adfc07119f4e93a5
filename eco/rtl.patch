--- a/rtl/lira.sv
+++ b/rtl/lira.sv
@@ -66,6 +66,7 @@
   logic [2:0] apb_status;
   logic [3:0] apb_error_events;
   logic [31:0] apb_decision_count;
+  logic [15:0] apb_interval_max;
   logic enable;
   logic [5:0] config_slice_qp;
   logic [11:0] config_pic_width;
@@ -73,6 +74,7 @@
   logic [2:0] status;
   logic [3:0] error_events;
   logic [31:0] decision_count;
+  logic [15:0] interval_max;
 
   lira_apb_regs u_apb_regs (
     .pclk(pclk),
@@ -92,7 +94,8 @@
     .pic_height(apb_pic_height),
     .status(apb_status),
     .error_events(apb_error_events),
-    .decision_count(apb_decision_count)
+    .decision_count(apb_decision_count),
+    .interval_max(apb_interval_max)
   );
 
   lira_cdc u_cdc (
@@ -105,6 +108,7 @@
     .status(status),
     .error_events(error_events),
     .decision_count(decision_count),
+    .interval_max(interval_max),
     .pclk(pclk),
     .preset(preset),
     .apb_enable(apb_enable),
@@ -113,7 +117,8 @@
     .apb_pic_height(apb_pic_height),
     .apb_status(apb_status),
     .apb_error_events(apb_error_events),
-    .apb_decision_count(apb_decision_count)
+    .apb_decision_count(apb_decision_count),
+    .apb_interval_max(apb_interval_max)
   );
 
   // sequencer
@@ -227,6 +232,7 @@
     .status_ready(status[1]),
     .status_busy(status[2]),
     .cu_total(decision_count),
+    .cu_interval_max(interval_max),
     .error_events(error_events)
   );
 
--- a/rtl/lira_apb_regs.sv
+++ b/rtl/lira_apb_regs.sv
@@ -25,7 +25,8 @@
   output logic [11:0] pic_height,
   input  logic [2:0]  status,
   input  logic [3:0]  error_events,
-  input  logic [31:0] decision_count
+  input  logic [31:0] decision_count,
+  input  logic [15:0] interval_max
 );
 
   // register offsets
@@ -39,6 +40,7 @@
   localparam logic [11:0] ADDR_CU_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_SPS_TOOLS = 12'h020;
   localparam logic [11:0] ADDR_ID = 12'h024;
+  localparam logic [11:0] ADDR_CU_INTERVAL_MAX = 12'h028;
 
   // ERROR bits
   localparam int ERROR_COUNT = 0;
@@ -50,6 +52,7 @@
   localparam logic [31:0] SPS_TOOLS = 32'h0000_005B;
   localparam logic [7:0] ID_CODE = 8'h4C;
   localparam logic [3:0] ID_LANES = 4'(lira_pkg::LANES);
+  localparam logic [3:0] ID_REVISION = 4'd1;
   localparam logic [5:0] QP_MAX = 6'd51;
 
   logic        ready;
@@ -92,7 +95,8 @@
       ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
       ADDR_CU_COUNT: read_value = decision_count;
       ADDR_SPS_TOOLS: read_value = SPS_TOOLS;
-      ADDR_ID: read_value = {20'd0, ID_LANES, ID_CODE};
+      ADDR_ID: read_value = {16'd0, ID_REVISION, ID_LANES, ID_CODE};
+      ADDR_CU_INTERVAL_MAX: read_value = {16'd0, interval_max};
       default: listed = 1'b0;
     endcase
   end
--- a/rtl/lira_cdc.sv
+++ b/rtl/lira_cdc.sv
@@ -1,6 +1,7 @@
 // Crossings between the core clock and the APB clock.
 // Enable and status are levels on two-flop synchronizers, the core's error
-// events cross as toggles and the decision count as a requested snapshot.
+// events cross as toggles, and the decision count and the largest CU interval
+// as one requested snapshot.
 // Each reset is also synchronized into the other domain, and both ends of every
 // crossing are held in reset by either one, so a reset on one side alone can
 // neither leave a half-finished handshake nor show up as an event.
@@ -15,6 +16,7 @@
   input  logic [2:0]  status,
   input  logic [3:0]  error_events,
   input  logic [31:0] decision_count,
+  input  logic [15:0] interval_max,
 
   // APB side
   input  logic        pclk,
@@ -25,7 +27,8 @@
   input  logic [11:0] apb_pic_height,
   output logic [2:0]  apb_status,
   output logic [3:0]  apb_error_events,
-  output logic [31:0] apb_decision_count
+  output logic [31:0] apb_decision_count,
+  output logic [15:0] apb_interval_max
 );
 
   logic reset_in_pclk;
@@ -85,14 +88,14 @@
     );
   end
 
-  // decision count to APB
-  lira_cdc_snapshot #(.WIDTH(32)) u_decision_count (
+  // decision count and largest CU interval to APB, in one snapshot
+  lira_cdc_snapshot #(.WIDTH(48)) u_decision_count (
     .source_clk        (clk),
     .source_reset      (core_side_reset),
-    .source_value      (decision_count),
+    .source_value      ({interval_max, decision_count}),
     .destination_clk   (pclk),
     .destination_reset (apb_side_reset),
-    .destination_value (apb_decision_count)
+    .destination_value ({apb_interval_max, apb_decision_count})
   );
 
 endmodule
--- a/rtl/lira_sequencer.sv
+++ b/rtl/lira_sequencer.sv
@@ -86,6 +86,7 @@
   output logic status_ready,
   output logic status_busy,
   output logic [31:0] cu_total,
+  output logic [15:0] cu_interval_max,
   output logic [3:0] error_events
 );
 
@@ -742,4 +743,35 @@
     end
   end
 
+  // cycles since the last decision
+  logic [15:0] cu_interval;
+  logic cu_interval_open;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      cu_interval <= '0;
+    end else if (decision_sent) begin
+      cu_interval <= 16'd1;
+    end else if (cu_interval != 16'hFFFF) begin
+      cu_interval <= cu_interval + 16'd1;
+    end
+  end
+
+  // The maximum changes only with cu_total, in the same cycle, so that a
+  // snapshot of the two always holds a matching pair.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      cu_interval_open <= 1'b0;
+      cu_interval_max <= '0;
+    end else if (run_state == RUN_DISABLED && enable) begin
+      cu_interval_open <= 1'b0;
+      cu_interval_max <= '0;
+    end else if (decision_sent) begin
+      cu_interval_open <= 1'b1;
+      if (cu_interval_open && cu_interval > cu_interval_max) begin
+        cu_interval_max <= cu_interval;
+      end
+    end
+  end
+
 endmodule
