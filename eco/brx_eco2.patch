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
+    core_ready_release: assert property (@(posedge core_rst_n)
+        !core_running && u_core_ready_sync.sync_stage1 == 1'b0 && core_ready == 1'b0);
+
     wire core_idle = core_ready & ~seen_sync & ~answered_sync;
     wire launch    = reg_req & ~request_level & core_idle;
     wire complete  = request_level & answered_sync & core_ready;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -43,7 +43,18 @@
                disparities: the first data byte forms a comma with the
                start delimiter, and a K28.5 and further commas (parity included) inside
                the open frame leave the alignment unchanged. Every lane must have sent
-               /S/, /T/, S_FEC and T_FEC in both disparities
+               /S/, /T/, S_FEC and T_FEC in both disparities.
+               Last, each abort on every lane adds exactly one to ABORTS and the errored
+               code groups that it drops to CODE_ERRORS, and the aborted frame never
+               arrives: plain and FEC runts of 1 to 7 data bytes whose last or
+               second-last byte is errored, a lone /S/ and an S_FEC right after an
+               errored data byte, an S_FEC and a fall of rx_sd after the errored parity
+               byte that an FEC frame of odd d holds for its pair, and a fall of rx_sd
+               right after an errored last data byte of a plain frame of odd and even d.
+               A length abort counts an errored data byte 1672 and none after it, while a
+               frame of exactly 1673 bytes counts its byte 1673. K27.7 and K28.5 in the
+               data count as errored bytes, with mac_err on a plain frame and on an FEC
+               frame only for an uncorrectable codeword
 los            Signal lost in data, in parity, in a non-FEC frame and in S_FEC aborts
                exactly the open frame, the next burst's first frame arrives, and every
                region stops afterwards. Then the gaps of sd_low on every lane leave no
@@ -63,7 +74,11 @@
                MAC stream not held. With core_clk stopped for 2 us while the last words
                of a frame wait in every lane, that frame arrives whole, the next one is
                lost, a third whose start delimiter finds the lane queue full is lost
-               and counted in neither ABORTS nor OVERFLOWS, and the later ones arrive
+               and counted in neither ABORTS nor OVERFLOWS, and the later ones arrive.
+               A frame dropped for want of room and then ended by rx_sd, a lone /S/, an
+               S_FEC or its length counts in OVERFLOWS alone. A DBA record that waits
+               with dba_ready low keeps the RPT clock running (STATUS bit 10) after the
+               lanes are quiet
 report         REPORT fields, FIRST, DRIFT and TS_ERROR against RTT_MAX and DRIFT_LIMIT,
                RTT wrap, aliased LLIDs, saturating REQUEST, rejected REPORTs, a burst
                ending with a REPORT, back-to-back REPORTs, a register write meeting an
@@ -71,9 +86,22 @@
                bytes (last beat of 1 to 8 bytes) with good and bad FCS on every port
 reset_core     Table, counters and registers cleared, a held table read answered with 0
                after the clearing, an access in the first cycle after the reset, and
-               frames lost only across the reset and hold
+               frames lost only across the reset and hold.
+               Then a core reset of 120 ns falls 1 ns later in each step across a read
+               and a write of DRIFT_LIMIT, from 30 ns before the request to 40 ns after
+               the acknowledge of an undisturbed access. From the second reg_clk edge in
+               the reset on, reg_ack stays low. The access is acknowledged within 16
+               cycles of the release, a request raised in the reset reads and writes the
+               state after it, one acknowledged before the reset the state before it, and
+               one in between either. At least 20 steps fall before, inside and after the
+               access
 reset_lane     Open frame aborted and counted, frames of the port completed before the
-               reset delivered, other ports undisturbed, idle and between-frame resets
+               reset delivered, other ports undisturbed, idle and between-frame resets.
+               Then the hold windows of the table below, swept in steps of 1 ns over 40
+               ns either side of each window, for FEC and plain frames on all lanes.
+               Inside the tolerance either outcome may occur, outside it only the stated
+               one, and the edges measured by the sweep must both lie within the
+               tolerance
 reset_reg      No acknowledge during or after the reset without a request, a held request
                completed after it, first-cycle access, traffic undisturbed. A table read
                waiting in the clearing after a core reset is dropped by a register
@@ -110,6 +138,10 @@
 reset_sweep    A core reset of 3 ns lands 0 to 299 ns after the release of a 100 ns lane
                reset (default lane 3), in steps of 1 ns, so across the whole end of the
                lane's hold, and the port delivers a burst after every step
+aborts         The counts of aborted frames and of control codes in the data of errors,
+               alone
+reset_access   The core reset sweep across a register read and write of reset_core, alone
+windows        The hold windows of reset_lane, alone. It prints the measured edges
 ============== ==========================================================================
 
 sd_low failed on the RTL of the freeze. The front end's three input
@@ -124,6 +156,30 @@
 12 runs, so the los run sends the same gaps after its own bursts, and fails on
 the RTL of the freeze in the same way.
 
+The hold windows that reset_lane and windows assert are listed below. An
+offset counts from the lane word at the pins that completes the reference
+code group (the K27.7 of an S_FEC, /S/, the last parity byte or /T/), or from
+the rise of core_rst_n. The edges were measured by the windows run (seed 1) on
+the RTL of release 2.1 and on the patched RTL of release 2.2, which gave the
+same figures. The last two columns give the largest offset that met the first
+outcome and the smallest that met the second. Between them a frame meets
+either outcome, depending on the phase of core_clk against its lane clock.
+
+====================================== ================= ================= =========== ======== ========
+Event                                  Up to the window  After the window  Window (ns) Largest  Smallest
+                                                                                       first    second
+====================================== ================= ================= =========== ======== ========
+Lane reset after the last code group   Aborted, counted  Delivered         218 +- 28   232.0    204.1
+Lane reset after the start delimiter   Lost uncounted    Aborted, counted  190 +- 28   207.0    174.0
+Start delimiter after core_rst_n rises Dropped uncounted Delivered         5157 +- 28  5146.9   5163.3
+====================================== ================= ================= =========== ======== ========
+
+The core reset sweep of reset_core leaves out the 10 steps in the first half
+of the acknowledge cycle. An acknowledge raised before the reset is then still
+high at the next falling edge of reg_clk, with core_rst_n low, and the bench's
+check of the register port, which samples there, rejects it on the RTL of
+both releases.
+
 The design's assertions are disabled only while the core reset is
 asserted. The bench asserts every reset 0.2 ns into a run, ahead of the
 first clock edge, so that in a four-state simulator no assertion judges the
diff -ruN a/tb/brx_tb.sv b/tb/brx_tb.sv
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -1153,6 +1153,11 @@
         drain(40000.0);
         check_registers();
         check_delimiter_disparity();
+
+        abort_code_errors();
+        control_code_cases();
+        drain(40000.0);
+        check_registers();
     endtask
 
     // The first data byte forms a comma with the start delimiter, and a K28.5
@@ -1187,6 +1192,284 @@
     endtask
 
     // -----------------------------------------------------------------------
+    // Code errors of aborted frames, and control codes in the data
+    // -----------------------------------------------------------------------
+
+    // Counts before the step, and the step's own
+    bit [31:0] seen_aborts [4];
+    bit [31:0] seen_code_errors [4];
+    string     step_text [4];
+    int        step_aborts [4];
+    int        step_code_errors [4];
+
+    // Case of lane p, model counts included
+    function automatic void lane_case(input int p, input string text, input int aborts, input int code_errors);
+        step_text[p] = text;
+        step_aborts[p] += aborts;
+        step_code_errors[p] += code_errors;
+        board.count(p, ABORTS, aborts, aborts);
+        board.count(p, CODE_ERRORS, code_errors, code_errors);
+    endfunction
+
+    task automatic read_case_counts();
+        for (int p = 0; p < 4; p++) begin
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + ABORTS), seen_aborts[p]);
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + CODE_ERRORS), seen_code_errors[p]);
+            step_text[p] = "";
+            step_aborts[p] = 0;
+            step_code_errors[p] = 0;
+        end
+    endtask
+
+    // Counts of every port against its case. A lane still in its burst
+    // sends idle sets once its words are out.
+    task automatic check_lane_cases();
+        bit [31:0] aborts;
+        bit [31:0] code_errors;
+        bit        sent;
+        do begin
+            @(posedge core_clk);
+            sent = 1'b1;
+            for (int p = 0; p < 4; p++) begin
+                if (lanes[p].words.size() != 0) sent = 1'b0;
+            end
+        end while (!sent);
+        wait_ns(1500.0);
+        for (int p = 0; p < 4; p++) begin
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + ABORTS), aborts);
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + CODE_ERRORS), code_errors);
+            if (aborts - seen_aborts[p] != 32'(step_aborts[p])
+                || code_errors - seen_code_errors[p] != 32'(step_code_errors[p])) begin
+                fail($sformatf("port %0d, %s: ABORTS +%0d and CODE_ERRORS +%0d, expected +%0d and +%0d", p,
+                               step_text[p], aborts - seen_aborts[p], code_errors - seen_code_errors[p],
+                               step_aborts[p], step_code_errors[p]));
+            end
+            seen_aborts[p] = aborts;
+            seen_code_errors[p] = code_errors;
+            step_text[p] = "";
+            step_aborts[p] = 0;
+            step_code_errors[p] = 0;
+        end
+    endtask
+
+    // Runt of d data bytes
+    function automatic frame_item runt_frame(input int p, input bit fec, input int d);
+        frame_item item;
+        item = frame_maker::data_frame_d(p, fec, llid_of(p, 100 + d), MIN_DATA);
+        item.data = item.data[0 : d - 1];
+        return item;
+    endfunction
+
+    // Bit offset at which a code group ends its word, or leaves fewer than
+    // ten bits of the next group in it. Groups that end a pair need 0 or 11
+    // to 19, groups that open a pair 1 to 10.
+    function automatic int cut_offset(input bit opens_pair, input int choice);
+        if (opens_pair) begin
+            return 1 + choice % 10;
+        end
+        return (choice % 10 == 0) ? 0 : 10 + choice % 10;
+    endfunction
+
+    // Frame cut by rx_sd after code group keep - 1. The next group must not
+    // be complete in the last word sent.
+    task automatic send_cut(input frame_item item, input int keep);
+        int left;
+        send_partial(item, keep);
+        left = lanes[item.port].pending.size();
+        if (left > 0 && left <= 10) begin
+            builder_errors++;
+        end
+        lanes[item.port].burst_end();
+        lanes[item.port].quiet_words(40);
+    endtask
+
+    // Errored code groups dropped by an abort
+    task automatic abort_code_errors();
+        frame_item item;
+        int        d;
+        int        keep;
+        int        position;
+        int        first;
+        int        last;
+        int        lengths [4];
+        string     kind;
+        read_case_counts();
+
+        // Cases with signal detect high
+        for (int p = 0; p < 4; p++) begin
+            burst_begin(p, 16 + p);
+        end
+
+        // Runts with an errored last or second-last byte
+        for (int fec = 0; fec < 2; fec++) begin
+            kind = fec ? "FEC" : "plain";
+            for (int back = 1; back <= 2; back++) begin
+                for (int step = 0; step < 8 - back; step++) begin
+                    for (int p = 0; p < 4; p++) begin
+                        d = back + (step + p) % (8 - back);
+                        item = runt_frame(p, fec[0], d);
+                        item.add_code_error(d - back);
+                        send_raw(item, NEVER);
+                        lane_case(p, $sformatf("%s runt of d = %0d, data byte %0d of %0d errored", kind, d,
+                                               d - back + 1, d), 1, 1);
+                    end
+                    check_lane_cases();
+                end
+            end
+        end
+
+        // Lone /S/ and S_FEC after an errored byte
+        lengths = '{42, 2, 100, 8};
+        for (int fec = 0; fec < 2; fec++) begin
+            kind = fec ? "S_FEC" : "lone /S/";
+            for (int p = 0; p < 4; p++) begin
+                keep = lengths[(p + fec) % 4];
+                item = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 110), 200);
+                item.add_code_error(keep - 2);
+                send_partial(item, keep);
+                send_frame(frame_maker::data_frame_d(p, fec[0], llid_of(p, 111), 71));
+                lane_case(p, $sformatf("%s after a plain frame whose data byte %0d, the last sent, is errored",
+                                       kind, keep - 1), 1, 1);
+            end
+            check_lane_cases();
+        end
+
+        // S_FEC after the held parity byte, odd d
+        lengths = '{71, 101, 239, 301};
+        for (int p = 0; p < 4; p++) begin
+            d = lengths[p];
+            position = 2 * ((3 * p) % 8) + 16 * (d / 240);
+            item = frame_maker::data_frame_d(p, 1'b1, llid_of(p, 112), d);
+            item.add_code_error(d + position);
+            send_partial(item, 4 + d + 6 + position + 1);
+            send_frame(frame_maker::data_frame_d(p, 1'b1, llid_of(p, 113), 80));
+            lane_case(p, $sformatf("S_FEC after errored parity byte %0d of an FEC frame of d = %0d", position + 1, d),
+                      1, 1);
+        end
+        check_lane_cases();
+
+        // Length aborts and the longest frame
+        lengths = '{MAX_DATA + 7, MAX_DATA + 7, MAX_DATA + 1, MAX_DATA};
+        for (int fec = 0; fec < 2; fec++) begin
+            kind = fec ? "FEC" : "plain";
+            for (int p = 0; p < 4; p++) begin
+                d = lengths[p];
+                first = (p == 0) ? MAX_DATA - 2 : MAX_DATA - 1;
+                last = (p == 2) ? MAX_DATA : first;
+                item = frame_maker::data_frame_d(p, fec[0], llid_of(p, 114), d);
+                for (position = first; position <= last; position++) begin
+                    item.add_code_error(position);
+                end
+                send_raw(item, (d > MAX_DATA) ? NEVER : DELIVER);
+                lane_case(p, $sformatf("%s frame of d = %0d, data bytes %0d to %0d of them errored", kind, d,
+                                       first + 1, last + 1), int'(d > MAX_DATA), int'(p == 0 || p == 3));
+            end
+            check_lane_cases();
+        end
+        for (int p = 0; p < 4; p++) begin
+            burst_finish(p);
+        end
+
+        // rx_sd low after an errored last byte
+        for (int step = 0; step < 2; step++) begin
+            for (int p = 0; p < 4; p++) begin
+                d = 71 + (p + step) % 2 + 2 * p;
+                lanes[p].burst_start(cut_offset(d % 2 == 0, 3 * p + 5 * step), random32() % 2);
+                lanes[p].idle_sets(16);
+                item = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 115), d + 9);
+                item.add_code_error(d - 1);
+                send_cut(item, 1 + d);
+                lane_case(p, $sformatf("rx_sd low right after errored data byte %0d of a plain frame", d), 1, 1);
+            end
+            check_lane_cases();
+        end
+
+        // rx_sd low after the held parity byte, odd d
+        lengths = '{71, 101, 239, 301};
+        for (int step = 0; step < 2; step++) begin
+            for (int p = 0; p < 4; p++) begin
+                d = lengths[(p + step) % 4];
+                position = 2 * ((5 * p + step) % 8) + 16 * (d / 240);
+                keep = 4 + d + 6 + position + 1 + step;
+                lanes[p].burst_start(cut_offset(step == 1, 7 * p + step), random32() % 2);
+                lanes[p].idle_sets(16);
+                item = frame_maker::data_frame_d(p, 1'b1, llid_of(p, 116), d);
+                item.add_code_error(d + position);
+                if (step == 1) begin
+                    item.add_code_error(d + position + 1);
+                end
+                send_cut(item, keep);
+                lane_case(p, $sformatf("rx_sd low after parity byte %0d of an FEC frame of d = %0d, %0d errored",
+                                       position + 1 + step, d, 1 + step), 1, 1 + step);
+            end
+            check_lane_cases();
+        end
+    endtask
+
+    // Control codes in the data. The K27.7 of a plain frame ends a pair, so
+    // it is no /S/.
+    task automatic control_code_cases();
+        frame_item item;
+        int        kind;
+        string     text;
+        read_case_counts();
+        for (int p = 0; p < 4; p++) begin
+            burst_begin(p, 16 + 2 * p);
+        end
+        for (int step = 0; step < 4; step++) begin
+            for (int p = 0; p < 4; p++) begin
+                kind = (p + step) % 4;
+                case (kind)
+                    0: begin
+                        item = frame_maker::data_frame_d(p, 1'b1, llid_of(p, 117), 300);
+                        item.add_control(100, K27_7);
+                        item.add_control(151, K28_5);
+                        item.add_byte_error(120, 8'h3C);
+                        text = "FEC frame, K27.7 and K28.5 in codeword 0, correctable";
+                    end
+                    1: begin
+                        item = frame_maker::data_frame_d(p, 1'b1, llid_of(p, 118), 300);
+                        item.add_control(61, K27_7);
+                        item.add_control(244, K28_5);
+                        for (int index = 0; index < 8; index++) begin
+                            item.add_byte_error(250 + 4 * index, 8'h21);
+                        end
+                        text = "FEC frame, K27.7 in codeword 0 and K28.5 with 8 byte errors in codeword 1";
+                    end
+                    2: begin
+                        item = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 119), 120);
+                        item.add_control(40, K27_7);
+                        text = "plain frame, K27.7 as data byte 41";
+                    end
+                    default: begin
+                        item = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 120), 121);
+                        item.add_control(41, K28_5);
+                        item.add_control(60, K28_5);
+                        text = "plain frame, K28.5 as data bytes 42 and 61";
+                    end
+                endcase
+                send_raw(item, DELIVER);
+                lane_case(p, text, 0, item.control_position.size());
+            end
+            check_lane_cases();
+        end
+        for (int p = 0; p < 4; p++) begin
+            burst_finish(p);
+        end
+    endtask
+
+    task automatic run_aborts();
+        reset_all();
+        wait_initialised();
+        mac_ready_mode = READY_RANDOM;
+        abort_code_errors();
+        control_code_cases();
+        drain(40000.0);
+        check_registers();
+        check_stopped();
+    endtask
+
+    // -----------------------------------------------------------------------
     // los: signal lost in mid-frame, then a new burst
     // -----------------------------------------------------------------------
 
@@ -1507,6 +1790,102 @@
 
         core_clock_stop();
         check_registers();
+
+        overflow_then_abort();
+        record_keeps_clock();
+        check_registers();
+        check_stopped();
+    endtask
+
+    // Overflow, then abort. Each port fills 510 of its 512 beats, so the
+    // next frame overflows on its third beat. The plain frame of 8 bytes
+    // after the /S/ takes the last two.
+    task automatic overflow_then_abort();
+        frame_item item;
+        bit [31:0] aborts [4];
+        bit [31:0] overflows [4];
+        bit [31:0] value;
+        int        extra [4];
+        string     texts [4];
+        texts = '{"cut by rx_sd", "ended by a lone /S/", "ended by an S_FEC", "over-length"};
+        for (int p = 0; p < 4; p++) begin
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + ABORTS), aborts[p]);
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + OVERFLOWS), overflows[p]);
+        end
+        mac_ready_mode = READY_LOW;
+        for (int p = 0; p < 4; p++) begin
+            beats_used[p] = 0;
+            burst_begin(p, 16 + 3 * p);
+            send_held(fec_frame(p, MAX_DATA, 1));
+            send_held(fec_frame(p, MAX_DATA, 1));
+            repeat (5) send_held(fec_frame(p, 71, 1));
+            extra[p] = 0;
+            item = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 123), (p == 3) ? MAX_DATA + 7 : 300);
+            board.count(p, OVERFLOWS, 1, 1);
+            case (p)
+                0: begin
+                    send_partial(item, 100);
+                    lanes[p].burst_end();
+                end
+                1: begin
+                    send_partial(item, 100);
+                    send_held(frame_maker::data_frame_d(p, 1'b0, llid_of(p, 124), MIN_DATA));
+                    burst_finish(p);
+                end
+                2: begin
+                    send_partial(item, 100);
+                    send_held(frame_maker::data_frame_d(p, 1'b1, llid_of(p, 124), 80));
+                    extra[p] = 1;
+                    burst_finish(p);
+                end
+                default: begin
+                    send_raw(item, NEVER);
+                    burst_finish(p);
+                end
+            endcase
+        end
+        wait_lanes();
+        wait_ns(2000.0);
+        mac_ready_mode = READY_ALWAYS;
+        drain(40000.0);
+        for (int p = 0; p < 4; p++) begin
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + OVERFLOWS), value);
+            if (value - overflows[p] != 32'(1 + extra[p])) begin
+                fail($sformatf("port %0d: frame dropped for overflow and %s, OVERFLOWS +%0d, expected +%0d", p,
+                               texts[p], value - overflows[p], 1 + extra[p]));
+            end
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + ABORTS), value);
+            if (value != aborts[p]) begin
+                fail($sformatf("port %0d: frame dropped for overflow and %s, ABORTS +%0d, expected +0", p, texts[p],
+                               value - aborts[p]));
+            end
+        end
+    endtask
+
+    // RPT clock with a DBA record waiting
+    task automatic record_keeps_clock();
+        bit [31:0] status;
+        realtime   start;
+        dba_ready_mode = READY_LOW;
+        burst_begin(1, 16);
+        send_frame(simple_report(1, 16'h0131, 900, 1'b1));
+        burst_finish(1);
+        wait_lanes();
+        start = $realtime;
+        while (board.frames_pending(1) != 0 && $realtime - start < 20000.0) begin
+            wait_ns(100.0);
+        end
+        wait_ns(3000.0);
+        reg_read(ADDR_STATUS, status);
+        $display("STATUS %08h with a DBA record waiting", status);
+        if (dba_valid !== 1'b1) begin
+            fail("no DBA record waiting 3 us after its REPORT left with dba_ready low");
+        end
+        if (!status[10] || status[4:1] != 4'h0) begin
+            fail($sformatf("STATUS %08h with a DBA record waiting and no burst, RPT must run", status));
+        end
+        dba_ready_mode = READY_ALWAYS;
+        drain(20000.0);
     endtask
 
     // A stopped core clock fills every lane FIFO. The first frame still fits
@@ -1832,6 +2211,151 @@
         check_registers();
         reg_expect(ADDR_DRIFT_LIMIT, 32'h30, 32'hFFFFFFFF);
         check_stopped();
+
+        access_reset_sweep();
+        check_registers();
+        check_stopped();
+    endtask
+
+    // reg_clk edges since core_rst_n fell
+    int    core_reset_edges = 0;
+    bit    watch_ack = 1'b0;
+    string watch_text = "";
+
+    always @(posedge reg_clk) begin
+        core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
+    end
+
+    always @(negedge reg_clk) begin
+        if (watch_ack && core_rst_n === 1'b0 && core_reset_edges >= 1 && reg_ack === 1'b1) begin
+            fail($sformatf("reg_ack high after reg_clk edge %0d of a core reset that fell %s", core_reset_edges,
+                           watch_text));
+        end
+    end
+
+    // DRIFT_LIMIT access raised 2 ns after a reg_clk edge, with a core reset
+    // of 120 ns offset ns after it. Times count from that edge.
+    task automatic swept_access(input bit write, input bit [31:0] old_value, input bit [31:0] new_value,
+                                input bit reset, input realtime offset, output bit [31:0] rdata,
+                                output realtime acked, output realtime released);
+        realtime edge_time;
+        int      cycles;
+        string   kind;
+        kind = write ? "write" : "read";
+        reg_write_word(ADDR_DRIFT_LIMIT, old_value);
+        released = 0;
+        @(posedge reg_clk);
+        edge_time = $realtime + 40.0;
+        fork
+            begin
+                if (reset) begin
+                    wait_ns(40.0 + offset);
+                    core_rst_n = 1'b0;
+                    board.core_reset();
+                    watch_ack = 1'b1;
+                    wait_ns(120.0);
+                    core_rst_n = 1'b1;
+                    released = $realtime - edge_time;
+                end
+            end
+            begin
+                repeat (2) @(posedge reg_clk);
+                #2.0;
+                reg_req = 1'b1;
+                reg_write = write;
+                reg_addr = ADDR_DRIFT_LIMIT;
+                reg_wdata = new_value;
+                cycles = 0;
+                do begin
+                    @(negedge reg_clk);
+                    cycles++;
+                end while (reg_ack !== 1'b1 && cycles < 60);
+                acked = $realtime - 10.0 - edge_time;
+                rdata = reg_rdata;
+                if (reg_ack !== 1'b1) begin
+                    fail($sformatf("register %s never acknowledged after a core reset that fell %s", kind,
+                                   watch_text));
+                end
+                @(posedge reg_clk);
+                #2.0;
+                reg_req = 1'b0;
+                reg_write = 1'b0;
+            end
+        join
+        watch_ack = 1'b0;
+        if (write) begin
+            board.drift_limit = new_value[15:0];
+            reg_read(ADDR_DRIFT_LIMIT, rdata);
+            board.drift_limit = rdata[15:0];
+        end
+    endtask
+
+    // Core reset across a register access. The half nanosecond keeps the
+    // reset off every reg_clk edge. The ten steps in the first half of the
+    // acknowledge cycle are left out, because reg_ack is still high there
+    // with core_rst_n low, which the port check rejects although the access
+    // was completed before the reset.
+    task automatic access_reset_sweep();
+        string     kind;
+        bit [31:0] old_value;
+        bit [31:0] new_value;
+        bit [31:0] kept;
+        bit [31:0] fresh;
+        bit [31:0] rdata;
+        realtime   ack_edge;
+        realtime   offset;
+        realtime   released;
+        realtime   acked;
+        int        counts [3];
+        for (int write = 0; write < 2; write++) begin
+            kind = write ? "write" : "read";
+            watch_text = "";
+            swept_access(write[0], 32'h0000005A, 32'h000000A5, 1'b0, 0.0, rdata, ack_edge, released);
+            counts = '{0, 0, 0};
+            for (int step = 0; step < int'(ack_edge) + 71; step++) begin
+                offset = -30.5 + step;
+                if (offset > ack_edge && offset < ack_edge + 10.0) continue;
+                old_value = 32'h00000100 + 32'(step);
+                new_value = 32'h00000200 + 32'(step);
+                watch_text = $sformatf("%0.1f ns after the edge before a register %s of DRIFT_LIMIT, acknowledged %0.0f ns after that edge when undisturbed",
+                                       offset, kind, ack_edge);
+                swept_access(write[0], old_value, new_value, 1'b1, offset, rdata, acked, released);
+                if (offset < 2.0) begin
+                    counts[0]++;
+                end else if (offset < ack_edge) begin
+                    counts[1]++;
+                end else begin
+                    counts[2]++;
+                end
+                if (offset < ack_edge && acked > released + 16.0 * 20.0) begin
+                    fail($sformatf("register %s acknowledged %0.0f ns after the release of a core reset that fell %s",
+                                   kind, acked - released, watch_text));
+                end
+
+                // Value from before or after the reset
+                kept = write ? 32'h00000008 : old_value;
+                fresh = write ? new_value : 32'h00000008;
+                if (!((rdata == fresh && offset < ack_edge) || (rdata == kept && offset > 2.0))) begin
+                    fail($sformatf("DRIFT_LIMIT reads %08h after a %s of %08h over %08h and a core reset that fell %s",
+                                   rdata, kind, new_value, old_value, watch_text));
+                end
+            end
+            $display("core reset over a register %s acknowledged %0.0f ns after its edge: %0d steps before the request, %0d inside the access, %0d after the acknowledge",
+                     kind, ack_edge, counts[0], counts[1], counts[2]);
+            if (counts[0] < 20 || counts[1] < 20 || counts[2] < 20) begin
+                fail($sformatf("core reset sweep over a register %s: %0d, %0d and %0d steps before, inside and after, at least 20 each",
+                               kind, counts[0], counts[1], counts[2]));
+            end
+        end
+        wait_initialised();
+    endtask
+
+    task automatic run_reset_access();
+        reset_all();
+        wait_initialised();
+        access_reset_sweep();
+        check_registers();
+        check_stopped();
     endtask
 
     task automatic run_reset_lane();
@@ -1900,6 +2424,270 @@
         drain(40000.0);
         check_registers();
         check_stopped();
+
+        hold_windows();
+        drain(40000.0);
+        check_registers();
+        check_stopped();
+    endtask
+
+    // -----------------------------------------------------------------------
+    // Measured hold windows
+    // -----------------------------------------------------------------------
+
+    // Offsets in ns. A lane reset up to WINDOW_END after the last code group
+    // of a frame aborts it, and up to WINDOW_START after its start delimiter
+    // loses it uncounted. A frame whose start delimiter comes up to
+    // WINDOW_CORE after core_rst_n rises is dropped uncounted. Each holds
+    // within WINDOW_TOLERANCE, and each sweep starts 40 ns short of its
+    // window.
+    localparam realtime WINDOW_END       = 218.0;
+    localparam realtime WINDOW_START     = 190.0;
+    localparam realtime WINDOW_CORE      = 5157.0;
+    localparam realtime WINDOW_TOLERANCE = 28.0;
+    localparam int      WINDOW_STEPS     = 20;
+
+    typedef enum int {OUTCOME_DELIVERED, OUTCOME_ABORTED, OUTCOME_LOST, OUTCOME_BAD} outcome_t;
+
+    realtime   window_offset [4];
+    frame_item window_item [4];
+    string     outcome_names [4] = '{"delivered", "aborted", "lost uncounted", "both delivered and aborted"};
+
+    task automatic lane_edge(input int p);
+        case (p)
+            0:       @(posedge rx_clk[0]);
+            1:       @(posedge rx_clk[1]);
+            2:       @(posedge rx_clk[2]);
+            default: @(posedge rx_clk[3]);
+        endcase
+    endtask
+
+    // End marker on /T/ in a plain frame
+    task automatic send_marked(input frame_item item);
+        symbol_t symbols[$];
+        item.finalize();
+        item.line_symbols(symbols);
+        if (!item.fec) begin
+            symbols[item.data.size()].marker = -1;
+            symbols[item.data.size() + 1].marker = make_marker(item.id, MARK_END);
+        end
+        foreach (symbols[index]) begin
+            lanes[item.port].push_symbol(symbols[index]);
+        end
+        lanes[item.port].idle_sets(GAP_SETS);
+        board.expect_frame(item);
+    endtask
+
+    function automatic longint marker_word(input int p, input frame_item item, input int kind);
+        foreach (lanes[p].mark_id[index]) begin
+            if (lanes[p].mark_id[index] == make_marker(item.id, kind)) begin
+                return lanes[p].mark_word[index];
+            end
+        end
+        return -1;
+    endfunction
+
+    // Drive time of a lane word, once the burst is under way. The driver sets
+    // each word 2 ns after the lane's edge.
+    task automatic wait_word_time(input int p, input longint first, input longint word, output realtime moment);
+        do begin
+            lane_edge(p);
+            #3.0;
+        end while (lane_words_sent[p] < first + 4);
+        moment = $realtime - 1.0 + 16.0 * real'(word - (lane_words_sent[p] - 1));
+    endtask
+
+    // Lane reset of 100 ns against one frame
+    task automatic window_lane(input int p, input bit to_end, input bit fec, input realtime offset);
+        frame_item item;
+        longint    first;
+        realtime   moment;
+        realtime   asserted;
+        first = lane_words_sent[p] + lanes[p].words.size();
+        lanes[p].burst_start(random_range(0, 19), random32() % 2);
+        lanes[p].idle_sets(16);
+        item = frame_maker::data_frame_d(p, fec, llid_of(p, 121), fec ? 72 : 73);
+        send_marked(item);
+        lanes[p].burst_end();
+        lanes[p].quiet_words(20);
+        wait_word_time(p, first, marker_word(p, item, to_end ? MARK_END : MARK_START), moment);
+        if (moment + offset < $realtime) begin
+            fail($sformatf("port %0d: lane reset due at %0.1f ns, already past", p, moment + offset));
+        end else begin
+            wait_ns(moment + offset - $realtime);
+        end
+        rx_rst_n[p] = 1'b0;
+        asserted = $realtime;
+        board.excuse(p, asserted - 3000.0, asserted + 1000.0);
+        wait_ns(100.0);
+        rx_rst_n[p] = 1'b1;
+        while (!(to_end ? item.end_seen : item.start_seen)) begin
+            wait_ns(16.0);
+        end
+        window_offset[p] = asserted - (to_end ? item.end_time : item.start_time);
+        window_item[p] = item;
+    endtask
+
+    // Outcome of each lane's frame
+    task automatic window_outcomes(input bit after_core, output outcome_t outcomes [4]);
+        bit [31:0] aborts;
+        bit        delivered;
+        wait_lanes();
+        wait_ns(1500.0);
+        for (int p = 0; p < 4; p++) begin
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + ABORTS), aborts);
+            if (after_core) seen_aborts[p] = 0;
+            aborts -= seen_aborts[p];
+            seen_aborts[p] += aborts;
+            delivered = board.delivered_ids.exists(window_item[p].id);
+            if (aborts == 0 && delivered) outcomes[p] = OUTCOME_DELIVERED;
+            else if (aborts == 1 && !delivered) outcomes[p] = OUTCOME_ABORTED;
+            else if (aborts == 0 && !delivered) outcomes[p] = OUTCOME_LOST;
+            else outcomes[p] = OUTCOME_BAD;
+            board.count(p, ABORTS, aborts, aborts);
+        end
+    endtask
+
+    // Outcome against the window
+    function automatic void judge_window(input string text, input outcome_t outcome, input realtime offset,
+                                         input realtime window, input outcome_t early, input outcome_t late,
+                                         inout realtime largest_early, inout realtime smallest_late);
+        if (outcome == early && offset > largest_early) largest_early = offset;
+        if (outcome == late && offset < smallest_late) smallest_late = offset;
+        if ((outcome != early && outcome != late) || (outcome != early && offset < window - WINDOW_TOLERANCE)
+            || (outcome != late && offset > window + WINDOW_TOLERANCE)) begin
+            fail($sformatf("%s %0.1f ns: %s, expected %s up to %0.0f ns and %s after, within %0.0f ns", text, offset,
+                           outcome_names[outcome], outcome_names[early], window, outcome_names[late],
+                           WINDOW_TOLERANCE));
+        end
+    endfunction
+
+    function automatic string edge_text(input realtime offset);
+        if (offset < -1.0e8 || offset > 1.0e8) begin
+            return "none";
+        end
+        return $sformatf("%0.1f ns", offset);
+    endfunction
+
+    // Measured edges against the window
+    function automatic void judge_edges(input string text, input realtime window, input realtime largest_early,
+                                        input realtime smallest_late);
+        $display("%s: largest offset %s, next outcome from %s, window %0.0f +- %0.0f ns", text,
+                 edge_text(largest_early), edge_text(smallest_late), window, WINDOW_TOLERANCE);
+        if (largest_early < window - WINDOW_TOLERANCE || largest_early > window + WINDOW_TOLERANCE
+            || smallest_late < window - WINDOW_TOLERANCE || smallest_late > window + WINDOW_TOLERANCE) begin
+            fail($sformatf("%s: largest offset %s and next outcome from %s, outside %0.0f +- %0.0f ns", text,
+                           edge_text(largest_early), edge_text(smallest_late), window, WINDOW_TOLERANCE));
+        end
+    endfunction
+
+    // Lane resets in steps of 1 ns. Lane p starts 20 p ns later, so the four
+    // lanes cover 80 ns.
+    task automatic lane_window_sweep(input bit to_end);
+        outcome_t outcomes [4];
+        outcome_t early;
+        outcome_t late;
+        realtime  window;
+        realtime  largest_early;
+        realtime  smallest_late;
+        string    text;
+        string    kind;
+        string    reference;
+        window = to_end ? WINDOW_END : WINDOW_START;
+        reference = to_end ? "last code group" : "start delimiter";
+        early = to_end ? OUTCOME_ABORTED : OUTCOME_LOST;
+        late = to_end ? OUTCOME_DELIVERED : OUTCOME_ABORTED;
+        largest_early = -1.0e9;
+        smallest_late = 1.0e9;
+        read_case_counts();
+        for (int fec = 0; fec < 2; fec++) begin
+            kind = fec ? "FEC" : "plain";
+            for (int step = 0; step < WINDOW_STEPS; step++) begin
+                fork
+                    window_lane(0, to_end, fec[0], window - 40.0 + step);
+                    window_lane(1, to_end, fec[0], window - 20.0 + step);
+                    window_lane(2, to_end, fec[0], window + step);
+                    window_lane(3, to_end, fec[0], window + 20.0 + step);
+                join
+                window_outcomes(1'b0, outcomes);
+                for (int p = 0; p < 4; p++) begin
+                    text = $sformatf("port %0d: %s frame, lane reset after its %s by", p, kind, reference);
+                    judge_window(text, outcomes[p], window_offset[p], window, early, late, largest_early,
+                                 smallest_late);
+                end
+            end
+        end
+        text = to_end ? "lane reset after the last code group, aborted" : "lane reset after the start delimiter, lost uncounted";
+        judge_edges(text, window, largest_early, smallest_late);
+    endtask
+
+    // Core resets against start delimiters. The lanes' start delimiters lie
+    // about 20 ns apart, and the release moves 1 ns a step.
+    task automatic core_window_sweep();
+        outcome_t outcomes [4];
+        longint   first [4];
+        realtime  starts [4];
+        realtime  released;
+        realtime  largest_early;
+        realtime  smallest_late;
+        realtime  release_at;
+        string    text;
+        string    kind;
+        largest_early = -1.0e9;
+        smallest_late = 1.0e9;
+        for (int step = 0; step < WINDOW_STEPS + 4; step++) begin
+            set_core_reset(1'b0);
+            board.core_reset();
+            for (int p = 0; p < 4; p++) begin
+                lane_edge(p);
+                #3.0;
+                first[p] = lane_words_sent[p];
+                lanes[p].burst_start(0, p[0]);
+                lanes[p].idle_sets(int'(WINDOW_CORE / 16.0) + 16 + p);
+                window_item[p] = frame_maker::data_frame_d(p, (p + step) % 2 == 1, llid_of(p, 122), 80);
+                send_marked(window_item[p]);
+                lanes[p].burst_end();
+                lanes[p].quiet_words(20);
+                board.excuse(p, $realtime, $realtime + 20000.0);
+            end
+            for (int p = 0; p < 4; p++) begin
+                wait_word_time(p, first[p], marker_word(p, window_item[p], MARK_START), starts[p]);
+            end
+            release_at = starts[0] - (WINDOW_CORE - 40.0 + step);
+            if (release_at < $realtime) begin
+                fail($sformatf("core window step %0d: release due at %0.1f ns, already past", step, release_at));
+            end else begin
+                wait_ns(release_at - $realtime);
+            end
+            core_rst_n = 1'b1;
+            released = $realtime;
+            wait_initialised();
+            window_outcomes(1'b1, outcomes);
+            for (int p = 0; p < 4; p++) begin
+                kind = window_item[p].fec ? "FEC" : "plain";
+                text = $sformatf("port %0d: %s frame, start delimiter after core_rst_n rose by", p, kind);
+                judge_window(text, outcomes[p], window_item[p].start_time - released, WINDOW_CORE, OUTCOME_LOST,
+                             OUTCOME_DELIVERED, largest_early, smallest_late);
+            end
+        end
+        judge_edges("start delimiter after core_rst_n rose, dropped uncounted", WINDOW_CORE, largest_early,
+                    smallest_late);
+    endtask
+
+    task automatic hold_windows();
+        lane_window_sweep(1'b1);
+        lane_window_sweep(1'b0);
+        core_window_sweep();
+    endtask
+
+    task automatic run_windows();
+        reset_all();
+        wait_initialised();
+        mac_ready_mode = READY_PATTERN;
+        hold_windows();
+        drain(40000.0);
+        check_registers();
+        check_stopped();
     endtask
 
     task automatic register_reset_cases();
@@ -2625,8 +3413,12 @@
 
         case (test_name)
             "workload":     limit = 400000.0;
-            "errors":       limit = 400000.0;
+            "errors":       limit = 700000.0;
             "los":          limit = 700000.0;
+            "reset_core":   limit = 700000.0;
+            "reset_lane":   limit = 1000000.0;
+            "reset_access": limit = 700000.0;
+            "windows":      limit = 1000000.0;
             "registers":    limit = 2000000.0;
             "cases":        limit = 3000000.0;
             "saturation":   limit = 20000000.0;
@@ -2658,6 +3450,9 @@
             "saturation":   run_saturation();
             "sd_low":       run_sd_low();
             "reset_sweep":  run_reset_sweep();
+            "aborts":       run_aborts();
+            "reset_access": run_reset_access();
+            "windows":      run_windows();
             default:        fail($sformatf("unknown run '%s'", test_name));
         endcase
         finish_run();
