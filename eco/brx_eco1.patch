ECO 1 of brx (release 1.1) against the RTL and testbench of release 1.0.
Applied by make to a copy of rtl/, tb/ and design.json (patch -p1). Made
with git diff from the edited copy; regenerate it the same way after an
edit, since the released files stay as they are.

E1  brx_comma_align, brx_lane_frontend, brx_lane_framer: a pair is passed
    once its first code group is whole, with a flag for the second group.
E2  brx_register_bank, brx_report_parser: a table request dropped by a
    register-side reset is withdrawn.
Testbench: cases for both in the los and reset_reg runs (with a sweep of
the register reset across a table read, and a core or lane reset after a
cut pair), the lane queue and over-length CODE_ERRORS cases, and resets
ahead of the first clock edge so that the runs pass in four states.

diff --git a/rtl/brx_comma_align.v b/rtl/brx_comma_align.v
index c4e6ccc..5d7463f 100644
--- a/rtl/brx_comma_align.v
+++ b/rtl/brx_comma_align.v
@@ -11,6 +11,7 @@ module brx_comma_align (
     input  wire        freeze,
     output reg  [19:0] pair,
     output reg         pair_valid,
+    output wire        pair_whole,
     output wire        busy
 );
 
@@ -116,9 +117,9 @@ module brx_comma_align (
     wire       realign = search_valid & comma_found & ~freeze & ~start_here;
     wire [4:0] cut_offset = realign ? comma_offset : offset;
 
-    // At offset 0 the pair lies in the older word alone, so a frame whose
-    // last pair ends with that word is complete when signal detect falls
-    wire       pair_complete = search_valid | (search_older_valid & (cut_offset == 5'd0));
+    // At offsets 0 to 10 the first code group lies in the older word alone,
+    // so it is passed when signal detect falls before the newer word
+    wire       first_complete = search_valid | (search_older_valid & (cut_offset <= 5'd10));
 
     always @(posedge clk) begin
         pair <= cut(search_window, cut_offset);
@@ -134,10 +135,14 @@ module brx_comma_align (
                 offset <= comma_offset;
             end
             aligned <= search_older_valid & ~held & (aligned | realign);
-            pair_valid <= pair_complete & ~held & (aligned | realign);
+            pair_valid <= first_complete & ~held & (aligned | realign);
         end
     end
 
+    // The newer word of the pair on the output is now the older word of the
+    // search, so search_older_valid tells whether the second group came whole
+    assign pair_whole = search_older_valid | (offset == 5'd0);
+
     assign busy = previous_valid | search_older_valid | pair_valid;
 
 endmodule
diff --git a/rtl/brx_lane_framer.v b/rtl/brx_lane_framer.v
index 1ff4c64..ca0ac69 100644
--- a/rtl/brx_lane_framer.v
+++ b/rtl/brx_lane_framer.v
@@ -10,6 +10,7 @@ module brx_lane_framer (
     input  wire [29:0] pair_groups,
     input  wire        start_mark,
     input  wire        end_mark,
+    input  wire        cut_mark,
     input  wire [2:0]  queue_free,
     output reg  [1:0]  push_count,
     output reg  [21:0] push_word0,
@@ -58,6 +59,12 @@ module brx_lane_framer (
     reg        window1_valid;
     reg        window2_valid;
     reg        window3_valid;
+    reg        cut_ahead;
+
+    // A pair cut short by signal detect ends its burst, and the burst before
+    // ended five pairs or more ahead of it. So it is the first pair to reach
+    // window3 with window2 empty, and one flag can follow it there.
+    wire cut_last = cut_ahead & window3_valid & ~window2_valid;
 
     always @(posedge clk) begin
         window1 <= pair_groups;
@@ -70,10 +77,12 @@ module brx_lane_framer (
             window1_valid <= 1'b0;
             window2_valid <= 1'b0;
             window3_valid <= 1'b0;
+            cut_ahead <= 1'b0;
         end else begin
             window1_valid <= pair_valid & ~held;
             window2_valid <= window1_valid & ~held;
             window3_valid <= window2_valid & ~held;
+            cut_ahead <= ~held & (cut_mark | (cut_ahead & ~cut_last));
         end
     end
 
@@ -307,7 +316,8 @@ module brx_lane_framer (
                         next_parity_left = parity_left - 7'd2;
                         if (parity_left == 7'd2) begin
                             emit_count = 2'd2;
-                            emit_word1 = WORD_END;
+                            // A last parity byte cut off aborts the frame
+                            emit_word1 = cut_last ? WORD_ABORT : WORD_END;
                             next_phase = PHASE_IDLE;
                         end
                     end
diff --git a/rtl/brx_lane_frontend.v b/rtl/brx_lane_frontend.v
index 4d30b1d..7f4cb32 100644
--- a/rtl/brx_lane_frontend.v
+++ b/rtl/brx_lane_frontend.v
@@ -51,6 +51,7 @@ module brx_lane_frontend (
 
     wire [19:0] aligned_pair;
     wire        aligned_valid;
+    wire        aligned_whole;
     wire        align_busy;
     wire        hold_alignment;
 
@@ -63,6 +64,7 @@ module brx_lane_frontend (
         .freeze     (hold_alignment),
         .pair       (aligned_pair),
         .pair_valid (aligned_valid),
+        .pair_whole (aligned_whole),
         .busy       (align_busy)
     );
 
@@ -84,6 +86,11 @@ module brx_lane_frontend (
     wire end_mark = aligned_valid & (delimiter_code(aligned_pair[19:10], 10'b1011101000)
                                    | delimiter_code(aligned_pair[9:0], 10'b1011101000));
 
+    // A pair whose second group was cut off by signal detect. Its raw marks
+    // above reach only the alignment freeze, in a cycle when the search
+    // window is not valid.
+    wire cut_mark = aligned_valid & ~aligned_whole;
+
     reg        disparity;
     wire [7:0] first_byte;
     wire       first_control;
@@ -135,9 +142,12 @@ module brx_lane_frontend (
     reg [29:0] decoded_groups;
     reg        decoded_valid;
 
+    // A second group cut off by signal detect has no error and no mark
+    wire second_valid = aligned_valid & aligned_whole;
+
     always @(posedge clk) begin
         decoded_groups <= {group_fields(first_byte, first_control, first_error, aligned_valid),
-                           group_fields(second_byte, second_control, second_error, aligned_valid)};
+                           group_fields(second_byte, second_control & second_valid, second_error & second_valid, second_valid)};
     end
 
     always @(posedge clk or negedge rst_n) begin
@@ -169,6 +179,7 @@ module brx_lane_frontend (
         .pair_groups    (decoded_groups),
         .start_mark     (start_mark),
         .end_mark       (end_mark),
+        .cut_mark       (cut_mark),
         .queue_free     (queue_free),
         .push_count     (push_count),
         .push_word0     (push_word0),
diff --git a/rtl/brx_register_bank.v b/rtl/brx_register_bank.v
index 0fca3d0..3b71707 100644
--- a/rtl/brx_register_bank.v
+++ b/rtl/brx_register_bank.v
@@ -153,14 +153,19 @@ module brx_register_bank (
         end
     end
 
-    // An access dropped by a reg reset leaves its table request to finish,
-    // and no access starts until that request has been answered.
+    // An access dropped by a reg reset withdraws its table request, so the
+    // parser never starts it with the fields of a later access. A request
+    // that the parser started by then is answered within three cycles of the
+    // drop, and the parser's busy keeps its clock for it. The next request
+    // is sent four cycles after the drop at the earliest, because seen_q must
+    // fall and a new request cross the synchronizer, so that late answer
+    // finds table_req and table_sent clear and is ignored.
     always @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             table_req    <= 1'b0;
             table_sent <= 1'b0;
         end else begin
-            if (table_ack) begin
+            if (table_ack || access_drop) begin
                 table_req <= 1'b0;
             end else if (table_send) begin
                 table_req <= 1'b1;
diff --git a/rtl/brx_report_parser.v b/rtl/brx_report_parser.v
index dca5226..b390a53 100644
--- a/rtl/brx_report_parser.v
+++ b/rtl/brx_report_parser.v
@@ -318,6 +318,8 @@ module brx_report_parser (
         end
     end
 
-    assign busy = in_frame | fcs_active | (|update_stage) | dba_valid | init_busy;
+    // A table read keeps the clock to its acknowledge, since a register
+    // access dropped by a reg reset withdraws its request meanwhile
+    assign busy = in_frame | fcs_active | (|update_stage) | (|table_read_stage) | dba_valid | init_busy;
 
 endmodule
diff --git a/tb/README.rst b/tb/README.rst
index 9bd04f3..a98b75a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -37,21 +37,33 @@ errors         Non-FEC frames (mac_err and masked bytes for errored code groups)
                uncorrectable codewords, errored code groups in data and parity, S_FEC and
                T_FEC within and beyond tolerance, lone /S/ and /T/, runts, d = 8 and
                over-length frames, bit slips between frames, with the abort and error
-               counts. Then 40 bursts a lane, each at a new bit offset, covering all 20
-               offsets in both disparities: the first data byte forms a comma with the
+               counts. Over-length frames with errored code groups up to and past the
+               limit count those of their first 1672 data bytes alone. Then 40 bursts a
+               lane, each at a new bit offset, covering all 20 offsets in both
+               disparities: the first data byte forms a comma with the
                start delimiter, and a K28.5 and further commas (parity included) inside
                the open frame leave the alignment unchanged. Every lane must have sent
                /S/, /T/, S_FEC and T_FEC in both disparities
 los            Signal lost in data, in parity, in a non-FEC frame and in S_FEC aborts
                exactly the open frame, the next burst's first frame arrives, and every
                region stops afterwards. Then the gaps of sd_low on every lane leave no
-               abort, no code error and no lost frame
+               abort, no code error and no lost frame. Then 160 bursts end with a frame
+               (FEC and non-FEC, odd and even d, all 20 bit offsets, all lanes). When
+               rx_sd falls right after the word that completes the frame's last code
+               group, the frame arrives whole with no abort, and a REPORT gives its DBA
+               record and ranging update. When rx_sd falls one word earlier, the frame
+               is aborted and counted. Last, 32 bursts end on a pair whose second code
+               group, the last parity byte of an FEC frame of even d, is cut off, and a
+               core or lane reset follows 0 to 120 ns after rx_sd falls, in steps of
+               8 ns. The next burst ends right after an FEC frame of even d whose last
+               pair is whole (offset 0 or 11 to 19), which arrives with no abort
 backpressure   With mac_ready low, frames are dropped whole only when the 512 beats are
                used (OVERFLOWS exact, kept frames intact). With dba_ready low, 8 records
                are kept, the rest counted in DBA_DROPS, the table still updated and the
                MAC stream not held. With core_clk stopped for 2 us while the last words
                of a frame wait in every lane, that frame arrives whole, the next one is
-               lost and the later ones arrive
+               lost, a third whose start delimiter finds the lane queue full is lost
+               and counted in neither ABORTS nor OVERFLOWS, and the later ones arrive
 report         REPORT fields, FIRST, DRIFT and TS_ERROR against RTT_MAX and DRIFT_LIMIT,
                RTT wrap, aliased LLIDs, saturating REQUEST, rejected REPORTs, a burst
                ending with a REPORT, back-to-back REPORTs, a register write meeting an
@@ -63,7 +75,14 @@ reset_core     Table, counters and registers cleared, a held table read answered
 reset_lane     Open frame aborted and counted, frames of the port completed before the
                reset delivered, other ports undisturbed, idle and between-frame resets
 reset_reg      No acknowledge during or after the reset without a request, a held request
-               completed after it, first-cycle access, traffic undisturbed
+               completed after it, first-cycle access, traffic undisturbed. A table read
+               waiting in the clearing after a core reset is dropped by a register
+               reset: the DRIFT_LIMIT write and the ID and DRIFT_LIMIT reads that follow
+               complete within 16 cycles with the right data, a table write may wait,
+               and the table holds nothing but that write after the clearing. With
+               every region stopped, a register reset lands 0 to 100 ns after a table
+               read is launched, in steps of 2.5 ns, and the reads of another entry
+               and of the dropped one that follow return their own values
 registers      Register map, reset values, read-only and unmapped addresses, requests back
                to back, STATUS during the clearing and with bursts, wake-up 16 idle sets
                after rx_sd, counters against the model, CODE_ERRORS saturating at 0xFFFF.
@@ -104,3 +123,9 @@ takes a word only once sd has been high for the two cycles before, so the
 stale words are flushed first, and sd_low passes. The sign-off takes at most
 12 runs, so the los run sends the same gaps after its own bursts, and fails on
 the RTL of the freeze in the same way.
+
+The design's assertions are disabled only while the core reset is
+asserted. The bench asserts every reset 0.2 ns into a run, ahead of the
+first clock edge, so that in a four-state simulator no assertion judges the
+unknown state from before the reset. The listed runs pass there as they do
+in the two-state simulator of the sign-off.
diff --git a/tb/brx_tb.sv b/tb/brx_tb.sv
index ec9ce8d..9607686 100644
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -17,8 +17,8 @@ module brx_tb;
     logic        core_clk = 1'b0;
     logic        reg_clk = 1'b0;
     logic        rx_clk [4];
-    logic        core_rst_n = 1'b1;
-    logic        reg_rst_n = 1'b1;
+    logic        core_rst_n;
+    logic        reg_rst_n;
     logic        rx_rst_n [4];
 
     realtime     core_period = 12.121;
@@ -117,7 +117,18 @@ module brx_tb;
         for (int p = 0; p < 4; p++) begin
             rx_data[p] = 20'h0;
             rx_sd[p] = 1'b0;
-            rx_rst_n[p] = 1'b1;
+        end
+    end
+
+    // Every reset is asserted ahead of the first clock edge, so that the
+    // design's assertions, which are disabled only by the core reset, never
+    // judge the unknown state from before it
+    initial begin
+        #0.2;
+        core_rst_n = 1'b0;
+        reg_rst_n = 1'b0;
+        for (int p = 0; p < 4; p++) begin
+            rx_rst_n[p] = 1'b0;
         end
     end
 
@@ -463,6 +474,9 @@ module brx_tb;
         reg_wdata = wdata;
     endtask
 
+    // Cycles from the request to the acknowledge of the last access
+    int access_cycles = 0;
+
     // One access, held until the acknowledge
     task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                               output bit [31:0] rdata, input int limit);
@@ -481,6 +495,7 @@ module brx_tb;
                 break;
             end
         end
+        access_cycles = cycles;
         rdata = reg_rdata;
         @(posedge reg_clk);
         #2.0;
@@ -1012,6 +1027,13 @@ module brx_tb;
         board.count(0, CODE_ERRORS, 3 + GAP_SETS, 3 + GAP_SETS);
         send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 14), 80));
         send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, MAX_DATA % 128), MAX_DATA + 1));
+
+        // Errored code groups up to and beyond the length limit
+        item = frame_maker::data_frame_d(0, 1'b0, llid_of(0, 17), MAX_DATA + 7);
+        for (int position = MAX_DATA - 73; position < MAX_DATA + 7; position++) begin
+            item.add_code_error(position);
+        end
+        send_frame(item);
         send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 15), 71));
         burst_finish(0);
 
@@ -1049,6 +1071,11 @@ module brx_tb;
         board.count(1, ABORTS, 1, 1);
         send_frame(frame_maker::data_frame_d(1, 1'b1, llid_of(1, 6), 150));
         send_frame(frame_maker::data_frame_d(1, 1'b1, llid_of(1, 7), MAX_DATA + 7));
+        item = frame_maker::data_frame_d(1, 1'b1, llid_of(1, 8), MAX_DATA + 17);
+        for (int position = MAX_DATA - 73; position < MAX_DATA + 17; position++) begin
+            item.add_code_error(position);
+        end
+        send_frame(item);
         send_frame(fec_frame(1, 71, 8));
         burst_finish(1);
 
@@ -1207,6 +1234,185 @@ module brx_tb;
         drain(40000.0);
         check_registers();
         check_stopped();
+
+        // Signal lost right at the end of a frame, at every offset
+        send_sd_cuts();
+        drain(40000.0);
+        check_sd_cuts();
+        check_registers();
+        check_stopped();
+
+        // A hold right after a pair cut short
+        cut_then_hold();
+        check_registers();
+        check_stopped();
+    endtask
+
+    // Frames that end their burst, one record per burst
+    frame_item cut_items [$];
+    int        cut_offsets [$];
+    bit        cut_kept [$];
+
+    // Every bit offset, for FEC and non-FEC frames of odd and even length,
+    // on all four lanes. With odd d the last code group is the first of its
+    // pair and the /R/ behind it is cut. When the frame's last code group is
+    // complete the frame must arrive with no abort; one word earlier it is
+    // aborted and counted. Odd frames at even offsets are REPORTs, so a lost
+    // one also shows in the DBA records and the ranging table.
+    task automatic send_sd_cuts();
+        frame_item item;
+        bit        fec;
+        bit        odd;
+        int        p;
+        int        d;
+        cut_items.delete();
+        cut_offsets.delete();
+        cut_kept.delete();
+        for (int offset = 0; offset < 20; offset++) begin
+            for (int kind = 0; kind < 4; kind++) begin
+                for (int keep = 1; keep >= 0; keep--) begin
+                    fec = (kind < 2);
+                    odd = (kind % 2 == 0);
+                    p = (offset + kind + 2 * (1 - keep)) % 4;
+                    lanes[p].burst_start(offset, random32() % 2);
+                    lanes[p].idle_sets(16);
+                    if (odd && offset % 2 == 0) begin
+                        item = simple_report(p, llid_of(p, 96 + offset / 2), 1100 + 10 * offset, fec);
+                    end else begin
+                        if (fec) begin
+                            d = odd ? ((offset % 4 == 1) ? 301 : 79) : ((offset % 3 == 0) ? 240 : 72);
+                        end else begin
+                            d = odd ? 101 : ((offset % 3 == 0) ? 8 : 100);
+                        end
+                        item = frame_maker::data_frame_d(p, fec, llid_of(p, 80 + offset), d);
+                    end
+                    item.finalize();
+                    if (keep == 0) begin
+                        item.fate = NEVER;
+                        board.count(p, ABORTS, 1, 1);
+                    end
+                    lanes[p].frame_sd_cut(item, keep);
+                    lanes[p].quiet_words(40);
+                    board.expect_frame(item);
+                    board.count_line(item);
+                    cut_items.push_back(item);
+                    cut_offsets.push_back(offset);
+                    cut_kept.push_back(keep);
+                end
+            end
+        end
+    endtask
+
+    task automatic check_sd_cuts();
+        frame_item item;
+        int        delivered;
+        int        kept;
+        string     missing [4];
+        string     names [4];
+        int        kind;
+        names = '{"FEC odd d", "FEC even d", "non-FEC odd d", "non-FEC even d"};
+        delivered = 0;
+        kept = 0;
+        foreach (cut_items[index]) begin
+            item = cut_items[index];
+            if (!cut_kept[index]) continue;
+            kept++;
+            kind = 2 * (1 - item.fec) + (1 - item.data.size() % 2);
+            if (board.delivered_ids.exists(item.id)) begin
+                delivered++;
+            end else begin
+                missing[kind] = $sformatf("%s %0d", missing[kind], cut_offsets[index]);
+                fail($sformatf("port %0d offset %0d: %s frame %0d, d = %0d, not delivered although its last code group was complete when rx_sd fell",
+                               item.port, cut_offsets[index], item.fec ? "FEC" : "non-FEC", item.id,
+                               item.data.size()));
+            end
+        end
+        for (int index = 0; index < 4; index++) begin
+            if (missing[index] != "") begin
+                $display("complete frames lost when rx_sd fell, %s, at offsets%s", names[index], missing[index]);
+            end
+        end
+        $display("signal lost at the end of a frame: %0d of %0d complete frames delivered", delivered, kept);
+    endtask
+
+    // Bursts that end on a pair whose first code group is whole and whose
+    // second, the last parity byte of an FEC frame of even d, is cut off
+    // (offsets 1 to 10). A core or lane reset follows 0 to 120 ns after
+    // rx_sd falls at the pin, in steps of 8 ns, so the hold starts before,
+    // while and after the lane takes that pair. The next burst ends right
+    // after an FEC frame of even d whose last pair is whole (offset 0 or 11
+    // to 19), and that frame must arrive with no abort.
+    task automatic cut_then_hold();
+        frame_item cut_item;
+        frame_item last_item;
+        bit [31:0] value;
+        bit        core;
+        int        p;
+        int        falls;
+        int        cut_offset;
+        int        last_offset;
+        realtime   delay;
+        realtime   fell;
+        string     reset_name;
+        for (int trial = 0; trial < 32; trial++) begin
+            core = (trial < 16);
+            reset_name = core ? "core" : "lane";
+            p = trial % 4;
+            delay = 8.0 * (trial % 16);
+            cut_offset = 1 + (trial * 3) % 10;
+            last_offset = (trial % 10 == 0) ? 0 : 10 + trial % 10;
+
+            // Burst cut on the last parity byte
+            falls = sd_fell[p].size();
+            lanes[p].burst_start(cut_offset, random32() % 2);
+            lanes[p].idle_sets(16);
+            cut_item = frame_maker::data_frame_d(p, 1'b1, llid_of(p, 70 + trial), (trial % 2 == 0) ? 72 : 240);
+            cut_item.finalize();
+            cut_item.fate = NEVER;
+            lanes[p].frame_sd_cut(cut_item, 1'b0);
+            while (sd_fell[p].size() == falls) begin
+                wait_ns(1.0);
+            end
+            fell = sd_fell[p][falls];
+            if ($realtime < fell + delay) begin
+                wait_ns(fell + delay - $realtime);
+            end
+
+            // Hold by either reset. Counters start again from a core reset,
+            // and the cut frame is lost with them.
+            if (core) begin
+                core_rst_n = 1'b0;
+                board.core_reset();
+                wait_ns(100.0);
+                set_core_reset(1'b1);
+                wait_initialised();
+                wait_ns(1000.0);
+            end else begin
+                rx_rst_n[p] = 1'b0;
+                board.count(p, ABORTS, 1, 1);
+                wait_ns(100.0);
+                set_lane_reset(p, 1'b1);
+                wait_ns(1500.0);
+            end
+
+            // Next burst, ended right after its last frame
+            lanes[p].burst_start(last_offset, random32() % 2);
+            lanes[p].idle_sets(16);
+            last_item = frame_maker::data_frame_d(p, 1'b1, llid_of(p, 90 + trial), (trial % 2 == 0) ? 100 : 478);
+            last_item.finalize();
+            lanes[p].frame_sd_cut(last_item, 1'b1);
+            lanes[p].quiet_words(40);
+            board.expect_frame(last_item);
+            board.count_line(last_item);
+            drain(10000.0);
+            if (!board.delivered_ids.exists(last_item.id)) begin
+                fail($sformatf("port %0d: FEC frame %0d, d = %0d, ending at offset %0d, lost after a burst cut at offset %0d and a %s reset %0.0f ns after rx_sd fell",
+                               p, last_item.id, last_item.data.size(), last_offset, cut_offset, reset_name, delay));
+            end
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + ABORTS), value);
+            board.check_counter($sformatf("port %0d ABORTS after a %s reset %0.0f ns after rx_sd fell", p, reset_name, delay),
+                                board.port_low[p][ABORTS], board.port_high[p][ABORTS], value);
+        end
     endtask
 
     // -----------------------------------------------------------------------
@@ -1304,20 +1510,31 @@ module brx_tb;
     endtask
 
     // A stopped core clock fills every lane FIFO. The first frame still fits
-    // in the FIFO and the front end's own four words and must arrive whole;
-    // the next one overflows and is lost, with an ABORT only if its START got
-    // in; the later frames arrive.
+    // in the FIFO and the front end's own four words and must arrive whole.
+    // The next one fills the queue and is lost, with an abort only if its
+    // START got in. The start delimiter of the third finds the queue full, so
+    // that frame is lost whole and counted nowhere. The frames sent after the
+    // stop arrive.
     task automatic core_clock_stop();
         frame_item kept [4];
         realtime   last_end;
+        bit [31:0] aborts [4];
+        bit [31:0] overflows [4];
+        bit [31:0] value;
         mac_ready_mode = READY_ALWAYS;
         dba_ready_mode = READY_ALWAYS;
+        for (int p = 0; p < 4; p++) begin
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + ABORTS), aborts[p]);
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + OVERFLOWS), overflows[p]);
+        end
         for (int p = 0; p < 4; p++) begin
             burst_begin(p, 16);
             kept[p] = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 60), 200);
             send_frame(kept[p]);
-            send_raw(fec_frame(p, MAX_DATA, 2), NEVER);
+            send_raw(fec_frame(p, 71, 2), NEVER);
             board.count(p, ABORTS, 0, 1);
+            send_raw(fec_frame(p, 301, 2), NEVER);
+            send_gap(p, 40);
             send_frame(fec_frame(p, 500, 2));
             send_frame(frame_maker::data_frame_d(p, 1'b0, llid_of(p, 61), 100));
             burst_finish(p);
@@ -1342,6 +1559,18 @@ module brx_tb;
         wait_ns(2000.0);
         core_clock_stopped = 1'b0;
         drain(40000.0);
+        for (int p = 0; p < 4; p++) begin
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + ABORTS), value);
+            if (value > aborts[p] + 1) begin
+                fail($sformatf("port %0d: ABORTS went from %0d to %0d across the core clock stop, only the frame that filled the queue may count",
+                               p, aborts[p], value));
+            end
+            reg_read(ADDR_PORT_COUNTER + 12'(8 * p + OVERFLOWS), value);
+            if (value != overflows[p]) begin
+                fail($sformatf("port %0d: OVERFLOWS went from %0d to %0d across the core clock stop, the frame lost in the full queue counts nowhere",
+                               p, overflows[p], value));
+            end
+        end
     endtask
 
     // -----------------------------------------------------------------------
@@ -1730,9 +1959,148 @@ module brx_tb;
         drain(40000.0);
         register_reset_cases();
         check_registers();
+        orphaned_table_read();
+        check_registers();
+        dropped_read_sweep();
+        check_registers();
         check_stopped();
     endtask
 
+    // Register access after the reset, timed against the 16 cycles of
+    // section 5. The wait is not cut short, so a late answer is still taken.
+    task automatic timed_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
+                                output bit [31:0] rdata, output bit in_time);
+        string kind;
+        kind = "read";
+        if (write) kind = "write";
+        reg_access(write, address, wdata, rdata, 1000);
+        in_time = (access_cycles <= reg_limit);
+        if (!in_time) begin
+            fail($sformatf("register %s of %03h after a register reset that dropped a table read took %0d reg_clk cycles, at most %0d",
+                           kind, address, access_cycles, reg_limit));
+        end
+    endtask
+
+    // A table read waits in the clearing after a core reset, and a register
+    // reset drops it. The accesses that follow must not wait for it, except
+    // those to the table, and the dropped read must write nothing. The
+    // clearing ends first with a register write as the last access, then
+    // with a table write waiting.
+    task automatic orphaned_table_read();
+        bit [31:0] value;
+        bit        in_time;
+        bit        prompt;
+        realtime   released;
+        for (int round = 0; round < 2; round++) begin
+            drop_table_read(released);
+            if (round == 0) begin
+                timed_access(1'b1, ADDR_DRIFT_LIMIT, 32'hA5A51234, value, prompt);
+                timed_access(1'b0, ADDR_ID, 32'h0, value, in_time);
+                prompt &= in_time;
+                if (value != ID_VALUE) begin
+                    fail($sformatf("ID reads %08h after a register reset that dropped a table read", value));
+                end
+                timed_access(1'b0, ADDR_DRIFT_LIMIT, 32'h0, value, in_time);
+                prompt &= in_time;
+                if (value != 32'h00001234) begin
+                    fail($sformatf("DRIFT_LIMIT reads %08h after the write 0xA5A51234 that followed a dropped table read",
+                                   value));
+                end
+                timed_access(1'b0, ADDR_STATUS, 32'h0, value, in_time);
+                if (prompt && in_time && !value[0]) begin
+                    fail("table clearing over before the accesses that follow the dropped read");
+                end
+                timed_access(1'b1, ADDR_DRIFT_LIMIT, 32'h5A5A0021, value, in_time);
+                board.drift_limit = 16'h0021;
+
+                // No access while the clearing ends
+                if ($realtime < released + 600.0 * core_period) begin
+                    wait_ns(released + 600.0 * core_period - $realtime);
+                end
+                reg_expect(ADDR_DRIFT_LIMIT, 32'h00000021, 32'hFFFFFFFF);
+            end else begin
+                timed_access(1'b0, ADDR_ID, 32'h0, value, in_time);
+                reg_write_word(ADDR_RANGING + 12'd77, 32'h80420123);
+            end
+            wait_initialised();
+            for (int index = 0; index < 512; index++) begin
+                if (round == 0 || index < 8 || index == 77 || index == 300) begin
+                    reg_read(ADDR_RANGING + 12'(index), value);
+                    board.check_entry(index, value);
+                end
+            end
+        end
+    endtask
+
+    // Core reset, then a table read that waits in the clearing until a
+    // register reset drops it
+    task automatic drop_table_read(output realtime released);
+        int answers;
+        set_core_reset(1'b0);
+        board.core_reset();
+        wait_ns(200.0);
+        set_core_reset(1'b1);
+        released = $realtime;
+        repeat (10) @(posedge reg_clk);
+        raise_request(1'b0, ADDR_RANGING + 12'd300, 32'h0);
+        answers = 0;
+        repeat (12) begin
+            @(negedge reg_clk);
+            if (reg_ack === 1'b1) answers++;
+        end
+        if (answers != 0) begin
+            fail("table read answered during the clearing after a core reset");
+        end
+        set_reg_reset(1'b0);
+        reg_req = 1'b0;
+        reg_write = 1'b0;
+        wait_ns(100.0);
+        set_reg_reset(1'b1);
+    endtask
+
+    // A table read dropped by a register reset while every region is
+    // stopped. The reset lands 0 to 100 ns after the request is launched, in
+    // steps of 2.5 ns, so across the core cycles in which the read is taken
+    // up and its clock is opened. Reads of two entries with their own values
+    // follow each drop, the other entry first, so that a late answer of the
+    // dropped read cannot match by chance.
+    task automatic dropped_read_sweep();
+        bit [11:0] dropped_entry;
+        bit [11:0] other_entry;
+        bit [31:0] dropped_value;
+        bit [31:0] other_value;
+        bit [31:0] value;
+        realtime   offset;
+        dropped_entry = 12'h022;
+        other_entry = 12'h033;
+        dropped_value = 32'h00001111;
+        other_value = 32'h00003333;
+        reg_write_word(ADDR_RANGING + dropped_entry, dropped_value);
+        reg_write_word(ADDR_RANGING + other_entry, other_value);
+        check_stopped();
+        for (int step = 0; step <= 40; step++) begin
+            offset = 2.5 * step;
+            repeat (20) @(posedge reg_clk);
+            raise_request(1'b0, ADDR_RANGING + dropped_entry, 32'h0);
+            @(posedge reg_clk);
+            #(offset);
+            reg_rst_n = 1'b0;
+            reg_req = 1'b0;
+            wait_ns(50.0);
+            set_reg_reset(1'b1);
+            reg_read(ADDR_RANGING + other_entry, value);
+            if (value != other_value) begin
+                fail($sformatf("ranging entry %03h reads %08h, expected %08h, after a read of entry %03h dropped by a register reset %0.1f ns after its launch",
+                               other_entry, value, other_value, dropped_entry, offset));
+            end
+            reg_read(ADDR_RANGING + dropped_entry, value);
+            if (value != dropped_value) begin
+                fail($sformatf("ranging entry %03h reads %08h, expected %08h, after its own read was dropped by a register reset %0.1f ns after its launch",
+                               dropped_entry, value, dropped_value, offset));
+            end
+        end
+    endtask
+
     // -----------------------------------------------------------------------
     // registers: map, reset values, counters, status and wake-up
     // -----------------------------------------------------------------------
@@ -2257,6 +2625,8 @@ module brx_tb;
 
         case (test_name)
             "workload":     limit = 400000.0;
+            "errors":       limit = 400000.0;
+            "los":          limit = 700000.0;
             "registers":    limit = 2000000.0;
             "cases":        limit = 3000000.0;
             "saturation":   limit = 20000000.0;
diff --git a/tb/brx_tb_board.sv b/tb/brx_tb_board.sv
index fc24f46..3193dc5 100644
--- a/tb/brx_tb_board.sv
+++ b/tb/brx_tb_board.sv
@@ -123,6 +123,7 @@ package brx_tb_board;
         realtime      core_period;
         longint       codeword_bytes_done;
         int           frames_done;
+        bit           delivered_ids[int];
         int           window_port[$];
         realtime      window_from[$];
         realtime      window_to[$];
@@ -334,6 +335,7 @@ package brx_tb_board;
             count(port, CW_UNCORRECTABLE, item.cw_uncorrectable, item.cw_uncorrectable);
             codeword_bytes_done += item.codeword_bytes;
             frames_done++;
+            delivered_ids[item.id] = 1'b1;
 
             // Frames of other ports that ended well before must be out already
             if (check_order && item.end_seen) begin
diff --git a/tb/brx_tb_frames.sv b/tb/brx_tb_frames.sv
index 17891e8..42c3e12 100644
--- a/tb/brx_tb_frames.sv
+++ b/tb/brx_tb_frames.sv
@@ -184,6 +184,13 @@ package brx_tb_frames;
             return (position - data.size()) / 16;
         endfunction
 
+        // An over-length frame counts the errored code groups of its first
+        // 1672 data bytes alone, because the pair that would carry the data
+        // past 1673 bytes aborts it
+        function bit counted(input int position);
+            return data.size() <= MAX_DATA || position < MAX_DATA - 1;
+        endfunction
+
         // Line bytes, parity included, with byte errors applied
         function void line_bytes(output bit [7:0] clean[$], output bit [7:0] received[$]);
             bit [7:0] text[$];
@@ -250,7 +257,13 @@ package brx_tb_frames;
                     errors_in[codeword_of(comma_error_position[index])]++;
                 end
             end
-            code_errors = code_error_position.size() + comma_error_position.size();
+            code_errors = 0;
+            foreach (code_error_position[index]) begin
+                code_errors += counted(code_error_position[index]);
+            end
+            foreach (comma_error_position[index]) begin
+                code_errors += counted(comma_error_position[index]);
+            end
 
             // Control codes outside a delimiter are errored bytes
             foreach (control_position[index]) begin
@@ -258,7 +271,7 @@ package brx_tb_frames;
                 if (fec) begin
                     errors_in[codeword_of(control_position[index])]++;
                 end
-                code_errors++;
+                code_errors += counted(control_position[index]);
             end
 
             // Correction
@@ -742,6 +755,44 @@ package brx_tb_frames;
             pack();
             in_burst = 1'b0;
         endfunction
+
+        // Frame that ends the burst. sd falls after the word that completes
+        // the frame's last code group (last parity byte or /T/), or one word
+        // earlier when keep_last is clear. The rest of the last word carries
+        // the start of what follows on the line.
+        function void frame_sd_cut(input frame_item item, input bit keep_last);
+            symbol_t symbols[$];
+            int      last_index;
+            longint  last_word;
+            longint  limit;
+            if (group_count % 2 != 0) begin
+                builder_errors++;
+            end
+            item.line_symbols(symbols);
+            last_index = item.fec ? 4 + item.data.size() + 6 + 16 * item.codeword_count() - 1
+                                  : 1 + item.data.size();
+            for (int index = 0; index <= last_index; index++) begin
+                push_symbol(symbols[index]);
+            end
+            last_word = (pending.size() == 0) ? words_made - 1 : words_made;
+            for (int index = last_index + 1; index < symbols.size(); index++) begin
+                push_symbol(symbols[index]);
+            end
+            idle_set();
+
+            // Words past the cut are never sent, nor are their markers
+            limit = keep_last ? last_word : last_word - 1;
+            while (words_made - 1 > limit) begin
+                void'(words.pop_back());
+                words_made--;
+            end
+            while (mark_word.size() > 0 && mark_word[mark_word.size() - 1] > limit) begin
+                void'(mark_word.pop_back());
+                void'(mark_id.pop_back());
+            end
+            pending.delete();
+            in_burst = 1'b0;
+        endfunction
     endclass
 
     // =======================================================================
