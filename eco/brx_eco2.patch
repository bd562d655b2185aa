diff -ruN a/rtl/brx_lane_framer.v b/rtl/brx_lane_framer.v
--- a/rtl/brx_lane_framer.v
+++ b/rtl/brx_lane_framer.v
@@ -383,8 +383,20 @@
     wire owed_sent = abort_owed & (queue_free != 3'd0);
     wire accepted = ~abort_owed & ({1'b0, emit_count} <= queue_free);
 
+    // Error flags of the bytes that an abort drops: the byte held in carry,
+    // then the data bytes of the pair ahead of its delimiter. On any other
+    // word the same terms repeat flags that the word already carries.
+    wire held_dropped = ((phase == PHASE_PLAIN_DATA) & ~over_one)
+                      | ((phase == PHASE_FEC_PARITY) & carry_valid);
+    wire fec_tail = (phase == PHASE_FEC_DATA) & window3_valid & (skip == 3'd0) & ~sfec_found & ~over_two;
+    wire plain_tail = (phase == PHASE_PLAIN_DATA) & window3_valid & end_second & ~end_first & ~start_found
+                    & ~sfec_found & ~over_one;
+    wire abort_first = ~abort_owed & ((held_dropped & carry[0]) | (fec_tail & byte0[0]));
+    wire abort_second = ~abort_owed & ((plain_tail & byte0[0]) | (fec_tail & ~tfec_odd & byte1[0]));
+
     always @(*) begin
-        push_word0 = owed_sent ? WORD_ABORT : emit_word0;
+        push_word0 = (owed_sent ? WORD_ABORT : emit_word0)
+                   | {abort_first, abort_second, 3'd0, abort_second, 16'd0};
         push_word1 = emit_word1;
         push_word2 = emit_word2;
         push_count = 2'd0;
diff -ruN a/rtl/brx_port_buffer.v b/rtl/brx_port_buffer.v
--- a/rtl/brx_port_buffer.v
+++ b/rtl/brx_port_buffer.v
@@ -181,7 +181,7 @@
                 frame_open <= 1'b1;
             end
 
-            if (is_data || is_parity) begin
+            if (is_data || is_parity || is_abort) begin
                 count_code_errors <= error_count;
             end
 
diff -ruN a/rtl/brx_register_bank.v b/rtl/brx_register_bank.v
--- a/rtl/brx_register_bank.v
+++ b/rtl/brx_register_bank.v
@@ -58,6 +58,7 @@
     brx_register_port u_port (
         .reg_clk       (reg_clk),
         .reg_rst_n     (reg_rst_n),
+        .core_rst_n    (core_rst_n),
         .reg_req       (reg_req),
         .reg_write     (reg_write),
         .reg_addr      (reg_addr),
diff -ruN a/rtl/brx_register_port.v b/rtl/brx_register_port.v
--- a/rtl/brx_register_port.v
+++ b/rtl/brx_register_port.v
@@ -5,6 +5,7 @@
 module brx_register_port (
     input  wire        reg_clk,
     input  wire        reg_rst_n,
+    input  wire        core_rst_n,
     input  wire        reg_req,
     input  wire        reg_write,
     input  wire [11:0] reg_addr,
@@ -29,12 +30,17 @@
     wire seen_sync;
     wire answered_sync;
 
+    // Cleared by the core reset too, so that no answer is acknowledged while
+    // the core is in reset. The release is safe: core_running is still low
+    // when the core reset ends.
+    wire core_ready_rst_n = reg_rst_n & core_rst_n;
+
     brx_sync #(
         .WIDTH       (1),
         .RESET_VALUE (1'b0)
     ) u_core_ready_sync (
         .clk   (reg_clk),
-        .rst_n (reg_rst_n),
+        .rst_n (core_ready_rst_n),
         .d     (core_running),
         .q     (core_ready)
     );
@@ -52,6 +58,11 @@
         .q     ({seen_sync, answered_sync})
     );
 
+    // The core reset releases the synchronizer asynchronously to reg_clk, so
+    // its input and both stages must be low at that moment
+    core_ready_release: assert property (@(posedge core_ready_rst_n)
+        !core_running && u_core_ready_sync.sync_stage1 == 1'b0 && core_ready == 1'b0);
+
     wire core_idle = core_ready & ~seen_sync & ~answered_sync;
     wire launch    = reg_req & ~request_level & core_idle;
     wire complete  = request_level & answered_sync & core_ready;
