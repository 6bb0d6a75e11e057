diff -ruN a/rtl/common/mc_pkg.sv b/rtl/common/mc_pkg.sv
--- a/rtl/common/mc_pkg.sv
+++ b/rtl/common/mc_pkg.sv
@@ -31,6 +31,9 @@
   localparam logic [3:0] ST_NO_REF = 4'd4;
   localparam logic [3:0] ST_READ_ERROR = 4'd5;
 
+  // Layout revision in status bits 19:16
+  localparam logic [3:0] LAYOUT_REVISION = 4'd1;
+
   // Picture geometry
   localparam int COORD_W = 15;
   localparam int DIM_W = 13;
diff -ruN a/rtl/top/mc_dispatch.sv b/rtl/top/mc_dispatch.sv
--- a/rtl/top/mc_dispatch.sv
+++ b/rtl/top/mc_dispatch.sv
@@ -127,6 +127,11 @@
   assign ref_missing = !ref_loaded[ref0] | (bi & !ref_loaded[ref1]);
   assign block_status = set_missing ? ST_NO_SET : ST_NO_REF;
 
+  // Status read taken this cycle
+  // It samples both error flags now and clears what it reports. A read
+  // error pulse that arrives in the same cycle sets the flag again.
+  logic status_read;
+
   // L2 status, registered at this end of the long wires from the L2
   logic busy_q;
   logic read_error_q;
@@ -137,7 +142,7 @@
       read_error_q <= 1'b0;
     end else begin
       busy_q <= l2_busy;
-      read_error_q <= read_error_seen;
+      read_error_q <= read_error_seen | (read_error_q & !status_read);
     end
   end
 
@@ -150,7 +155,7 @@
   logic [QUEUE_W-1:0]  answer_entry;
   logic [QUEUE_W-1:0]  block_entry;
 
-  assign status_info = {10'd0, ref_loaded, set_loaded, 2'b00, bad_seen, read_error_q};
+  assign status_info = {6'd0, LAYOUT_REVISION, ref_loaded, set_loaded, 2'b00, bad_seen, read_error_q};
   assign answer_entry = {1'b1, opcode, ST_OK, 20'd0, 26'd0};
   assign block_entry = {1'b0, bi, mode_shift, packet_header[5], 3'd0, bx, by, packet_header[31:6]};
 
@@ -168,6 +173,8 @@
   logic status_settled;
 
   assign status_settled = queue_count == 5'd0 && merge_idle;
+  assign status_read = state == IDLE && packet_valid && !queue_full && packet_status == ST_OK
+    && opcode == OP_STATUS && status_settled;
 
   always_comb begin
     packet_taken = 1'b0;
@@ -327,6 +334,11 @@
           state <= IDLE;
         end
       endcase
+
+      // A status read clears the flag that it reports
+      if (status_read) begin
+        bad_seen <= 1'b0;
+      end
     end
   end
 
diff -ruN a/rtl/top/mc_l2_miss.sv b/rtl/top/mc_l2_miss.sv
--- a/rtl/top/mc_l2_miss.sv
+++ b/rtl/top/mc_l2_miss.sv
@@ -318,12 +318,13 @@
     end
   end
 
-  // Keep the read error sticky
+  // Read error, one pulse for each error beat taken
+  // The dispatcher keeps the flag, so that a status read can clear it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_error_seen <= 1'b0;
-    end else if (beat_take && fill_err) begin
-      read_error_seen <= 1'b1;
+    end else begin
+      read_error_seen <= beat_take && fill_err;
     end
   end
 
