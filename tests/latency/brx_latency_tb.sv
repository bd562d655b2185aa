// ---------------------------------------------------------------------------
// brx_latency_tb.sv  Latencies of the MAC and DBA streams
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// The expected figures hold for the default period and phase count
module brx_latency_tb #(
    parameter real CORE_PERIOD_NS     = 9.99,
    parameter int  PHASES             = 40,
    parameter int  RECORD_CYCLES      = 10,
    parameter int  FEC_BEAT_MIN       = 72,
    parameter int  FEC_BEAT_MAX       = 73,
    parameter int  CORRECTED_BEAT_MIN = 106,
    parameter int  CORRECTED_BEAT_MAX = 107,
    parameter int  PLAIN_BEAT_MIN     = 46,
    parameter int  PLAIN_BEAT_MAX     = 47,
    parameter int  FEC_ARRIVAL_MIN    = 19,
    parameter int  FEC_ARRIVAL_MAX    = 20,
    parameter int  PLAIN_ARRIVAL_MIN  = 20,
    parameter int  PLAIN_ARRIVAL_MAX  = 21
);

    import brx_tb_codec::*;
    import brx_tb_frames::*;

    localparam int KINDS          = 3;
    localparam int IDLE_LEAD_SETS = 20;
    localparam int WAIT_CYCLES    = 4000;

    // Frame kinds
    localparam int FEC       = 0;
    localparam int CORRECTED = 1;
    localparam int PLAIN     = 2;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rx_clk [4];

    initial begin
        realtime high_time;
        high_time = $floor(CORE_PERIOD_NS * 500.0) / 1000.0;
        #5.3;
        forever begin
            core_clk = 1'b1;
            #(high_time);
            core_clk = 1'b0;
            #(CORE_PERIOD_NS - high_time);
        end
    end

    always #10.0 reg_clk = ~reg_clk;

    // Lanes 1 to 3 stay quiet
    for (genvar p = 1; p < 4; p++) begin : g_quiet_clock
        initial begin
            rx_clk[p] = 1'b0;
            #(0.7 + 3.7 * p);
            forever #8.0 rx_clk[p] = ~rx_clk[p];
        end
    end

    // Lane 0 is stopped between bursts and started again at a chosen
    // offset from a core_clk edge, so that each burst meets another phase.
    bit   lane_clock_hold = 1'b0;
    event lane_clock_start;

    initial begin
        rx_clk[0] = 1'b0;
        #0.7;
        forever begin
            if (lane_clock_hold) begin
                @(lane_clock_start);
            end
            rx_clk[0] = 1'b1;
            #8.0;
            rx_clk[0] = 1'b0;
            #8.0;
        end
    end

    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic rx_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

    // =======================================================================
    // Design under test
    // =======================================================================

    logic [19:0] rx_data [4] = '{20'h0, 20'h0, 20'h0, 20'h0};
    logic        rx_sd [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    logic        mac_valid;
    logic        mac_ready = 1'b1;
    logic [63:0] mac_data;
    logic [7:0]  mac_be;
    logic        mac_sof;
    logic        mac_eof;
    logic [1:0]  mac_port;
    logic [15:0] mac_llid;
    logic        mac_err;
    logic        dba_valid;
    logic        dba_ready = 1'b1;
    logic [47:0] dba_data;
    logic [31:0] mpcp_time = 32'h0;
    logic        reg_req = 1'b0;
    logic [11:0] reg_addr = 12'h000;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [15:0] scan_out;

    brx dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .rx_clk0    (rx_clk[0]),
        .rx_clk1    (rx_clk[1]),
        .rx_clk2    (rx_clk[2]),
        .rx_clk3    (rx_clk[3]),
        .rx0_rst_n  (rx_rst_n[0]),
        .rx1_rst_n  (rx_rst_n[1]),
        .rx2_rst_n  (rx_rst_n[2]),
        .rx3_rst_n  (rx_rst_n[3]),
        .rx0_data   (rx_data[0]),
        .rx1_data   (rx_data[1]),
        .rx2_data   (rx_data[2]),
        .rx3_data   (rx_data[3]),
        .rx0_sd     (rx_sd[0]),
        .rx1_sd     (rx_sd[1]),
        .rx2_sd     (rx_sd[2]),
        .rx3_sd     (rx_sd[3]),
        .mac_valid  (mac_valid),
        .mac_ready  (mac_ready),
        .mac_data   (mac_data),
        .mac_be     (mac_be),
        .mac_sof    (mac_sof),
        .mac_eof    (mac_eof),
        .mac_port   (mac_port),
        .mac_llid   (mac_llid),
        .mac_err    (mac_err),
        .dba_valid  (dba_valid),
        .dba_ready  (dba_ready),
        .dba_data   (dba_data),
        .mpcp_time  (mpcp_time),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_write  (1'b0),
        .reg_addr   (reg_addr),
        .reg_wdata  (32'h0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (16'h0000),
        .scan_out   (scan_out)
    );

    // =======================================================================
    // Core cycles and local time
    // =======================================================================

    // Cycle n runs from rising edge n to rising edge n + 1. mpcp_time holds
    // n during cycle n, so an arrival time names the cycle it was taken in.
    realtime edge_time[$];

    always @(posedge core_clk) begin
        edge_time.push_back($realtime);
        #1.0;
        mpcp_time = 32'(edge_time.size() - 1);
    end

    // Cycle in which a lane edge falls. An edge at the same instant as a
    // core edge counts as just before it.
    function automatic longint cycle_at(input realtime moment);
        longint index;
        index = edge_time.size() - 1;
        while (index >= 0 && edge_time[index] >= moment) begin
            index--;
        end
        return index;
    endfunction

    // =======================================================================
    // Lane driver
    // =======================================================================

    lane_stream lane;
    longint     words_sent = 0;
    longint     word_on_pins = -1;
    longint     start_word = -1;
    longint     end_word = -1;
    realtime    start_taken = 0;
    realtime    end_taken = 0;

    // A word is driven 2 ns after a rising edge of rx_clk0 and taken by the
    // next one, which is the instant recorded for it.
    always @(posedge rx_clk[0]) begin
        bit [20:0] word;
        if (word_on_pins >= 0 && word_on_pins == start_word) begin
            start_taken = $realtime;
        end
        if (word_on_pins >= 0 && word_on_pins == end_word) begin
            end_taken = $realtime;
        end
        #2.0;
        while (lane.words.size() == 0 && lane.in_burst) begin
            lane.idle_set();
        end
        if (lane.words.size() == 0) begin
            word = {1'b0, 20'(noise32())};
            word_on_pins = -1;
        end else begin
            word = lane.words.pop_front();
            word_on_pins = words_sent;
            words_sent++;
        end
        rx_sd[0] = word[20];
        rx_data[0] = word[19:0];
    end

    // Word that holds the last bit pushed so far
    function automatic longint last_word();
        return (lane.pending.size() == 0) ? lane.words_made - 1 : lane.words_made;
    endfunction

    // Frame on the line, noting the words of the start delimiter's last
    // code group and of the frame's last code group (last parity byte or /T/)
    task automatic push_frame(input frame_item item);
        symbol_t symbols[$];
        int      start_index;
        int      end_index;
        item.line_symbols(symbols);
        start_index = item.fec ? 3 : 0;
        end_index = item.fec ? 4 + item.data.size() + 6 + 16 * item.codeword_count() - 1
                             : 1 + item.data.size();
        foreach (symbols[index]) begin
            lane.push_symbol(symbols[index]);
            if (index == start_index) begin
                start_word = last_word();
            end
            if (index == end_index) begin
                end_word = last_word();
            end
        end
    endtask

    // =======================================================================
    // Stream monitors
    // =======================================================================

    // Outputs are sampled on the falling edge, in the cycle that presents them
    longint     first_beat_cycle = -1;
    longint     last_beat_cycle = -1;
    longint     record_cycle = -1;
    bit [7:0]   frame_bytes[$];
    bit [15:0]  frame_llid;
    bit [1:0]   frame_port;
    bit         frame_err;
    bit [47:0]  record;
    bit         record_shown = 1'b0;
    int         failures = 0;

    function automatic void fail(input string message);
        failures++;
        $display("latency: ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    always @(negedge core_clk) begin
        longint cycle;
        cycle = edge_time.size() - 1;
        if (core_rst_n) begin
            if (mac_valid === 1'b1 && mac_sof === 1'b1 && first_beat_cycle < 0) begin
                first_beat_cycle = cycle;
                frame_llid = mac_llid;
                frame_port = mac_port;
            end
            if (mac_valid === 1'b1 && mac_ready) begin
                for (int byte_lane = 0; byte_lane < 8; byte_lane++) begin
                    if (mac_be[byte_lane]) begin
                        frame_bytes.push_back(mac_data[8 * byte_lane +: 8]);
                    end
                end
                if (mac_eof === 1'b1) begin
                    last_beat_cycle = cycle;
                    frame_err = mac_err;
                end
            end

            // A record is first presented when dba_valid rises, or in the
            // cycle after a transfer
            if (dba_valid === 1'b1 && !record_shown && record_cycle < 0) begin
                record_cycle = cycle;
                record = dba_data;
            end
            record_shown = (dba_valid === 1'b1) && !dba_ready;
        end
    end

    // =======================================================================
    // Measurement of one burst
    // =======================================================================

    string   kind_name [KINDS] = '{"FEC", "corrected", "plain"};
    bit      kind_seen [KINDS] = '{1'b0, 1'b0, 1'b0};
    int      beat_low [KINDS];
    int      beat_high [KINDS];
    realtime beat_low_ns [KINDS];
    realtime beat_high_ns [KINDS];
    int      last_low [KINDS];
    int      last_high [KINDS];
    int      arrival_low [KINDS];
    int      arrival_high [KINDS];
    realtime arrival_low_ns [KINDS];
    realtime arrival_high_ns [KINDS];
    int      record_low [KINDS];
    int      record_high [KINDS];
    int      samples = 0;

    // Every REPORT is the same apart from its LLID, and the corrected one
    // carries the same 8 byte errors each time
    function automatic frame_item report_item(input int kind, input int index);
        frame_item  item;
        bit [15:0]  reports[$];
        reports = '{16'h0100, 16'h0020};
        item = frame_maker::report_frame(0, kind != PLAIN, 16'h0100 | 16'(index % 128), 32'h0, 8'h05, reports, 64,
                                         1'b0);
        if (kind == CORRECTED) begin
            seed_random(32'h5EED0008);
            item.add_codeword_errors(0, 8);
        end
        item.finalize();
        return item;
    endfunction

    function automatic void widen(inout int low, inout int high, input int value, input bit first);
        low = (first || value < low) ? value : low;
        high = (first || value > high) ? value : high;
    endfunction

    function automatic void widen_ns(inout realtime low, inout realtime high, input realtime value, input bit first);
        low = (first || value < low) ? value : low;
        high = (first || value > high) ? value : high;
    endfunction

    task automatic measure(input int kind, input int phase, input int index);
        frame_item item;
        realtime   offset;
        longint    end_cycle;
        longint    start_cycle;
        longint    arrival_cycle;
        int        beat_cycles;
        int        eof_cycles;
        int        report_cycles;
        int        arrival_cycles;
        realtime   beat_ns;
        realtime   arrival_ns;
        bit [15:0] rtt;
        bit        first;
        int        waited;

        item = report_item(kind, index);

        // Lane clock restarted at the phase's offset from a core edge
        offset = (phase + 0.5) * CORE_PERIOD_NS / PHASES + 0.0013;
        lane_clock_hold = 1'b1;
        #40.0;
        @(posedge core_clk);
        #(offset);
        lane_clock_hold = 1'b0;
        ->lane_clock_start;

        first_beat_cycle = -1;
        last_beat_cycle = -1;
        record_cycle = -1;
        frame_bytes.delete();
        lane.burst_start(0, 1'b0);
        lane.idle_sets(IDLE_LEAD_SETS);
        push_frame(item);

        waited = 0;
        while ((record_cycle < 0 || last_beat_cycle < 0) && waited < WAIT_CYCLES) begin
            @(posedge core_clk);
            waited++;
        end
        lane.burst_end();
        if (record_cycle < 0 || last_beat_cycle < 0) begin
            fail($sformatf("%s REPORT %0d: no frame or no record within %0d cycles", kind_name[kind], index,
                           WAIT_CYCLES));
            return;
        end

        // The frame and the record must be those of the REPORT sent
        if (frame_bytes != item.expect_eth || frame_llid != item.expect_llid || frame_port != 2'd0 || frame_err) begin
            fail($sformatf("%s REPORT %0d: the delivered frame differs from the one sent", kind_name[kind], index));
        end
        if (record[47:46] != 2'd0 || record[45:39] != item.llid[6:0] || record[35:32] != 4'd2
            || record[15:0] != item.request) begin
            fail($sformatf("%s REPORT %0d: record %012h is not its own", kind_name[kind], index, record));
        end

        // Cycle counts and times. The timestamp is 0, so the record's RTT is
        // the low half of the arrival time.
        end_cycle = cycle_at(end_taken);
        start_cycle = cycle_at(start_taken);
        rtt = record[31:16];
        arrival_cycle = record_cycle - longint'(16'(16'(record_cycle) - rtt));
        beat_cycles = int'(first_beat_cycle - end_cycle);
        eof_cycles = int'(last_beat_cycle - end_cycle);
        report_cycles = int'(record_cycle - last_beat_cycle);
        arrival_cycles = int'(arrival_cycle - start_cycle);
        beat_ns = edge_time[first_beat_cycle] - end_taken;
        arrival_ns = edge_time[arrival_cycle] - start_taken;
        $display("latency_sample: %-9s phase %2d offset %6.3f ns first_beat %3d %8.3f ns last_beat %3d record %2d arrival %2d %7.3f ns",
                 kind_name[kind], phase, offset, beat_cycles, beat_ns, eof_cycles, report_cycles, arrival_cycles,
                 arrival_ns);

        first = !kind_seen[kind];
        kind_seen[kind] = 1'b1;
        samples++;
        widen(beat_low[kind], beat_high[kind], beat_cycles, first);
        widen_ns(beat_low_ns[kind], beat_high_ns[kind], beat_ns, first);
        widen(last_low[kind], last_high[kind], eof_cycles, first);
        widen(arrival_low[kind], arrival_high[kind], arrival_cycles, first);
        widen_ns(arrival_low_ns[kind], arrival_high_ns[kind], arrival_ns, first);
        widen(record_low[kind], record_high[kind], report_cycles, first);

        // The burst ends and the regions stop before the next one
        while (lane.words.size() != 0) begin
            @(posedge core_clk);
        end
        #1000.0;
    endtask

    // =======================================================================
    // DBA queue at eight records
    // =======================================================================

    localparam bit [11:0] ADDR_DBA_DROPS = 12'h030;
    localparam int        QUEUE_DEPTH    = 8;
    localparam int        SWEEP_EARLY    = 3;
    localparam int        SWEEP_LATE     = 3;
    localparam int        DRAIN_CYCLES   = 40;

    bit        queue_watch = 1'b0;
    longint    queue_eof_cycle[$];
    longint    queue_push_cycle[$];
    bit [47:0] queue_records[$];
    int        queue_points = 0;
    int        queue_lead = -1;

    // The push into the queue is the only internal signal watched. It places
    // the sweep, while every verdict is taken at the ports.
    always @(negedge core_clk) begin
        longint cycle;
        cycle = edge_time.size() - 1;
        if (queue_watch) begin
            if (mac_valid === 1'b1 && mac_ready && mac_eof === 1'b1) begin
                queue_eof_cycle.push_back(cycle);
            end
            if (dut.u_parser.u_queue.push === 1'b1) begin
                queue_push_cycle.push_back(cycle);
            end
            if (dba_valid === 1'b1 && dba_ready) begin
                queue_records.push_back(dba_data);
            end
        end
    end

    function automatic longint current_cycle();
        return edge_time.size() - 1;
    endfunction

    // dba_ready changes 1 ns into the cycle given, or the next one if that
    // has begun
    task automatic set_dba_ready(input longint cycle, input bit level, output longint taken);
        do begin
            @(posedge core_clk);
            #1.0;
        end while (current_cycle() < cycle);
        dba_ready = level;
        taken = current_cycle();
    endtask

    // Request raised 2 ns after a rising edge of reg_clk and held until the
    // acknowledge
    task automatic register_read(input bit [11:0] address, output bit [31:0] value);
        int cycles;
        @(posedge reg_clk);
        #2.0;
        reg_req = 1'b1;
        reg_addr = address;
        cycles = 0;
        do begin
            @(negedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles <= 16);
        value = reg_rdata;
        if (reg_ack !== 1'b1) begin
            fail($sformatf("register read of %03h not acknowledged within 16 cycles", address));
        end
        @(posedge reg_clk);
        #2.0;
        reg_req = 1'b0;
    endtask

    // Non-FEC REPORTs, each with its own index and request
    function automatic frame_item queue_item(input int point, input int number);
        frame_item  item;
        bit [15:0]  reports[$];
        reports = '{16'h0100 + 16'(number), 16'h0020 + 16'(point)};
        item = frame_maker::report_frame(0, 1'b0, 16'h0300 | 16'((QUEUE_DEPTH + 1) * point + number), 32'h0, 8'h05,
                                         reports, 64, 1'b0);
        item.finalize();
        return item;
    endfunction

    function automatic bit record_of(input bit [47:0] value, input frame_item item);
        return value[47:46] == 2'd0 && value[45:39] == item.llid[6:0] && value[35:32] == 4'd2
               && value[15:0] == item.request;
    endfunction

    task automatic wait_for(ref longint cycles[$], input int count, output bit arrived);
        int waited;
        waited = 0;
        while (cycles.size() < count && waited < WAIT_CYCLES) begin
            @(posedge core_clk);
            waited++;
        end
        arrived = cycles.size() >= count;
    endtask

    // Eight REPORTs fill the queue with dba_ready low, then dba_ready is
    // high for one cycle at an offset from the push of the ninth record.
    // That record must be kept when the transfer falls in or before its
    // push cycle, and dropped and counted when it falls after.
    task automatic queue_point(input int point, input int offset);
        frame_item items[$];
        longint    last_beat;
        longint    ready_cycle;
        longint    push_cycle;
        longint    ignored;
        bit        arrived;
        bit        kept;
        bit        in_order;
        bit [31:0] drops_before;
        bit [31:0] drops_after;
        int        drops;
        int        expect_records;
        int        errors;
        string     verdict;

        errors = failures;
        register_read(ADDR_DBA_DROPS, drops_before);
        set_dba_ready(current_cycle() + 1, 1'b0, ignored);
        queue_eof_cycle.delete();
        queue_push_cycle.delete();
        queue_records.delete();
        queue_watch = 1'b1;

        lane.burst_start(0, 1'b0);
        lane.idle_sets(IDLE_LEAD_SETS);
        for (int number = 0; number <= QUEUE_DEPTH; number++) begin
            items.push_back(queue_item(point, number));
            lane.frame(items[number]);
            lane.idle_sets(GAP_SETS);
        end
        lane.burst_end();

        // Lead from last beat to push, the same for every REPORT
        wait_for(queue_push_cycle, QUEUE_DEPTH, arrived);
        if (!arrived || queue_eof_cycle.size() < QUEUE_DEPTH) begin
            fail($sformatf("DBA point %0d: %0d of %0d records pushed within %0d cycles", point,
                           queue_push_cycle.size(), QUEUE_DEPTH, WAIT_CYCLES));
            queue_watch = 1'b0;
            dba_ready = 1'b1;
            return;
        end
        for (int number = 0; number < QUEUE_DEPTH; number++) begin
            if (queue_lead < 0) begin
                queue_lead = int'(queue_push_cycle[number] - queue_eof_cycle[number]);
            end
            if (queue_push_cycle[number] - queue_eof_cycle[number] != queue_lead) begin
                fail($sformatf("DBA point %0d: REPORT %0d pushed %0d cycles after its last beat, not %0d", point,
                               number, queue_push_cycle[number] - queue_eof_cycle[number], queue_lead));
            end
        end

        // One transfer placed by the ninth REPORT's last beat
        wait_for(queue_eof_cycle, QUEUE_DEPTH + 1, arrived);
        if (!arrived) begin
            fail($sformatf("DBA point %0d: ninth REPORT not delivered within %0d cycles", point, WAIT_CYCLES));
            queue_watch = 1'b0;
            dba_ready = 1'b1;
            return;
        end
        last_beat = queue_eof_cycle[QUEUE_DEPTH];
        set_dba_ready(last_beat + queue_lead + offset, 1'b1, ready_cycle);
        set_dba_ready(ready_cycle + 1, 1'b0, ignored);
        wait_for(queue_push_cycle, QUEUE_DEPTH + 1, arrived);
        if (!arrived) begin
            fail($sformatf("DBA point %0d: ninth record not pushed within %0d cycles", point, WAIT_CYCLES));
            queue_watch = 1'b0;
            dba_ready = 1'b1;
            return;
        end
        push_cycle = queue_push_cycle[QUEUE_DEPTH];
        if (push_cycle != last_beat + queue_lead) begin
            fail($sformatf("DBA point %0d: ninth record pushed %0d cycles after its last beat, not %0d", point,
                           push_cycle - last_beat, queue_lead));
        end
        if (ready_cycle != last_beat + queue_lead + offset) begin
            fail($sformatf("DBA point %0d: dba_ready high in cycle %0d, not %0d", point, ready_cycle,
                           last_beat + queue_lead + offset));
        end

        // The rest drained, then the drops read. Counters clear only on a
        // write, so the point's drops are the change over it.
        repeat (DRAIN_CYCLES) @(posedge core_clk);
        set_dba_ready(current_cycle() + 1, 1'b1, ignored);
        repeat (DRAIN_CYCLES) @(posedge core_clk);
        queue_watch = 1'b0;
        register_read(ADDR_DBA_DROPS, drops_after);
        drops = int'(drops_after) - int'(drops_before);

        kept = ready_cycle <= push_cycle;
        expect_records = kept ? QUEUE_DEPTH + 1 : QUEUE_DEPTH;
        in_order = 1'b1;
        for (int number = 0; number < queue_records.size() && number <= QUEUE_DEPTH; number++) begin
            if (!record_of(queue_records[number], items[number])) begin
                in_order = 1'b0;
            end
        end
        if (queue_records.size() != expect_records || !in_order || drops != (kept ? 0 : 1)) begin
            failures++;
        end
        verdict = (failures == errors) ? "PASS" : "FAIL";
        $display("latency: DBA ready at push %+0d (cycle %0d, push %0d): expected %-7s %0d records, drops %0d, seen %0d records %s, drops %0d: %s",
                 int'(ready_cycle - push_cycle), ready_cycle, push_cycle, kept ? "kept" : "dropped", expect_records,
                 kept ? 0 : 1, queue_records.size(), in_order ? "in order" : "not as sent", drops, verdict);
        queue_points++;

        while (lane.words.size() != 0) begin
            @(posedge core_clk);
        end
        #1000.0;
    endtask

    task automatic queue_sweep();
        bit [31:0] drops;
        int        errors;
        errors = failures;
        register_read(ADDR_DBA_DROPS, drops);
        if (drops != 0) begin
            fail($sformatf("DBA_DROPS reads %0d after the latency runs", drops));
        end
        for (int offset = -SWEEP_EARLY; offset <= SWEEP_LATE; offset++) begin
            queue_point(queue_points, offset);
        end
        $display("latency: DBA queue at eight records, push %0d cycles after the last beat, %0d points: %s", queue_lead,
                 queue_points, (failures == errors && queue_points == SWEEP_EARLY + SWEEP_LATE + 1) ? "PASS" : "FAIL");
    endtask

    // =======================================================================
    // Results
    // =======================================================================

    function automatic void judge(input string name, input int low, input int high, input int expect_low,
                                  input int expect_high, input realtime low_ns, input realtime high_ns);
        string verdict;
        verdict = (low == expect_low && high == expect_high) ? "PASS" : "FAIL";
        $display("latency: %-27s %3d to %3d cycles, %7.2f to %7.2f ns, expected %3d to %3d: %s",
                 name, low, high, low_ns, high_ns, expect_low, expect_high, verdict);
        if (verdict == "FAIL") begin
            failures++;
        end
    endfunction

    initial begin
        int index;
        fork
            begin
                #(5_000_000.0);
                $display("latency: ERROR watchdog expired");
                $display("latency: FAIL");
                $finish;
            end
        join_none

        build_rs_tables();
        lane = new(0);

        // Resets released, then the ranging table is cleared
        #100.0;
        for (int p = 0; p < 4; p++) begin
            rx_rst_n[p] = 1'b1;
        end
        reg_rst_n = 1'b1;
        @(posedge core_clk);
        #2.0;
        core_rst_n = 1'b1;
        repeat (1000) @(posedge core_clk);

        index = 0;
        for (int phase = 0; phase < PHASES; phase++) begin
            for (int kind = 0; kind < KINDS; kind++) begin
                measure(kind, phase, index);
                index++;
            end
        end

        $display("latency: core_clk period %0.3f ns, %0d lane clock phases, %0d REPORTs of d = 71 on port 0",
                 CORE_PERIOD_NS, PHASES, samples);
        judge("FEC first beat", beat_low[FEC], beat_high[FEC], FEC_BEAT_MIN, FEC_BEAT_MAX,
              beat_low_ns[FEC], beat_high_ns[FEC]);
        judge("corrected first beat", beat_low[CORRECTED], beat_high[CORRECTED], CORRECTED_BEAT_MIN,
              CORRECTED_BEAT_MAX, beat_low_ns[CORRECTED], beat_high_ns[CORRECTED]);
        judge("plain first beat", beat_low[PLAIN], beat_high[PLAIN], PLAIN_BEAT_MIN, PLAIN_BEAT_MAX,
              beat_low_ns[PLAIN], beat_high_ns[PLAIN]);
        for (int kind = 0; kind < KINDS; kind++) begin
            judge({kind_name[kind], " REPORT to record"}, record_low[kind], record_high[kind], RECORD_CYCLES,
                  RECORD_CYCLES, record_low[kind] * CORE_PERIOD_NS, record_high[kind] * CORE_PERIOD_NS);
        end
        judge("FEC arrival sample", arrival_low[FEC], arrival_high[FEC], FEC_ARRIVAL_MIN, FEC_ARRIVAL_MAX,
              arrival_low_ns[FEC], arrival_high_ns[FEC]);
        judge("corrected arrival", arrival_low[CORRECTED], arrival_high[CORRECTED], FEC_ARRIVAL_MIN,
              FEC_ARRIVAL_MAX, arrival_low_ns[CORRECTED], arrival_high_ns[CORRECTED]);
        judge("plain arrival sample", arrival_low[PLAIN], arrival_high[PLAIN], PLAIN_ARRIVAL_MIN,
              PLAIN_ARRIVAL_MAX, arrival_low_ns[PLAIN], arrival_high_ns[PLAIN]);

        // Last beats for comparison only
        for (int kind = 0; kind < KINDS; kind++) begin
            $display("latency: %-27s %3d to %3d cycles", {kind_name[kind], " last beat"}, last_low[kind],
                     last_high[kind]);
        end

        queue_sweep();
        if (failures != 0 || samples != PHASES * KINDS || queue_points != SWEEP_EARLY + SWEEP_LATE + 1) begin
            $display("latency: FAIL");
        end else begin
            $display("latency: PASS");
        end
        $finish;
    end

endmodule
