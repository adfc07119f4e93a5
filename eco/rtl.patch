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
@@ -159,6 +164,7 @@
   logic [7:0] reload_index;
   logic [127:0] reload_data;
   logic [1:0] done_count;
+  logic [8:0] width_cus;
   logic ctu_done;
   logic residual_cu_done;
   logic residual_cu_last_in_ctu;
@@ -177,6 +183,7 @@
     .config_pic_height(config_pic_height),
     .abort(abort),
     .open(open),
+    .width_cus(width_cus),
     .init_start(init_start),
     .slice_qp(slice_qp),
     .init_done(init_done),
@@ -227,6 +234,7 @@
     .status_ready(status[1]),
     .status_busy(status[2]),
     .cu_total(decision_count),
+    .cu_interval_max(interval_max),
     .error_events(error_events)
   );
 
@@ -304,6 +312,7 @@
     .cu_reload(ref_cu_reload),
     .decided(mode_valid),
     .filled_count(filled_count),
+    .width_cus(width_cus),
     .ctu_done(ctu_done),
     .done_count(done_count),
     .reload_header(reload_header),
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
--- a/rtl/lira_block_reader.sv
+++ b/rtl/lira_block_reader.sv
@@ -64,6 +64,7 @@
   output logic [1:0] block_comp,
 
   output logic cu_complete,
+  output logic [5:0] cu_complete_z_index,
   output logic cu_complete_last_in_ctu
 );
 
@@ -323,6 +324,7 @@
   end
 
   assign cu_complete = capture_valid && capture_last && capture_component == LAST_COMPONENT;
+  assign cu_complete_z_index = capture_z;
   assign cu_complete_last_in_ctu = capture_last_in_ctu;
 
   assign column_valid = capture_valid && capture_slot < 5'(SLOT_ABOVE) && capture_cx == 3'd7;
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
--- a/rtl/lira_ref_builder.sv
+++ b/rtl/lira_ref_builder.sv
@@ -4,9 +4,10 @@
 // reader that follows, component after component, for the CUs that the hub has
 // decided. After the residual reader's last CU of a CTU, the CTU's row 63 is
 // copied into the line buffer and the CTU is reported done, so that its bank
-// can be released. A reload writes the left-column store, the line buffer and
-// the saved corners while no reader is active, and its CTU takes the corner
-// from the header.
+// can be released. At the right edge of the picture the copy comes as soon as
+// the residual reader has left the CTU's top row. A reload writes the
+// left-column store, the line buffer and the saved corners while no reader is
+// active, and its CTU takes the corner from the header.
 module lira_ref_builder
   import lira_pkg::*;
 (
@@ -30,6 +31,7 @@
 
   input  logic decided,
   input  logic [1:0] filled_count,
+  input  logic [8:0] width_cus,
   output logic ctu_done,
   output logic [1:0] done_count,
 
@@ -123,6 +125,7 @@
   block_t [READERS-1:0] reader_block;
   logic [READERS-1:0][1:0] reader_block_comp;
   logic [READERS-1:0] reader_complete;
+  logic [READERS-1:0][5:0] reader_complete_z_index;
   logic [READERS-1:0] reader_complete_last_in_ctu;
 
   logic lane_entry_ready;
@@ -140,7 +143,14 @@
   logic [2:0] corner_saved;
   logic [2:0][7:0] corner_save;
   logic [2:0][127:0] line_read_data;
+  logic row_end;
+  logic copy_start;
+  logic copy_end;
+  logic copy_made;
   logic ctu_finished;
+  logic finish_waiting;
+  logic ctu_leaves;
+  logic [1:0] next_ctu_index;
 
   // arbitration
   logic [READERS-1:0] copy_owns;
@@ -156,6 +166,20 @@
   assign push_link_corner = cu_reload || (has_previous && !previous_bottom && previous_ctu_x + 6'd1 == cu_ctu_x);
   assign push_link_wait = has_previous && !previous_bottom && (previous_ctu_x == cu_ctu_x || previous_ctu_x == cu_ctu_x + 6'd1);
 
+  // The CUs of the CTU after the residual reader's stop waiting once that CTU
+  // has made its copy early.
+  assign next_ctu_index = done_count + 2'd1;
+
+  always_ff @(posedge clk) begin
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      if (push && write_pointer[2:0] == 3'(entry)) begin
+        entry_link_wait[entry] <= cu_first_in_ctu ? push_link_wait : ctu_link_wait;
+      end else if (copy_made && entry_ctu_index[entry] == next_ctu_index) begin
+        entry_link_wait[entry] <= 1'b0;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (push) begin
       entry_z_index[write_pointer[2:0]] <= cu_z_index;
@@ -166,7 +190,6 @@
       entry_bottom[write_pointer[2:0]] <= cu_bottom;
       entry_full_width[write_pointer[2:0]] <= cu_full_width;
       entry_link_corner[write_pointer[2:0]] <= cu_first_in_ctu ? push_link_corner : ctu_link_corner;
-      entry_link_wait[write_pointer[2:0]] <= cu_first_in_ctu ? push_link_wait : ctu_link_wait;
     end
   end
 
@@ -283,6 +306,7 @@
       .block(reader_block[reader]),
       .block_comp(reader_block_comp[reader]),
       .cu_complete(reader_complete[reader]),
+      .cu_complete_z_index(reader_complete_z_index[reader]),
       .cu_complete_last_in_ctu(reader_complete_last_in_ctu[reader])
     );
 
@@ -370,35 +394,63 @@
     end
   end
 
-  // row 63 into the line buffer at the end of a CTU, except in the bottom row
+  // Row 63 goes into the line buffer before the CTU is done, except in the
+  // bottom row. The residual reader's CTU is always CTU done_count.
+  // A CTU at the right edge is copied once the residual reader has completed
+  // a CU at z = 21 or later, past the whole top row, because the next CTU may
+  // lie below it and wait for the copy. Any other CTU is copied after its last
+  // CU, since the CTU to its right may still read its above-left corner from
+  // the old word. The edge test is registered: the reader's ctu_x has long
+  // settled when a CU at z = 21 or later completes.
+  always_ff @(posedge clk) begin
+    row_end <= {reader_ctu_x[RESIDUAL], 3'b000} + 9'd8 >= width_cus;
+  end
+
   assign ctu_finished = reader_complete[RESIDUAL] && reader_complete_last_in_ctu[RESIDUAL];
+  assign copy_start = reader_complete[RESIDUAL] && !reader_bottom[RESIDUAL] && !copy_active && !copy_made
+                   && (reader_complete_last_in_ctu[RESIDUAL] || (row_end && reader_complete_z_index[RESIDUAL] >= 6'd21));
+  assign copy_end = copy_active && copy_step == 3'd4;
+  assign ctu_leaves = (ctu_finished && (reader_bottom[RESIDUAL] || copy_made)) || (copy_end && finish_waiting);
 
   always_ff @(posedge clk) begin
     if (reset || abort) begin
       copy_active <= 1'b0;
       copy_step <= '0;
+      copy_made <= 1'b0;
+      finish_waiting <= 1'b0;
       done_count <= '0;
       ctu_done <= 1'b0;
     end else begin
-      ctu_done <= 1'b0;
-      if (ctu_finished && reader_bottom[RESIDUAL]) begin
+      ctu_done <= ctu_leaves;
+      if (ctu_leaves) begin
         done_count <= done_count + 2'd1;
-        ctu_done <= 1'b1;
-      end else if (ctu_finished) begin
+      end
+
+      if (copy_start) begin
         copy_active <= 1'b1;
         copy_step <= '0;
-      end else if (copy_active && copy_step == 3'd4) begin
+      end else if (copy_end) begin
         copy_active <= 1'b0;
-        done_count <= done_count + 2'd1;
-        ctu_done <= 1'b1;
       end else if (copy_active) begin
         copy_step <= copy_step + 3'd1;
       end
+
+      if (ctu_leaves) begin
+        copy_made <= 1'b0;
+      end else if (copy_end) begin
+        copy_made <= 1'b1;
+      end
+
+      if (ctu_leaves) begin
+        finish_waiting <= 1'b0;
+      end else if (ctu_finished) begin
+        finish_waiting <= 1'b1;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (ctu_finished) begin
+    if (copy_start) begin
       copy_ctu_x <= reader_ctu_x[RESIDUAL];
       copy_bank <= reader_ctu_index[RESIDUAL][0];
     end
--- a/rtl/lira_sequencer.sv
+++ b/rtl/lira_sequencer.sv
@@ -20,6 +20,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
   output logic abort,
   output logic open,
+  output logic [8:0] width_cus,
   output logic init_start,
   output logic [5:0] slice_qp,
   input  logic init_done,
@@ -86,6 +87,7 @@
   output logic status_ready,
   output logic status_busy,
   output logic [31:0] cu_total,
+  output logic [15:0] cu_interval_max,
   output logic [3:0] error_events
 );
 
@@ -120,7 +122,6 @@
   run_state_t run_state;
   cu_state_t cu_state;
 
-  logic [8:0] width_cus;
   logic [2:0] bottom_rows;
   logic first_after_enable;
 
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
