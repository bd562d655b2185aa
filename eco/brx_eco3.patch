diff --git a/rtl/brx_lane_framer.v b/rtl/brx_lane_framer.v
index c46b3d7..16e48f3 100644
--- a/rtl/brx_lane_framer.v
+++ b/rtl/brx_lane_framer.v
@@ -388,7 +388,10 @@ module brx_lane_framer (
     // then the data bytes of the pair ahead of its delimiter. They ride on
     // the ABORT, or on the START that aborts the open frame. On any other
     // word the same terms repeat flags that the word already carries.
-    wire held_dropped = ((phase == PHASE_PLAIN_DATA) & ~over_one)
+    // Only the abort for length, by /T/ late or by no delimiter, leaves out a
+    // held byte past byte 1672.
+    wire plain_length_abort = window3_valid & over_one & ~sfec_found & ~start_found & ~end_first;
+    wire held_dropped = ((phase == PHASE_PLAIN_DATA) & ~plain_length_abort)
                       | ((phase == PHASE_FEC_PARITY) & carry_valid);
     wire fec_tail = (phase == PHASE_FEC_DATA) & window3_valid & (skip == 3'd0) & ~sfec_found & ~over_two;
     wire plain_tail = (phase == PHASE_PLAIN_DATA) & window3_valid & end_second & ~end_first & ~start_found
diff --git a/tb/README.rst b/tb/README.rst
index 0be39fe..40c1c21 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -56,7 +56,16 @@ errors         Non-FEC frames (mac_err and masked bytes for errored code groups)
                A length abort counts an errored data byte 1672 and none after it, while a
                frame of exactly 1673 bytes counts its byte 1673. K27.7 and K28.5 in the
                data count as errored bytes, with mac_err on a plain frame and on an FEC
-               frame only for an uncorrectable codeword
+               frame only for an uncorrectable codeword.
+               Then plain frames of d = 1673 and 1671 whose last data byte is errored
+               (other bytes on some lanes too) are cut in the next pair by a /S/ and a
+               plain frame, an S_FEC and an FEC frame, or a fall of rx_sd, each case on
+               every lane in a burst of its own. Each adds exactly one to ABORTS and
+               every errored byte, the held last byte included, to CODE_ERRORS, the
+               cut frame never arrives, and the frame after a start delimiter arrives
+               whole (FRAMES +1). Plain frames of d = 1674, 1675, 1680 and 1701 with
+               errored bytes before, at and past byte 1672 add one abort and the
+               errored bytes of their first 1672 alone.
                Then chains of start delimiters on every lane with mac_ready high. 1 to 8
                plain frames of k = 1, 2, 21, 22 or 301 data bytes are each cut by the
                next /S/, and a plain frame of d = 80 follows (an even k is filled to a
@@ -152,8 +161,8 @@ saturation     FRAMES of one port (default 1) stops at 0xFFFF after 65,540 minim
 reset_sweep    A core reset of 3 ns lands 0 to 299 ns after the release of a 100 ns lane
                reset (default lane 3), in steps of 1 ns, so across the whole end of the
                lane's hold, and the port delivers a burst after every step
-aborts         The counts of aborted frames and of control codes in the data of errors,
-               alone
+aborts         The counts of aborted frames, of control codes in the data and of aborts
+               after the last data byte of the longest frames, as in errors, alone
 reset_access   The core reset sweep across a register read and write of reset_core, alone
 abort_chain    The chains of start delimiters of errors, alone (about 1.2 ms of traffic)
 windows        The hold windows of reset_lane, alone. It prints the measured edges
diff --git a/tb/brx_tb.sv b/tb/brx_tb.sv
index ca1bd0c..1cdccb1 100644
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -1208,6 +1208,7 @@ module brx_tb;
         control_code_cases();
         drain(40000.0);
         check_registers();
+        last_byte_aborts();
         abort_chain_cases();
         drain(40000.0);
         check_registers();
@@ -1518,6 +1519,8 @@ module brx_tb;
         abort_code_errors();
         control_code_cases();
         drain(40000.0);
+        last_byte_aborts();
+        drain(40000.0);
         check_registers();
         check_stopped();
     endtask
@@ -1738,6 +1741,122 @@ module brx_tb;
         check_stopped();
     endtask
 
+    // -----------------------------------------------------------------------
+    // Aborts at the end of the longest frames
+    // -----------------------------------------------------------------------
+
+    typedef enum int {CUT_BY_START, CUT_BY_FEC_START, CUT_BY_SIGNAL} last_byte_cut_t;
+
+    // Data byte numbers from 1, for the case text
+    function automatic string byte_list(input int positions [$]);
+        string text;
+        text = "";
+        foreach (positions[index]) begin
+            text = {text, (index == 0) ? "" : ", ", $sformatf("%0d", positions[index] + 1)};
+        end
+        return text;
+    endfunction
+
+    // Plain frame of odd d cut in the pair after its errored last data byte,
+    // each case in a burst of its own
+    task automatic last_byte_case(input int p, input int d, input last_byte_cut_t cut, input int choice);
+        frame_item item;
+        int        errored [$];
+        string     text;
+        case (p)
+            0:       errored = '{d - 1};
+            1:       errored = '{d - 2, d - 1};
+            2:       errored = '{8, 1000, d - 1};
+            default: errored = '{0, 836, d - 3, d - 1};
+        endcase
+        if (cut == CUT_BY_SIGNAL) begin
+            lanes[p].burst_start(cut_offset(1'b0, choice), random32() % 2);
+        end else begin
+            lanes[p].burst_start(random_range(0, 19), random32() % 2);
+        end
+        lanes[p].idle_sets(16 + p);
+        item = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 80), d);
+        foreach (errored[index]) begin
+            item.add_code_error(errored[index]);
+        end
+
+        case (cut)
+            CUT_BY_START: begin
+                send_partial(item, 1 + d);
+                send_frame(frame_maker::data_frame_d(p, 1'b0, llid_of(p, 81), 80));
+                burst_finish(p);
+                text = "/S/ and a plain frame of d = 80";
+            end
+            CUT_BY_FEC_START: begin
+                send_partial(item, 1 + d);
+                send_frame(frame_maker::data_frame_d(p, 1'b1, llid_of(p, 82), 81 + p));
+                burst_finish(p);
+                text = $sformatf("S_FEC and an FEC frame of d = %0d", 81 + p);
+            end
+            default: begin
+                send_cut(item, 1 + d);
+                text = "rx_sd low";
+            end
+        endcase
+        chain_case(p, $sformatf("plain frame of d = %0d with data bytes %s errored, then %s", d,
+                                byte_list(errored), text), int'(cut != CUT_BY_SIGNAL), 1, errored.size());
+    endtask
+
+    // Over-length plain frame with errored bytes before, at and past byte
+    // 1672, of which only the first 1672 count
+    task automatic length_abort_case(input int p, input int d);
+        frame_item item;
+        int        errored [$];
+        int        counted;
+        for (int index = 0; index <= p; index++) begin
+            errored.push_back(20 + 400 * index);
+        end
+        errored = {errored, MAX_DATA - 3, MAX_DATA - 2, MAX_DATA - 1, d - 1};
+        if (d - 1 > MAX_DATA) begin
+            errored.push_back(MAX_DATA);
+        end
+        counted = 0;
+        foreach (errored[index]) begin
+            counted += int'(errored[index] < MAX_DATA - 1);
+        end
+        burst_begin(p, 16 + p);
+        item = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 83), d);
+        foreach (errored[index]) begin
+            item.add_code_error(errored[index]);
+        end
+        send_raw(item, NEVER);
+        burst_finish(p);
+        chain_case(p, $sformatf("plain frame of d = %0d with data bytes %s errored, %0d of them in the first 1672",
+                                d, byte_list(errored), counted), 0, 1, counted);
+    endtask
+
+    // The last data byte is still held when the abort comes, so it counts.
+    // Every lane meets every cut after d = 1673 and d = 1671.
+    task automatic last_byte_aborts();
+        int lengths [2];
+        int over [4];
+        mac_ready_mode = READY_RANDOM;
+        read_chain_counts();
+        lengths = '{MAX_DATA, MAX_DATA - 2};
+        for (int length = 0; length < 2; length++) begin
+            for (int step = 0; step < 3; step++) begin
+                for (int p = 0; p < 4; p++) begin
+                    last_byte_case(p, lengths[length], last_byte_cut_t'((p + step) % 3), 3 * p + 7 * step + length);
+                end
+                check_chain_cases(1'b0);
+            end
+        end
+
+        // Length aborts of odd and even d on every lane
+        over = '{MAX_DATA + 1, MAX_DATA + 2, MAX_DATA + 7, MAX_DATA + 28};
+        for (int step = 0; step < 2; step++) begin
+            for (int p = 0; p < 4; p++) begin
+                length_abort_case(p, over[(p + step) % 4]);
+            end
+            check_chain_cases(1'b0);
+        end
+    endtask
+
     // -----------------------------------------------------------------------
     // los: signal lost in mid-frame, then a new burst
     // -----------------------------------------------------------------------
@@ -3824,6 +3943,7 @@ module brx_tb;
             "saturation":   limit = 20000000.0;
             "reset_sweep":  limit = 20000000.0;
             "abort_chain":  limit = 2000000.0;
+            "aborts":       limit = 600000.0;
             default:        limit = 300000.0;
         endcase
         fork
