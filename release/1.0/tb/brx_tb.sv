// ---------------------------------------------------------------------------
// brx_tb.sv  Self-checking top-level testbench of brx
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module brx_tb;

    import brx_tb_codec::*;
    import brx_tb_frames::*;
    import brx_tb_board::*;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic        core_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rx_clk [4];
    logic        core_rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        rx_rst_n [4];

    realtime     core_period = 12.121;
    bit          core_clock_stopped = 1'b0;
    string       test_name = "";
    string       case_name = "";
    bit          case_mode = 1'b0;

    initial begin
        realtime high_time;
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 12.121;
        end
        high_time = $floor(core_period * 500.0) / 1000.0;
        #5.3;
        forever begin
            while (core_clock_stopped) begin
                #(core_period);
            end
            core_clk = 1'b1;
            #(high_time);
            core_clk = 1'b0;
            #(core_period - high_time);
        end
    end

    initial begin
        #1.3;
        forever begin
            reg_clk = 1'b1;
            #10.0;
            reg_clk = 1'b0;
            #10.0;
        end
    end

    // Lane clocks differ by up to 62.5 ppm and start at their own phase
    for (genvar p = 0; p < 4; p++) begin : g_rx_clock
        initial begin
            realtime phase;
            int      cycle;
            int      step_every;
            int      step_sign;
            rx_clk[p] = 1'b0;
            void'($value$plusargs("test=%s", test_name));
            phase = 0.7 + 3.7 * p;
            step_every = (p == 0) ? 1 : (p == 1) ? 1 : (p == 2) ? 2 : 4;
            step_sign = (p == 1 || p == 3) ? -1 : 1;
            if (test_name == "cases") begin
                phase = 0.7;
                step_sign = 0;
            end
            #(phase);
            cycle = 0;
            forever begin
                rx_clk[p] = 1'b1;
                #8.0;
                rx_clk[p] = 1'b0;
                #(8.0 + ((cycle % step_every == 0) ? 0.001 * step_sign : 0.0));
                cycle++;
            end
        end
    end

    // =======================================================================
    // Design under test
    // =======================================================================

    logic [19:0] rx_data [4];
    logic        rx_sd [4];
    logic        mac_valid;
    logic        mac_ready = 1'b0;
    logic [63:0] mac_data;
    logic [7:0]  mac_be;
    logic        mac_sof;
    logic        mac_eof;
    logic [1:0]  mac_port;
    logic [15:0] mac_llid;
    logic        mac_err;
    logic        dba_valid;
    logic        dba_ready = 1'b0;
    logic [47:0] dba_data;
    logic [31:0] mpcp_time = 32'h10000000;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [11:0] reg_addr = 12'h000;
    logic [31:0] reg_wdata = 32'h0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [15:0] scan_in = 16'h0000;
    logic [15:0] scan_out;

    initial begin
        for (int p = 0; p < 4; p++) begin
            rx_data[p] = 20'h0;
            rx_sd[p] = 1'b0;
            rx_rst_n[p] = 1'b1;
        end
    end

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
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // =======================================================================
    // Bench state
    // =======================================================================

    scoreboard  board;
    lane_stream lanes [4];
    longint     lane_words_sent [4];
    realtime    sd_fell [4][$];
    bit         checking = 1'b0;

    // MAC and DBA sink patterns. The random and patterned sinks still take
    // more than the 460 MB/s of four ports at line rate, so they never cause
    // an overflow.
    typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_PATTERN} ready_mode_t;
    ready_mode_t mac_ready_mode = READY_ALWAYS;
    ready_mode_t dba_ready_mode = READY_ALWAYS;
    int          ready_cycle = 0;

    // Case files
    localparam int LANE_LINES   = 131072;
    localparam int MAC_LINES    = 32768;
    localparam int RECORD_LINES = 4096;
    bit [23:0]   case_lane0 [LANE_LINES];
    bit [23:0]   case_lane1 [LANE_LINES];
    bit [23:0]   case_lane2 [LANE_LINES];
    bit [23:0]   case_lane3 [LANE_LINES];
    bit [111:0]  case_mac [MAC_LINES];
    bit [47:0]   case_dba [RECORD_LINES];
    bit [43:0]   case_ranging [RECORD_LINES];
    bit [47:0]   case_counters [RECORD_LINES];
    bit [47:0]   case_regs [RECORD_LINES];
    int          case_line [4];

    function automatic bit [23:0] case_word(input int p, input int line);
        case (p)
            0:       return case_lane0[line];
            1:       return case_lane1[line];
            2:       return case_lane2[line];
            default: return case_lane3[line];
        endcase
    endfunction
    bit          case_lanes_on = 1'b0;

    // =======================================================================
    // Lane drivers
    // =======================================================================

    task automatic drive_lane(input int p);
        bit [20:0] word;
        bit [23:0] line;
        lane_stream stream;
        frame_item item;
        int marker;
        if (case_mode) begin
            word = {1'b0, 20'(noise32())};
            if (case_lanes_on && case_line[p] < LANE_LINES) begin
                line = case_word(p, case_line[p]);
                if (line != 24'hFFFFFF) begin
                    word = line[20:0];
                    case_line[p]++;
                end
            end
            rx_sd[p] = word[20];
            rx_data[p] = word[19:0];
            return;
        end
        stream = lanes[p];
        if (stream == null) begin
            rx_sd[p] = 1'b0;
            rx_data[p] = 20'(noise32());
            return;
        end
        while (stream.words.size() == 0 && stream.in_burst) begin
            stream.idle_set();
        end
        if (stream.words.size() == 0) begin
            word = {1'b0, 20'(noise32())};
        end else begin
            word = stream.words.pop_front();
            while (stream.mark_word.size() > 0 && stream.mark_word[0] == lane_words_sent[p]) begin
                void'(stream.mark_word.pop_front());
                marker = stream.mark_id.pop_front();
                if (frames_by_id.exists(marker / 2)) begin
                    item = frames_by_id[marker / 2];
                    if (marker % 2 == MARK_START) begin
                        item.start_seen = 1'b1;
                        item.start_time = $realtime;
                    end else begin
                        item.end_seen = 1'b1;
                        item.end_time = $realtime;
                    end
                end
            end
            lane_words_sent[p]++;
        end
        if (rx_sd[p] && !word[20]) begin
            sd_fell[p].push_back($realtime);
        end
        rx_sd[p] = word[20];
        rx_data[p] = word[19:0];
    endtask

    for (genvar p = 0; p < 4; p++) begin : g_lane_driver
        always @(posedge rx_clk[p]) begin
            #2.0;
            drive_lane(p);
        end
    end

    // =======================================================================
    // Local time and sink handshakes
    // =======================================================================

    function automatic bit ready_value(input ready_mode_t mode, input int salt);
        case (mode)
            READY_ALWAYS:  return 1'b1;
            READY_RANDOM:  return (noise32() % 8) != 0;
            READY_PATTERN: return ((ready_cycle + salt) % 11) < 9;
            default:       return 1'b0;
        endcase
    endfunction

    always @(posedge core_clk) begin
        #2.0;
        mpcp_time <= 32'(board == null ? 64'h10000000 : board.mpcp_at($realtime));
        mac_ready <= ready_value(mac_ready_mode, 0);
        dba_ready <= ready_value(dba_ready_mode, 5);
        ready_cycle++;
    end

    // =======================================================================
    // MAC stream monitor
    // =======================================================================

    // Outputs are sampled on the falling edge, where they hold the values
    // that the next rising edge transfers.
    bit        frame_open = 1'b0;
    mac_frame  frame_now;
    bit        mac_held = 1'b0;
    bit [63:0] held_data;
    bit [7:0]  held_be;
    bit [4:0]  held_flags;
    bit [15:0] held_llid;
    bit        dba_held = 1'b0;
    bit [47:0] held_record;
    int        mac_beats = 0;
    int        dba_records = 0;
    realtime   last_eof_time = 0;
    realtime   reset_settled = 0;

    always @(negedge core_clk) begin
        if (checking) begin
            if (!core_rst_n) begin
                if ((mac_valid !== 1'b0 || dba_valid !== 1'b0) && $realtime > reset_settled) begin
                    fail("mac_valid or dba_valid high while core_rst_n is low");
                end
                frame_open = 1'b0;
                mac_held = 1'b0;
                dba_held = 1'b0;
            end else begin
                mac_cycle();
                dba_cycle();
            end
        end
    end

    task automatic mac_cycle();
        bit [111:0] beat;
        int         length;
        if ($isunknown({mac_valid, mac_sof, mac_eof, mac_port, mac_llid, mac_err, mac_be})) begin
            if (mac_valid !== 1'b0) begin
                fail($sformatf("MAC stream outputs unknown with mac_valid %b", mac_valid));
                return;
            end
        end

        // Outputs hold while the beat waits
        if (mac_held) begin
            if (mac_valid !== 1'b1 || mac_data !== held_data || mac_be !== held_be
                || {mac_sof, mac_eof, mac_err, mac_port} !== held_flags || mac_llid !== held_llid) begin
                fail("MAC stream outputs changed while mac_ready was low");
            end
        end
        mac_held = mac_valid && !mac_ready;
        held_data = mac_data;
        held_be = mac_be;
        held_flags = {mac_sof, mac_eof, mac_err, mac_port};
        held_llid = mac_llid;
        if (!(mac_valid && mac_ready)) begin
            return;
        end
        mac_beats++;

        // Framing
        if (mac_sof) begin
            if (frame_open) begin
                fail($sformatf("port %0d: mac_sof inside an open frame of port %0d", mac_port, frame_now.port));
            end
            frame_open = 1'b1;
            frame_now = new();
            frame_now.port = mac_port;
            frame_now.llid = mac_llid;
            frame_now.err = 1'b0;
            frame_now.sof_time = $realtime;
        end else if (!frame_open) begin
            fail($sformatf("port %0d: MAC beat without mac_sof", mac_port));
            return;
        end
        if (mac_port != 2'(frame_now.port) || mac_llid != frame_now.llid) begin
            fail($sformatf("port %0d: mac_port or mac_llid changed inside a frame", frame_now.port));
        end
        if (!mac_eof && mac_be != 8'hFF) begin
            fail($sformatf("port %0d: mac_be %02h before the last beat", mac_port, mac_be));
        end
        if (mac_eof && (mac_be == 8'h00 || ((mac_be + 8'h01) & mac_be) != 8'h00)) begin
            fail($sformatf("port %0d: mac_be %02h on the last beat", mac_port, mac_be));
        end
        if (!mac_eof && mac_err) begin
            fail($sformatf("port %0d: mac_err before the last beat", mac_port));
        end
        for (int lane = 0; lane < 8; lane++) begin
            if (mac_be[lane]) begin
                frame_now.bytes.push_back(mac_data[8 * lane +: 8]);
            end
        end

        if (case_mode) begin
            beat = '0;
            beat[111:108] = 4'(mac_port);
            beat[107] = mac_sof;
            beat[106] = mac_eof;
            beat[105] = mac_err;
            beat[103:96] = mac_be;
            beat[95:80] = mac_llid;
            beat[63:0] = mac_data;
            board.case_beat(beat);
        end

        if (mac_eof) begin
            frame_open = 1'b0;
            frame_now.err = mac_err;
            frame_now.eof_time = $realtime;
            last_eof_time = $realtime;
            if (!case_mode) begin
                board.mac_frame_done(frame_now);
            end
        end
    endtask

    task automatic dba_cycle();
        if (dba_held && (dba_valid !== 1'b1 || dba_data !== held_record)) begin
            fail("DBA record changed while dba_ready was low");
        end
        dba_held = dba_valid && !dba_ready;
        held_record = dba_data;
        if (dba_valid && dba_ready) begin
            dba_records++;
            if (case_mode) begin
                board.case_record(dba_data);
            end else begin
                board.dba_record(dba_data);
            end
        end
    endtask

    // =======================================================================
    // Register port
    // =======================================================================

    int reg_limit = 16;

    // No acknowledge without a request, and none while either side is in reset
    always @(negedge reg_clk) begin
        if (checking && $realtime > reset_settled) begin
            if (reg_ack === 1'b1 && reg_req !== 1'b1) begin
                fail("reg_ack without a request");
            end
            if (reg_ack === 1'b1 && (!reg_rst_n || !core_rst_n)) begin
                fail("reg_ack while a reset is asserted");
            end
            if (reg_ack === 1'b1 && reg_write && reg_rdata !== 32'h0) begin
                fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
            end
        end
    end

    // Request raised 2 ns after a rising edge
    task automatic raise_request(input bit write, input bit [11:0] address, input bit [31:0] wdata);
        @(posedge reg_clk);
        #2.0;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = wdata;
    endtask

    // One access, held until the acknowledge
    task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, input int limit);
        int cycles;
        raise_request(write, address, wdata);
        cycles = 0;
        forever begin
            @(negedge reg_clk);
            cycles++;
            if (reg_ack === 1'b1) begin
                break;
            end
            if (cycles > limit) begin
                fail($sformatf("register %s of %03h not acknowledged within %0d cycles",
                               write ? "write" : "read", address, limit));
                break;
            end
        end
        rdata = reg_rdata;
        @(posedge reg_clk);
        #2.0;
        reg_req = 1'b0;
        reg_write = 1'b0;
    endtask

    // Table accesses may wait for the clearing and for updates
    function automatic int access_limit(input bit [11:0] address);
        return (address >= ADDR_RANGING && address < 12'h400) ? 600 : reg_limit;
    endfunction

    task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
        reg_access(1'b0, address, 32'h0, value, access_limit(address));
    endtask

    task automatic reg_write_word(input bit [11:0] address, input bit [31:0] value);
        bit [31:0] ignored;
        reg_access(1'b1, address, value, ignored, access_limit(address));
        if (address >= ADDR_RANGING && address < 12'h400) begin
            board.table_write(address - ADDR_RANGING, value);
        end
        if (address == ADDR_RTT_MAX) board.rtt_max = value[15:0];
        if (address == ADDR_DRIFT_LIMIT) board.drift_limit = value[15:0];
    endtask

    // Two reads, the second raised in the cycle after the first acknowledge
    task automatic reg_read_pair(input bit [11:0] first, input bit [11:0] second,
                                 output bit [31:0] first_value, output bit [31:0] second_value);
        int cycles;
        raise_request(1'b0, first, 32'h0);
        cycles = 0;
        do begin
            @(negedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles <= reg_limit);
        first_value = reg_rdata;
        @(posedge reg_clk);
        #2.0;
        reg_addr = second;
        cycles = 0;
        do begin
            @(negedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles <= reg_limit);
        second_value = reg_rdata;
        if (reg_ack !== 1'b1) begin
            fail($sformatf("register read of %03h right after %03h not acknowledged", second, first));
        end
        @(posedge reg_clk);
        #2.0;
        reg_req = 1'b0;
    endtask

    task automatic reg_expect(input bit [11:0] address, input bit [31:0] value, input bit [31:0] mask);
        bit [31:0] seen;
        reg_read(address, seen);
        if ((seen & mask) !== (value & mask)) begin
            fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, seen,
                           value, mask));
        end
    endtask

    // =======================================================================
    // Common steps
    // =======================================================================

    task automatic wait_ns(input realtime duration);
        #(duration);
    endtask

    // Resets change 5 ns after a rising edge of their own clock
    task automatic set_core_reset(input bit level);
        @(posedge core_clk);
        #5.0;
        core_rst_n = level;
    endtask

    task automatic set_reg_reset(input bit level);
        @(posedge reg_clk);
        #5.0;
        reg_rst_n = level;
    endtask

    task automatic set_lane_reset(input int p, input bit level);
        case (p)
            0:       @(posedge rx_clk[0]);
            1:       @(posedge rx_clk[1]);
            2:       @(posedge rx_clk[2]);
            default: @(posedge rx_clk[3]);
        endcase
        #5.0;
        rx_rst_n[p] = level;
    endtask

    // Every reset asserted and then released one by one. The state before
    // the first reset is arbitrary, so outputs are judged from two cycles of
    // the slowest clock after the last reset edge.
    task automatic reset_all();
        set_core_reset(1'b0);
        set_reg_reset(1'b0);
        for (int p = 0; p < 4; p++) begin
            set_lane_reset(p, 1'b0);
        end
        reset_settled = $realtime + 40.0;
        checking = 1'b1;
        wait_ns(200.0);
        for (int p = 0; p < 4; p++) begin
            set_lane_reset(p, 1'b1);
        end
        set_reg_reset(1'b1);
        set_core_reset(1'b1);
        board.table_clear();
        board.rtt_max = 16'hFFFF;
        board.drift_limit = 16'h0008;
    endtask

    // The table is cleared in 512 core cycles after the core reset
    task automatic wait_initialised();
        bit [31:0] status;
        int polls;
        polls = 0;
        do begin
            reg_read(ADDR_STATUS, status);
            polls++;
            if (polls > 200) begin
                fail("STATUS bit 0 stays set");
                break;
            end
        end while (status[0]);
    endtask

    // Burst with the first start delimiter after idle_count idle sets
    task automatic burst_begin(input int p, input int idle_count);
        lanes[p].burst_start(random_range(0, 19), random32() % 2);
        lanes[p].idle_sets(idle_count);
    endtask

    task automatic burst_finish(input int p);
        lanes[p].idle_sets(2);
        lanes[p].burst_end();
    endtask

    // Frame on the line with the inter-frame gap after it
    task automatic send_frame(input frame_item item);
        item.finalize();
        lanes[item.port].frame(item);
        lanes[item.port].idle_sets(GAP_SETS);
        board.expect_frame(item);
        board.count_line(item);
    endtask

    task automatic send_gap(input int p, input int idle_count);
        lanes[p].idle_sets(idle_count);
    endtask

    function automatic bit lanes_idle();
        for (int p = 0; p < 4; p++) begin
            if (lanes[p].words.size() != 0 || lanes[p].in_burst) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic wait_lanes();
        while (!lanes_idle()) begin
            @(posedge core_clk);
        end
    endtask

    // Every expected frame and record out, or the time is up
    task automatic drain(input realtime limit);
        realtime start;
        wait_lanes();
        start = $realtime;
        while (!board.all_delivered() && $realtime - start < limit) begin
            wait_ns(100.0);
        end
        wait_ns(1000.0);
    endtask

    // Counters and touched table entries against the model
    task automatic check_registers();
        bit [31:0] value;
        string names [8];
        string global_names [3];
        names = '{"FRAMES", "CW_CORRECTED", "CW_UNCORRECTABLE", "ABORTS", "OVERFLOWS",
                  "CODE_ERRORS", "REPORTS", "REPORTS_BAD"};
        global_names = '{"DBA_DROPS", "TS_ERRORS", "DRIFT_EVENTS"};
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 8; k++) begin
                reg_read(ADDR_PORT_COUNTER + 12'(8 * p + k), value);
                board.check_counter($sformatf("port %0d %s", p, names[k]), board.port_low[p][k],
                                    board.port_high[p][k], value);
            end
        end
        for (int k = 0; k < 3; k++) begin
            reg_read(ADDR_DBA_DROPS + 12'(k), value);
            board.check_counter(global_names[k], board.global_low[k], board.global_high[k], value);
        end
        for (int index = 0; index < 512; index++) begin
            if (board.touched[index]) begin
                reg_read(ADDR_RANGING + 12'(index), value);
                board.check_entry(index, value);
            end
        end
    endtask

    // With no burst and no access every region stops
    task automatic check_stopped();
        bit [31:0] status;
        wait_ns(2000.0);
        reg_read(ADDR_STATUS, status);
        if (status[10:1] != 10'h000) begin
            fail($sformatf("STATUS %08h with every lane quiet, regions and signal detect must read 0", status));
        end
    endtask

    task automatic finish_run();
        board.final_check();
        if (builder_errors != 0) begin
            fail($sformatf("%0d frames built off a pair boundary", builder_errors));
        end
        $display("run %s: %0d MAC beats, %0d DBA records, %0d errors", test_name, mac_beats, dba_records,
                 error_count);
        if (error_count != 0) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // =======================================================================
    // Frame helpers
    // =======================================================================

    function automatic bit [15:0] llid_of(input int p, input int index);
        return 16'(((p + 1) << 8) | index);
    endfunction

    function automatic int random_d();
        int choice;
        choice = random_range(0, 9);
        if (choice < 3) return random_range(71, 200);
        if (choice < 6) return random_range(200, 700);
        return random_range(700, MAX_DATA);
    endfunction

    // FEC frame with every codeword carrying count byte errors
    function automatic frame_item fec_frame(input int p, input int d, input int count);
        frame_item item;
        item = frame_maker::data_frame_d(p, 1'b1, llid_of(p, random_range(0, 127)), d);
        item.add_errors_everywhere(count);
        return item;
    endfunction

    // Timestamp that gives a REPORT queued now on lane p the round-trip time rtt
    function automatic bit [31:0] stamp_for(input int p, input longint rtt);
        return 32'(board.mpcp_at($realtime + lane_backlog(p) + 300.0) - rtt);
    endfunction

    function automatic frame_item simple_report(input int p, input bit [15:0] llid, input longint rtt,
                                                input bit fec);
        bit [15:0] reports[$];
        reports = '{16'h0100, 16'h0020};
        return frame_maker::report_frame(p, fec, llid, stamp_for(p, rtt), 8'h05, reports, 64, 1'b0);
    endfunction

    // Words still queued on a lane, as time
    function automatic realtime lane_backlog(input int p);
        return 16.0 * lanes[p].words.size();
    endfunction

    // =======================================================================
    // Runs
    // =======================================================================

    // -----------------------------------------------------------------------
    // workload: idle, full load and the decoder backlog
    // -----------------------------------------------------------------------

    task automatic run_workload();
        realtime   idle_start;
        realtime   idle_end;
        realtime   full_start;
        realtime   full_end;
        realtime   shortest;
        realtime   release_time;
        longint    bytes_before;
        longint    bytes_out;
        int        frames_before;
        real       cycles;
        real       mbps;
        int        count;
        frame_item item;
        bit [31:0] status;

        reset_all();
        wait_initialised();

        // Idle window
        wait_ns(1000.0);
        idle_start = $realtime;
        wait_ns(5000.0);
        idle_end = $realtime;
        reg_read(ADDR_STATUS, status);
        if (status[10:1] != 10'h000) begin
            fail($sformatf("STATUS %08h in the idle window", status));
        end

        // Full load with every codeword corrected
        for (int p = 0; p < 4; p++) begin
            burst_begin(p, 16 + 5 * p);
            count = 0;
            while (lane_backlog(p) < 32000.0) begin
                if (count % 6 == 5) begin
                    item = simple_report(p, llid_of(p, count % 8), 3000, 1'b1);
                    item.add_errors_everywhere(8);
                end else begin
                    item = fec_frame(p, random_d(), 8);
                end
                send_frame(item);
                count++;
            end
        end
        shortest = lane_backlog(0);
        for (int p = 0; p < 4; p++) begin
            if (lane_backlog(p) < shortest) shortest = lane_backlog(p);
            burst_finish(p);
        end
        full_start = $realtime + 2000.0;
        full_end = $realtime + shortest - 200.0;
        wait_ns(full_end - $realtime);
        $display("FIGURE idle_start_ns %0d", longint'(idle_start));
        $display("FIGURE idle_end_ns %0d", longint'(idle_end));
        $display("FIGURE full_start_ns %0d", longint'(full_start));
        $display("FIGURE full_end_ns %0d", longint'(full_end));
        drain(40000.0);

        // Backlog of maximum frames from all ports in turn
        mac_ready_mode = READY_LOW;
        for (int p = 0; p < 4; p++) begin
            lanes[p].quiet_words(40 * p);
            burst_begin(p, 16);
            for (int index = 0; index < 2; index++) begin
                send_frame(fec_frame(p, MAX_DATA, 8));
            end
            burst_finish(p);
        end
        wait_lanes();
        wait_ns(2000.0);
        bytes_before = board.codeword_bytes_done;
        frames_before = board.frames_done;
        @(posedge core_clk);
        release_time = $realtime;
        mac_ready_mode = READY_ALWAYS;

        // The eighth frame waits through the whole window
        while (board.frames_done - frames_before < 7 && $realtime - release_time < 60000.0) begin
            @(posedge core_clk);
        end
        bytes_out = board.codeword_bytes_done - bytes_before;
        if (board.frames_done - frames_before < 7) begin
            fail("backlog window: fewer than seven frames delivered");
        end
        cycles = (last_eof_time - release_time) / core_period;
        mbps = (cycles > 0.0) ? real'(bytes_out) / cycles * 82.5 : 0.0;
        $display("backlog window: %0d codeword bytes in %0.1f core cycles", bytes_out, cycles);
        $display("FIGURE decoder_mbps %0d", longint'(mbps));
        if (mbps < 500.0) begin
            fail($sformatf("decoder throughput %0.1f MB/s under backlog, at least 500 required", mbps));
        end

        drain(40000.0);
        check_registers();
        check_stopped();
    endtask

    // -----------------------------------------------------------------------
    // lengths: line rate with every codeword corrected
    // -----------------------------------------------------------------------

    task automatic run_lengths();
        int mix [4][$];
        reset_all();
        wait_initialised();
        mix[0] = '{MAX_DATA, MAX_DATA};
        mix[1] = '{1525, 1525};
        mix[2] = '{random_d(), random_d(), random_d(), random_d()};
        mix[3] = '{71, 240, 1000, 71, 478, 246};
        for (int p = 0; p < 4; p++) begin

            // Minimum frames
            burst_begin(p, 16 + 3 * p);
            repeat (14) send_frame(fec_frame(p, 71, 8));
            burst_finish(p);
            lanes[p].quiet_words(38);

            // One full and one very short codeword
            burst_begin(p, 16);
            for (int index = 0; index < 6; index++) begin
                send_frame(fec_frame(p, 239 + index % 3, 8));
            end
            burst_finish(p);
            lanes[p].quiet_words(38);

            // Different lengths on different ports
            burst_begin(p, 16);
            foreach (mix[p][index]) begin
                send_frame(fec_frame(p, mix[p][index], 8));
            end
            burst_finish(p);
            lanes[p].quiet_words(38);

            // A maximum frame and then minimum frames
            burst_begin(p, 16);
            send_frame(fec_frame(p, MAX_DATA, 8));
            repeat (10) send_frame(fec_frame(p, 71, 8));
            burst_finish(p);
        end
        drain(40000.0);
        check_registers();
    endtask

    // -----------------------------------------------------------------------
    // single: backlog of maximum frames on one port
    // -----------------------------------------------------------------------

    task automatic run_single();
        frame_item second;
        realtime   release_time;
        int        frames_before;
        reset_all();
        wait_initialised();
        mac_ready_mode = READY_LOW;
        burst_begin(0, 16);
        send_frame(fec_frame(0, MAX_DATA, 8));
        second = fec_frame(0, MAX_DATA, 8);
        send_frame(second);

        // Room for the third frame comes only from released frames
        send_gap(0, 125);
        send_frame(fec_frame(0, MAX_DATA, 8));
        send_frame(fec_frame(0, MAX_DATA, 8));
        burst_finish(0);
        while (!second.end_seen) begin
            wait_ns(100.0);
        end
        wait_ns(500.0);
        frames_before = board.frames_done;
        release_time = $realtime;
        mac_ready_mode = READY_ALWAYS;
        while (board.frames_done - frames_before < 2 && $realtime - release_time < 20000.0) begin
            wait_ns(20.0);
        end
        $display("single-port backlog: two frames in %0.0f ns", last_eof_time - release_time);
        drain(40000.0);
        check_registers();
    endtask

    // -----------------------------------------------------------------------
    // errors: non-FEC frames, uncorrectable codewords, delimiters, limits
    // -----------------------------------------------------------------------

    // Frame cut after keep code groups; the rest of the line is left to the caller
    task automatic send_partial(input frame_item item, input int keep);
        symbol_t symbols[$];
        item.finalize();
        item.fate = NEVER;
        item.line_symbols(symbols);
        for (int index = 0; index < keep; index++) begin
            lanes[item.port].push_symbol(symbols[index]);
        end
    endtask

    // Frame whose delimiters are damaged, sent as built
    task automatic send_raw(input frame_item item, input fate_t fate);
        item.finalize();
        item.fate = fate;
        lanes[item.port].frame(item);
        lanes[item.port].idle_sets(GAP_SETS);
        board.expect_frame(item);
    endtask

    task automatic run_errors();
        frame_item item;
        reset_all();
        wait_initialised();
        mac_ready_mode = READY_RANDOM;

        // Port 0: non-FEC frames
        burst_begin(0, 16);
        send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 1), 71));
        send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 2), 72));
        send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 3), 8));
        item = frame_maker::data_frame_d(0, 1'b0, llid_of(0, 4), 120);
        item.add_code_error(30);
        item.add_code_error(31);
        send_frame(item);
        item = frame_maker::data_frame_d(0, 1'b0, llid_of(0, 16), 75);
        item.add_code_error(1);
        send_frame(item);
        item = frame_maker::data_frame_d(0, 1'b0, llid_of(0, 5), 90);
        item.add_byte_error(40, 8'h5A);
        send_frame(item);
        send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 6), 7));
        send_frame(frame_maker::data_frame_d(0, 1'b1, llid_of(0, 7), 5));
        send_frame(frame_maker::data_frame_d(0, 1'b1, llid_of(0, 8), 8));

        // A lone /S/ inside a non-FEC frame starts the next one
        for (int index = 0; index < 3; index++) begin
            item = frame_maker::data_frame_d(0, 1'b0, llid_of(0, 9), 200);
            send_partial(item, 42);
            board.count(0, ABORTS, 1, 1);
            send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 10 + index), 71));
        end

        // Damaged /S/ loses the frame, damaged /T/ leaves it open
        item = frame_maker::data_frame_d(0, 1'b0, llid_of(0, 11), 80);
        item.start_errors = 4'b0001;
        send_raw(item, NEVER);
        send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 12), 80));
        item = frame_maker::data_frame_d(0, 1'b0, llid_of(0, 13), 80);
        item.end_errors = 6'b000001;
        send_raw(item, NEVER);
        board.count(0, ABORTS, 1, 1);
        board.count(0, CODE_ERRORS, 3 + GAP_SETS, 3 + GAP_SETS);
        send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 14), 80));
        send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, MAX_DATA % 128), MAX_DATA + 1));
        send_frame(frame_maker::data_frame_d(0, 1'b0, llid_of(0, 15), 71));
        burst_finish(0);

        // Port 1: FEC frames with uncorrectable codewords and errored code groups
        burst_begin(1, 20);
        item = frame_maker::data_frame_d(1, 1'b1, llid_of(1, 1), 600);
        item.add_codeword_errors(0, 4);
        item.add_codeword_errors(1, 12);
        send_frame(item);
        item = frame_maker::data_frame_d(1, 1'b1, llid_of(1, 2), 500);
        item.add_code_error(10);
        item.add_code_error(50);
        item.add_code_error(100);
        item.add_byte_error(20, 8'h11);
        item.add_byte_error(30, 8'h22);
        item.add_code_error(500 + 16 + 3);
        item.add_code_error(500 + 16 + 9);
        item.add_byte_error(300, 8'h33);
        send_frame(item);
        item = frame_maker::data_frame_d(1, 1'b1, llid_of(1, 3), 400);
        item.add_control(100, K27_7);
        item.add_byte_error(120, 8'h44);
        item.add_control(300, K29_7);
        item.add_control(301, K23_7);
        item.add_byte_error(310, 8'h55);
        send_frame(item);
        item = frame_maker::data_frame_d(1, 1'b1, llid_of(1, 4), 1200);
        item.add_codeword_errors(2, 20);
        item.add_codeword_errors(4, 9);
        send_frame(item);

        // S_FEC inside an open FEC frame
        item = frame_maker::data_frame_d(1, 1'b1, llid_of(1, 5), 300);
        send_partial(item, 154);
        board.count(1, ABORTS, 1, 1);
        send_frame(frame_maker::data_frame_d(1, 1'b1, llid_of(1, 6), 150));
        send_frame(frame_maker::data_frame_d(1, 1'b1, llid_of(1, 7), MAX_DATA + 7));
        send_frame(fec_frame(1, 71, 8));
        burst_finish(1);

        // Port 2: damaged start and end delimiters
        burst_begin(2, 16);
        for (int position = 0; position < 4; position++) begin
            item = fec_frame(2, 90 + position, 3);
            item.start_errors = 4'(1 << position);
            send_frame(item);
        end
        item = fec_frame(2, 100, 2);
        item.start_errors = 4'b0011;
        send_raw(item, NEVER);
        item = fec_frame(2, 101, 2);
        item.start_errors = 4'b1010;
        send_raw(item, NEVER);
        item = fec_frame(2, 102, 2);
        item.end_errors = 6'b100001;
        send_frame(item);
        item = fec_frame(2, 103, 2);
        item.end_errors = 6'b011000;
        send_frame(item);
        item = fec_frame(2, 104, 2);
        item.end_errors = 6'b010101;
        send_raw(item, NEVER);
        board.count(2, ABORTS, 1, 1);
        board.count(2, CODE_ERRORS, 5 + GAP_SETS, 5 + GAP_SETS);
        send_frame(fec_frame(2, 105, 2));

        // Bit slips in the gap, the next commas align the lane again
        lanes[2].slip(3);
        send_gap(2, GAP_SETS);
        send_frame(fec_frame(2, 300, 4));
        lanes[2].slip(10);
        send_gap(2, GAP_SETS);
        send_frame(frame_maker::data_frame_d(2, 1'b0, llid_of(2, 9), 120));
        burst_finish(2);

        // Port 3: eight errors per codeword, six of them errored code groups
        burst_begin(3, 16);
        item = frame_maker::data_frame_d(3, 1'b1, llid_of(3, 1), MAX_DATA);
        for (int k = 0; k < 7; k++) begin
            for (int index = 0; index < 6; index++) begin
                item.add_code_error(239 * k + 13 + 37 * index);
            end
            item.add_byte_error(239 * k + 5, 8'h81);
            item.add_byte_error(MAX_DATA + 16 * k + 7, 8'h18);
        end
        send_frame(item);
        send_frame(frame_maker::data_frame_d(3, 1'b0, llid_of(3, 2), 1000));

        // S_FEC inside an open non-FEC frame
        item = frame_maker::data_frame_d(3, 1'b0, llid_of(3, 3), 300);
        send_partial(item, 42);
        board.count(3, ABORTS, 1, 1);
        send_frame(fec_frame(3, 200, 5));
        burst_finish(3);

        drain(40000.0);
        check_registers();

        // Every bit offset in both disparities, a new offset for each burst
        for (int p = 0; p < 4; p++) begin
            for (int burst = 0; burst < 40; burst++) begin
                lanes[p].burst_start((7 * burst + 3 * p) % 20, (burst + burst / 20) % 2);
                lanes[p].idle_sets(16);
                send_frame(comma_frame(p, burst, 1'b0));
                send_frame(comma_frame(p, burst, 1'b1));
                send_frame(frame_maker::data_frame_d(p, 1'b0, llid_of(p, 72), 72 + burst % 5));
                send_frame(frame_maker::data_frame_d(p, 1'b1, llid_of(p, 73), 71 + burst % 3));
                burst_finish(p);
                lanes[p].quiet_words(30 + burst % 11);
            end
        end
        drain(40000.0);
        check_registers();
        check_delimiter_disparity();
    endtask

    // The first data byte forms a comma with the start delimiter, and a K28.5
    // and more commas follow, in the parity too. Alignment must hold while the
    // frame is open.
    function automatic frame_item comma_frame(input int p, input int burst, input bit fec);
        frame_item item;
        item = frame_maker::data_frame_d(p, fec, llid_of(p, 70 + fec), 90 + burst % 7);
        item.add_comma_error(0);
        item.add_control(20 + 2 * (burst % 4) + fec, K28_5);
        item.add_comma_error(41 + burst % 3);
        if (fec) begin
            item.add_comma_error(item.data.size() + burst % 16);
        end
        return item;
    endfunction

    // /S/, /T/, S_FEC and T_FEC were each sent in both disparities on every lane
    task automatic check_delimiter_disparity();
        for (int p = 0; p < 4; p++) begin
            for (int fec = 0; fec < 2; fec++) begin
                for (int polarity = 0; polarity < 2; polarity++) begin
                    if (lanes[p].start_rd_seen[fec][polarity] == 0 || lanes[p].end_rd_seen[fec][polarity] == 0) begin
                        fail($sformatf("lane %0d: no %s frame sent with its %s delimiter in %s disparity", p,
                                       fec ? "FEC" : "non-FEC",
                                       lanes[p].start_rd_seen[fec][polarity] == 0 ? "start" : "end",
                                       polarity ? "positive" : "negative"));
                    end
                end
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // los: signal lost in mid-frame, then a new burst
    // -----------------------------------------------------------------------

    task automatic run_los();
        frame_item item;
        frame_item cut_frames [4];
        int keep [4];
        reset_all();
        wait_initialised();

        // Cut inside the data, inside the parity, in a non-FEC frame, in S_FEC.
        // Every cut ends a whole word, so no partial code group is left.
        keep = '{4 + 400, 4 + 700 + 6 + 6, 1 + 301, 2};
        for (int p = 0; p < 4; p++) begin
            lanes[p].burst_start(0, p[0]);
            lanes[p].idle_sets(16);
            send_frame(fec_frame(p, 300, 4));
            item = frame_maker::data_frame_d(p, p != 2, llid_of(p, 9), 700);
            send_partial(item, keep[p]);
            if (p != 3) begin
                board.count(p, ABORTS, 1, 1);
            end
            lanes[p].burst_end();
            lanes[p].quiet_words(38 + 7 * p);
            cut_frames[p] = item;

            // The first frame of the next burst follows 16 idle sets
            lanes[p].burst_start(0, 1'b0);
            lanes[p].idle_sets(16);
            send_frame(fec_frame(p, 71 + 40 * p, 4));
            send_frame(frame_maker::data_frame_d(p, 1'b0, llid_of(p, 10), 200));
            burst_finish(p);
        end
        wait_lanes();
        for (int p = 0; p < 4; p++) begin
            $display("port %0d: rx_sd falls at %0.1f ns in frame %0d", p, sd_fell[p][0], cut_frames[p].id);
        end
        drain(40000.0);
        check_registers();
        check_stopped();

        // Delimiters sent while rx_sd is low, as in sd_low, after the lane
        // clocks have stopped
        send_sd_low_gaps();
        drain(40000.0);
        check_registers();
        check_stopped();
    endtask

    // -----------------------------------------------------------------------
    // backpressure: full buffers and a stalled DBA engine
    // -----------------------------------------------------------------------

    // Beats in use per port while mac_ready is low and nothing is released
    int beats_used [4];

    // Kept while the frame ends within the 512 beats, else dropped whole
    task automatic send_held(input frame_item item);
        int beats;
        beats = item.buffer_beats();
        if (beats_used[item.port] + beats <= 512) begin
            beats_used[item.port] += beats;
            send_frame(item);
        end else begin
            send_raw(item, NEVER);
            board.count(item.port, OVERFLOWS, 1, 1);
        end
    endtask

    task automatic run_backpressure();
        frame_item item;
        realtime   start;
        reset_all();
        wait_initialised();
        for (int p = 0; p < 4; p++) begin
            beats_used[p] = 0;
        end

        // mac_ready low: each port fills its 512 beats to the last one
        mac_ready_mode = READY_LOW;
        burst_begin(0, 16);
        send_held(fec_frame(0, MAX_DATA, 8));
        send_held(fec_frame(0, MAX_DATA, 8));
        repeat (6) send_held(fec_frame(0, 71, 2));
        burst_finish(0);

        // Smaller frames still fit after a drop
        burst_begin(1, 16);
        send_held(fec_frame(1, MAX_DATA, 1));
        repeat (24) send_held(fec_frame(1, 71, 1));
        send_held(frame_maker::data_frame_d(1, 1'b0, llid_of(1, 1), 8));
        send_held(frame_maker::data_frame_d(1, 1'b0, llid_of(1, 2), 71));
        send_held(frame_maker::data_frame_d(1, 1'b0, llid_of(1, 3), 15));
        send_held(frame_maker::data_frame_d(1, 1'b1, llid_of(1, 4), 8));
        send_held(frame_maker::data_frame_d(1, 1'b0, llid_of(1, 5), 8));
        burst_finish(1);

        // Port 3 fills while the decoder is held on older frames of other ports
        lanes[3].quiet_words(1250);
        burst_begin(3, 16);
        send_held(fec_frame(3, 1000, 3));
        send_held(fec_frame(3, 1000, 3));
        send_held(fec_frame(3, MAX_DATA, 3));
        send_held(fec_frame(3, 240, 3));
        send_held(fec_frame(3, 79, 3));
        send_held(fec_frame(3, 71, 3));
        burst_finish(3);

        // Released with stalls, every kept frame whole and in order
        wait_lanes();
        wait_ns(3000.0);
        mac_ready_mode = READY_PATTERN;
        drain(60000.0);

        // dba_ready low across twelve REPORTs, the MAC stream keeps going
        mac_ready_mode = READY_ALWAYS;
        dba_ready_mode = READY_LOW;
        burst_begin(2, 16);
        for (int index = 0; index < 12; index++) begin
            item = simple_report(2, (index < 6) ? 16'h0221 : 16'h0222, 1000 + 3 * index, 1'b1);
            send_frame(item);
        end
        repeat (4) send_frame(fec_frame(2, random_d(), 4));
        burst_finish(2);
        wait_lanes();
        start = $realtime;
        while (board.frames_pending(2) != 0 && $realtime - start < 40000.0) begin
            wait_ns(100.0);
        end
        if (board.frames_pending(2) != 0) begin
            item = board.expected[2][0];
            fail($sformatf("port 2: frame %0d (d = %0d, sent %0.1f to %0.1f ns) held while dba_ready was low",
                           item.id, item.data.size(), item.start_time, item.end_time));
        end
        wait_ns(1000.0);
        dba_ready_mode = READY_RANDOM;
        drain(20000.0);
        check_registers();

        core_clock_stop();
        check_registers();
    endtask

    // A stopped core clock fills every lane FIFO. The first frame still fits
    // in the FIFO and the front end's own four words and must arrive whole;
    // the next one overflows and is lost, with an ABORT only if its START got
    // in; the later frames arrive.
    task automatic core_clock_stop();
        frame_item kept [4];
        realtime   last_end;
        mac_ready_mode = READY_ALWAYS;
        dba_ready_mode = READY_ALWAYS;
        for (int p = 0; p < 4; p++) begin
            burst_begin(p, 16);
            kept[p] = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 60), 200);
            send_frame(kept[p]);
            send_raw(fec_frame(p, MAX_DATA, 2), NEVER);
            board.count(p, ABORTS, 0, 1);
            send_frame(fec_frame(p, 500, 2));
            send_frame(frame_maker::data_frame_d(p, 1'b0, llid_of(p, 61), 100));
            burst_finish(p);
        end
        last_end = 0;
        for (int p = 0; p < 4; p++) begin
            while (!kept[p].end_seen) begin
                wait_ns(1.0);
            end
            if (kept[p].end_time > last_end) begin
                last_end = kept[p].end_time;
            end
        end

        // The clock stops 130 ns after the last code group of the kept
        // frames, while their last words wait in the lane. Within 40 ns they
        // overflow with the next frame, and after about 250 ns the core has
        // already read them, so the stop would test nothing.
        wait_ns(last_end + 130.0 - $realtime);
        @(negedge core_clk);
        core_clock_stopped = 1'b1;
        wait_ns(2000.0);
        core_clock_stopped = 1'b0;
        drain(40000.0);
    endtask

    // -----------------------------------------------------------------------
    // report: parsing, ranging table and DBA records
    // -----------------------------------------------------------------------

    task automatic wait_records();
        realtime start;
        wait_lanes();
        start = $realtime;
        while (!board.all_delivered() && $realtime - start < 20000.0) begin
            wait_ns(100.0);
        end
    endtask

    task automatic run_report();
        frame_item item;
        bit [15:0] reports[$];
        bit [31:0] value;
        bit [31:0] written;
        bit [47:0] record;
        int        index;
        int        offset;
        realtime   start;
        reset_all();
        wait_initialised();
        reg_write_word(ADDR_DRIFT_LIMIT, 32'd40);
        reg_write_word(ADDR_RTT_MAX, 32'd3000);
        dba_ready_mode = READY_RANDOM;

        // Port 0: one LLID, two REPORTs back to back, drift, timestamp errors
        burst_begin(0, 16);
        send_frame(simple_report(0, 16'h0011, 1000, 1'b1));
        send_frame(simple_report(0, 16'h0011, 1000, 1'b1));
        send_frame(simple_report(0, 16'h0011, 1500, 1'b1));
        send_frame(simple_report(0, 16'h0011, 5000, 1'b1));
        send_frame(simple_report(0, 16'h0011, 1510, 1'b0));
        send_frame(simple_report(0, 16'h0012, -2000, 1'b1));
        send_frame(simple_report(0, 16'h0013, 2780, 1'b1));
        burst_finish(0);

        // Port 1: upper LLID bits, queue bitmaps, rejected REPORTs
        burst_begin(1, 16);
        send_frame(simple_report(1, 16'h0105, 700, 1'b1));
        send_frame(simple_report(1, 16'h8185, 705, 1'b1));
        reports = '{16'h3000, 16'h3000, 16'h3000, 16'h3000, 16'h3000, 16'h3000, 16'h3000, 16'h3000};
        send_frame(frame_maker::report_frame(1, 1'b1, 16'h0106, stamp_for(1, 800), 8'hFF, reports, 64, 1'b0));
        reports.delete();
        send_frame(frame_maker::report_frame(1, 1'b1, 16'h0107, stamp_for(1, 800), 8'h00, reports, 64, 1'b0));
        reports = '{16'h0001, 16'h0002, 16'h0003};
        send_frame(frame_maker::report_frame(1, 1'b1, 16'h0108, 32'h0, 8'h92, reports, 63, 1'b0));
        send_frame(frame_maker::report_frame(1, 1'b1, 16'h0108, 32'h0, 8'h92, reports, 64, 1'b1));
        item = frame_maker::report_frame(1, 1'b1, 16'h0108, 32'h0, 8'h92, reports, 64, 1'b0);
        item.add_codeword_errors(0, 11);
        send_frame(item);
        item = frame_maker::report_frame(1, 1'b0, 16'h0108, 32'h0, 8'h92, reports, 64, 1'b0);
        item.add_byte_error(40, 8'h01);
        send_frame(item);
        send_frame(frame_maker::report_frame(1, 1'b0, 16'h0109, stamp_for(1, 900), 8'h92, reports, 90, 1'b0));

        // Only the first queue set counts, and another opcode is no REPORT
        item = frame_maker::report_frame(1, 1'b1, 16'h010A, stamp_for(1, 950), 8'h92, reports, 64, 1'b0);
        frame_maker::add_queue_set(item);
        send_frame(item);
        item = frame_maker::report_frame(1, 1'b1, 16'h010B, 32'h0, 8'h92, reports, 64, 1'b0);
        frame_maker::set_opcode(item, 16'h0002);
        send_frame(item);
        burst_finish(1);

        // Port 2: a burst that ends with a REPORT
        burst_begin(2, 16);
        send_frame(fec_frame(2, 900, 8));
        item = simple_report(2, 16'h0230, 1200, 1'b1);
        send_frame(item);
        lanes[2].burst_end();
        wait_records();

        // COUNT wraps at 256
        reg_write_word(ADDR_RANGING + 12'(2 * 128 + 77), 32'h80FF0400);
        burst_begin(2, 16);
        send_frame(simple_report(2, 16'h024D, 1030, 1'b1));
        burst_finish(2);
        wait_records();

        // Port 3: register writes before and after an update
        board.loose_index = -1;
        reg_write_word(ADDR_RANGING + 12'(3 * 128 + 9), 32'h2A400000);
        burst_begin(3, 16);
        send_frame(simple_report(3, 16'h0309, 900, 1'b1));
        burst_finish(3);
        wait_records();
        reg_write_word(ADDR_RANGING + 12'(3 * 128 + 9), 32'h81550123);
        reg_expect(ADDR_RANGING + 12'(3 * 128 + 9), 32'h81550123, 32'hFFFFFFFF);

        // A write that meets the update of the same entry
        index = 3 * 128 + 10;
        for (int attempt = 0; attempt < 6; attempt++) begin
            written = 32'h11770000 | 32'(attempt);
            reg_write_word(ADDR_RANGING + 12'(index), 32'h80000100);
            board.loose_index = index;
            board.loose_seen = 1'b0;
            burst_begin(3, 16);
            item = simple_report(3, 16'h030A, 800, 1'b1);
            send_frame(item);
            burst_finish(3);
            start = $realtime;
            while (!(frame_open && frame_now.port == 3) && $realtime - start < 20000.0) begin
                @(posedge core_clk);
            end
            offset = attempt;
            repeat (offset) @(posedge reg_clk);
            reg_write_word(ADDR_RANGING + 12'(index), written);
            wait_records();
            reg_read(ADDR_RANGING + 12'(index), value);
            record = board.loose_record;
            if (!board.loose_seen) begin
                fail("no DBA record for the REPORT that met a register write");
            end else if (record[36] == 1'b1) begin
                if (value != {1'b1, written[30:24], written[23:16] + 8'h01, record[31:16]}) begin
                    fail($sformatf("entry %0d reads %08h after write %08h and a later update", index, value,
                                   written));
                end
            end else if (value != written) begin
                fail($sformatf("entry %0d reads %08h after an update and a later write %08h", index, value,
                               written));
            end
            if (board.loose_seen && (record[37] == record[36] || record[38])) begin
                fail($sformatf("DBA record %012h: DRIFT must be set exactly when the update came first", record));
            end
            $display("register write meeting an update: %s first", record[36] ? "write" : "update");
            board.loose_index = -1;
            board.table_entries[index].valid = value[31];
            board.table_entries[index].upper = value[30:24];
            board.table_entries[index].count = value[23:16];
            board.table_entries[index].rtt_low = value[15:0];
            board.table_entries[index].rtt_high = value[15:0];
            board.touched[index] = 1'b1;
        end

        // Last beats of 1 to 8 bytes, FCS good and bad, FEC and not
        for (int p = 0; p < 4; p++) begin
            burst_begin(p, 16 + 3 * p);
            for (int length = 64; length <= 72; length++) begin
                reports = '{16'h0040, 16'h0100, 16'h0007};
                send_frame(frame_maker::report_frame(p, length[0] ^ p[0], llid_of(p, length), stamp_for(p, 1200 + length),
                                                     8'h29, reports, length, 1'b0));
                send_frame(frame_maker::report_frame(p, length[0] ^ p[1], llid_of(p, length), 32'h0, 8'h29, reports,
                                                     length, 1'b1));
            end
            burst_finish(p);
        end

        drain(30000.0);
        check_registers();
        check_stopped();
    endtask

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    // Traffic of about length ns on every lane
    task automatic start_traffic(input realtime length, input int errors);
        frame_item item;
        int count;
        for (int p = 0; p < 4; p++) begin
            burst_begin(p, 16 + 7 * p);
            count = 0;
            while (lane_backlog(p) < length) begin
                if (count % 5 == 3) begin
                    item = simple_report(p, llid_of(p, count % 4), 1500, 1'b1);
                end else begin
                    item = fec_frame(p, random_d(), errors);
                end
                send_frame(item);
                count++;
            end
            burst_finish(p);
        end
    endtask

    // Poll STATUS until the table is cleared
    task automatic wait_cleared(output realtime cleared);
        wait_initialised();
        cleared = $realtime;
    endtask

    task automatic run_reset_core();
        bit [31:0] value;
        realtime   asserted;
        realtime   released;
        realtime   cleared;
        realtime   acked;
        reset_all();
        wait_initialised();

        // State that the reset must clear
        reg_write_word(ADDR_RTT_MAX, 32'h1234);
        reg_write_word(ADDR_RANGING + 12'd5, 32'h80AA1234);
        start_traffic(4000.0, 3);
        drain(20000.0);
        check_registers();

        // Idle reset with a table read held across it
        fork
            begin
                set_core_reset(1'b0);
                asserted = $realtime;
                board.core_reset();
                wait_ns(301.0);
                set_core_reset(1'b1);
                released = $realtime;
            end
            begin
                wait_ns(100.0);
                reg_read(ADDR_RANGING + 12'd5, value);
                acked = $realtime;
            end
        join
        if (value != 32'h0) begin
            fail($sformatf("ranging entry 5 reads %08h after a core reset", value));
        end
        if (acked < released + 500 * core_period) begin
            fail($sformatf("table read held across the core reset answered at %0.1f ns, before the clearing", acked));
        end
        check_registers();
        reg_expect(ADDR_RTT_MAX, 32'h0000FFFF, 32'hFFFFFFFF);
        reg_expect(ADDR_DRIFT_LIMIT, 32'h00000008, 32'hFFFFFFFF);

        // Idle reset with an access in the first cycle after it
        wait_ns(1000.0);
        set_core_reset(1'b0);
        board.core_reset();
        wait_ns(250.0);
        set_core_reset(1'b1);
        reg_expect(ADDR_STATUS, 32'h00000001, 32'h00000001);
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
        wait_initialised();

        // Reset in mid-traffic
        mac_ready_mode = READY_RANDOM;
        start_traffic(20000.0, 8);
        wait_ns(7000.0);
        set_core_reset(1'b0);
        asserted = $realtime;
        board.core_reset();
        for (int p = 0; p < 4; p++) begin
            board.excuse(p, asserted, asserted + 1.0e9);
            board.count(p, ABORTS, 0, 1);
        end
        wait_ns(211.0);
        set_core_reset(1'b1);
        reg_write_word(ADDR_DRIFT_LIMIT, 32'h30);
        wait_cleared(cleared);
        for (int p = 0; p < 4; p++) begin
            board.excuse_until(p, cleared + 900.0);
        end
        drain(40000.0);
        check_registers();
        reg_expect(ADDR_DRIFT_LIMIT, 32'h30, 32'hFFFFFFFF);
        check_stopped();
    endtask

    task automatic run_reset_lane();
        frame_item big;
        frame_item gap_frame;
        realtime   asserted;
        realtime   released;
        reset_all();
        wait_initialised();
        mac_ready_mode = READY_PATTERN;

        // Lane 1 reset in mid-frame while every lane runs
        for (int p = 0; p < 4; p++) begin
            burst_begin(p, 16 + 5 * p);
            send_frame(fec_frame(p, 400, 6));
            if (p == 1) begin
                big = fec_frame(p, MAX_DATA, 6);
                send_frame(big);
            end else begin
                send_frame(fec_frame(p, 1200, 6));
            end
            repeat (12) send_frame(fec_frame(p, random_d(), 6));
            burst_finish(p);
        end
        while (!big.start_seen) begin
            wait_ns(50.0);
        end
        wait_ns(3000.0);
        set_lane_reset(1, 1'b0);
        asserted = $realtime;
        board.excuse(1, asserted - 300.0, asserted + 1.0e9);
        board.count(1, ABORTS, 1, 1);
        wait_ns(97.0);
        set_lane_reset(1, 1'b1);
        released = $realtime;
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
        board.excuse_until(1, released + 1500.0);
        drain(60000.0);

        // Idle lane reset, then a burst
        set_lane_reset(2, 1'b0);
        wait_ns(150.0);
        set_lane_reset(2, 1'b1);
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
        wait_ns(1500.0);
        burst_begin(2, 16);
        send_frame(fec_frame(2, 300, 8));
        burst_finish(2);

        // Lane reset between frames of a burst
        burst_begin(3, 16);
        gap_frame = fec_frame(3, 200, 8);
        send_frame(gap_frame);
        send_gap(3, 250);
        send_frame(fec_frame(3, 210, 8));
        burst_finish(3);
        while (!gap_frame.end_seen) begin
            wait_ns(50.0);
        end
        wait_ns(800.0);
        set_lane_reset(3, 1'b0);
        wait_ns(120.0);
        set_lane_reset(3, 1'b1);
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);

        drain(40000.0);
        check_registers();
        check_stopped();
    endtask

    task automatic register_reset_cases();
        bit [31:0] value;
        int cycles;

        // A pending request dropped by the host during the reset
        raise_request(1'b1, ADDR_RANGING + 12'd500, 32'h12345678);
        set_reg_reset(1'b0);
        reg_req = 1'b0;
        reg_write = 1'b0;
        wait_ns(107.0);
        set_reg_reset(1'b1);
        repeat (40) @(posedge reg_clk);
        reg_read(ADDR_RANGING + 12'd500, value);
        if (value != 32'h12345678 && value != 32'h0) begin
            fail($sformatf("ranging entry 500 reads %08h after a write cut by a register reset", value));
        end
        board.table_write(500, value);

        // Access in the first cycle after the reset
        set_reg_reset(1'b0);
        wait_ns(91.0);
        set_reg_reset(1'b1);
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);

        // A request held across the reset completes after it
        raise_request(1'b0, ADDR_RTT_MAX, 32'h0);
        set_reg_reset(1'b0);
        wait_ns(120.0);
        set_reg_reset(1'b1);
        cycles = 0;
        do begin
            @(negedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < 40);
        if (reg_ack !== 1'b1) begin
            fail("request held across a register reset never acknowledged");
        end else if (reg_rdata != {16'h0, board.rtt_max}) begin
            fail($sformatf("RTT_MAX reads %08h after a register reset", reg_rdata));
        end
        @(posedge reg_clk);
        #2.0;
        reg_req = 1'b0;
        repeat (30) @(posedge reg_clk);
    endtask

    task automatic run_reset_reg();
        reset_all();
        wait_initialised();
        reg_write_word(ADDR_RTT_MAX, 32'h2000);
        mac_ready_mode = READY_RANDOM;
        dba_ready_mode = READY_RANDOM;
        start_traffic(12000.0, 5);
        wait_ns(2000.0);
        register_reset_cases();
        drain(40000.0);
        register_reset_cases();
        check_registers();
        check_stopped();
    endtask

    // -----------------------------------------------------------------------
    // registers: map, reset values, counters, status and wake-up
    // -----------------------------------------------------------------------

    task automatic run_registers();
        bit [31:0] value;
        bit [31:0] second;
        bit [11:0] unmapped [$];
        frame_item item;
        reset_all();

        // During the clearing the held lanes keep every region running
        reg_expect(ADDR_STATUS, 32'h000007E1, 32'h000007FF);

        // A table read waits for the clearing
        reg_read(ADDR_RANGING + 12'd77, value);
        if (value != 32'h0) begin
            fail($sformatf("ranging entry 77 reads %08h after reset", value));
        end
        reg_expect(ADDR_STATUS, 32'h0, 32'h00000001);

        // Reset values and the register map
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFFFFFF);
        reg_expect(ADDR_RTT_MAX, 32'h0000FFFF, 32'hFFFFFFFF);
        reg_expect(ADDR_DRIFT_LIMIT, 32'h00000008, 32'hFFFFFFFF);
        check_registers();
        reg_write_word(ADDR_RTT_MAX, 32'hABCD1234);
        reg_expect(ADDR_RTT_MAX, 32'h00001234, 32'hFFFFFFFF);
        reg_write_word(ADDR_DRIFT_LIMIT, 32'hFFFF0010);
        reg_expect(ADDR_DRIFT_LIMIT, 32'h00000010, 32'hFFFFFFFF);
        reg_write_word(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
        reg_write_word(ADDR_STATUS, 32'hFFFFFFFF);
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFFFFFF);
        unmapped = '{12'h004, 12'h00F, 12'h033, 12'h03F, 12'h0FF, 12'h100, 12'h1FF, 12'h400, 12'h7FF, 12'hFFF};
        foreach (unmapped[index]) begin
            reg_write_word(unmapped[index], 32'hFFFFFFFF);
        end
        foreach (unmapped[index]) begin
            reg_expect(unmapped[index], 32'h0, 32'hFFFFFFFF);
        end
        reg_write_word(ADDR_RANGING, 32'hDEADBEEF);
        reg_write_word(ADDR_RANGING + 12'h1FF, 32'h7F00FFFF);
        reg_write_word(ADDR_RANGING + 12'h080, 32'h00010001);
        reg_expect(ADDR_RANGING, 32'hDEADBEEF, 32'hFFFFFFFF);
        reg_expect(ADDR_RANGING + 12'h1FF, 32'h7F00FFFF, 32'hFFFFFFFF);
        reg_expect(ADDR_RANGING + 12'h080, 32'h00010001, 32'hFFFFFFFF);
        reg_write_word(ADDR_RTT_MAX, 32'd2500);
        reg_write_word(ADDR_DRIFT_LIMIT, 32'd40);

        // Requests back to back
        reg_read_pair(ADDR_ID, ADDR_RTT_MAX, value, second);
        if (value != ID_VALUE || second != 32'd2500) begin
            fail($sformatf("reads back to back return %08h and %08h", value, second));
        end
        reg_read_pair(ADDR_DRIFT_LIMIT, ADDR_ID, value, second);
        if (value != 32'd40 || second != ID_VALUE) begin
            fail($sformatf("reads back to back return %08h and %08h", value, second));
        end

        // Signal detect and clock enables while two bursts run
        burst_begin(0, 400);
        burst_finish(0);
        burst_begin(2, 400);
        burst_finish(2);
        wait_ns(1500.0);
        reg_expect(ADDR_STATUS, 32'h000006AA, 32'h000006BF);
        wait_lanes();
        wait_ns(2000.0);
        reg_expect(ADDR_STATUS, 32'h0, 32'h000007FF);
        burst_begin(1, 400);
        burst_finish(1);
        burst_begin(3, 400);
        burst_finish(3);
        wait_ns(1500.0);
        reg_expect(ADDR_STATUS, 32'h00000754, 32'h0000075F);
        wait_lanes();
        wait_ns(2000.0);
        reg_expect(ADDR_STATUS, 32'h0, 32'h000007FF);

        // Wake-up: the start delimiter follows sd by exactly 16 idle sets
        for (int p = 0; p < 4; p++) begin
            lanes[p].burst_start(0, 1'b0);
            lanes[p].idle_sets(16);
            send_frame(fec_frame(p, 71, 8));
            item = frame_maker::data_frame_d(p, 1'b1, llid_of(p, 20), 300);
            item.add_codeword_errors(1, 10);
            send_frame(item);
            send_frame(frame_maker::data_frame_d(p, 1'b0, llid_of(p, 21), 7));
            item = frame_maker::data_frame_d(p, 1'b0, llid_of(p, 22), 100);
            item.add_code_error(50);
            send_frame(item);
            send_report_mix(p);
            burst_finish(p);
        end
        drain(20000.0);
        check_registers();

        // Counters clear on any write to their own address and stay clear
        fill_counters();
        clear_each_counter();
        board.clear_counters();
        check_registers();

        // CODE_ERRORS stops at 0xFFFF, the preamble is kept clean for the LLID
        burst_begin(3, 16);
        for (int index = 0; index < 40; index++) begin
            item = frame_maker::data_frame_d(3, 1'b0, llid_of(3, 30), MAX_DATA);
            for (int position = PREAMBLE_BYTES; position < MAX_DATA; position++) begin
                item.add_code_error(position);
            end
            send_frame(item);
        end
        burst_finish(3);
        drain(20000.0);
        check_registers();
        reg_write_word(ADDR_PORT_COUNTER + 12'(8 * 3 + CODE_ERRORS), 32'h0);
        board.port_low[3][CODE_ERRORS] = 0;
        board.port_high[3][CODE_ERRORS] = 0;
        check_registers();
        check_stopped();
    endtask

    // Overflows on every port and dropped DBA records, on top of the counts
    // of the wake-up traffic
    task automatic fill_counters();
        realtime start;
        bit      pending;
        mac_ready_mode = READY_LOW;
        dba_ready_mode = READY_LOW;
        for (int p = 0; p < 4; p++) begin
            beats_used[p] = 0;
            burst_begin(p, 16 + 2 * p);
            for (int index = 0; index < 3; index++) begin
                send_held(simple_report(p, llid_of(p, 50 + index), 1000 + 10 * index, 1'b1));
            end
            send_held(fec_frame(p, MAX_DATA, 2));
            send_held(fec_frame(p, MAX_DATA, 2));
            repeat (4) send_held(fec_frame(p, 71, 1));
            burst_finish(p);
        end
        wait_lanes();
        wait_ns(2000.0);
        mac_ready_mode = READY_ALWAYS;
        start = $realtime;
        do begin
            wait_ns(100.0);
            pending = 1'b0;
            for (int p = 0; p < 4; p++) begin
                if (board.frames_pending(p) != 0) pending = 1'b1;
            end
        end while (pending && $realtime - start < 40000.0);
        wait_ns(1000.0);
        dba_ready_mode = READY_ALWAYS;
        drain(20000.0);
        check_registers();
    endtask

    function automatic bit [11:0] counter_address(input int index);
        return (index < 32) ? ADDR_PORT_COUNTER + 12'(index) : ADDR_DBA_DROPS + 12'(index - 32);
    endfunction

    // Every counter holds a count while one is cleared, and only that one clears
    task automatic clear_each_counter();
        bit [31:0] counts [35];
        bit        cleared [35];
        bit [31:0] value;
        bit [31:0] expected;
        bit [31:0] written;
        for (int index = 0; index < 35; index++) begin
            reg_read(counter_address(index), counts[index]);
            cleared[index] = 1'b0;
            if (counts[index] == 32'h0) begin
                fail($sformatf("counter %03h reads 0 before the clearing, so a write elsewhere cannot be seen to clear it",
                               counter_address(index)));
            end
        end
        for (int index = 0; index < 35; index++) begin
            case (index % 3)
                0:       written = 32'h00000000;
                1:       written = 32'hFFFFFFFF;
                default: written = random32();
            endcase
            reg_write_word(counter_address(index), written);
            cleared[index] = 1'b1;
            for (int other = 0; other < 35; other++) begin
                reg_read(counter_address(other), value);
                expected = cleared[other] ? 32'h0 : counts[other];
                if (value != expected) begin
                    fail($sformatf("counter %03h reads %0d after a write to %03h, expected %0d", counter_address(other),
                                   value, counter_address(index), expected));
                end
            end
        end
    endtask

    // REPORTs that count as accepted, drifting, late and rejected
    task automatic send_report_mix(input int p);
        bit [15:0] reports[$];
        send_frame(simple_report(p, llid_of(p, 40), 1000, 1'b1));
        send_frame(simple_report(p, llid_of(p, 40), 1300, 1'b1));
        send_frame(simple_report(p, llid_of(p, 41), 3000, 1'b1));
        reports = '{16'h0010};
        send_frame(frame_maker::report_frame(p, 1'b1, llid_of(p, 42), 32'h0, 8'h01, reports, 64, 1'b1));
    endtask

    // -----------------------------------------------------------------------
    // saturation: FRAMES stops at 0xFFFF, outside the sign-off list
    // -----------------------------------------------------------------------

    // Minimum frames at line rate, 192 ns each, so 65,540 of them take 12.6 ms
    task automatic run_saturation();
        int port;
        int sent;
        port = 1;
        void'($value$plusargs("port=%d", port));
        reset_all();
        wait_initialised();
        burst_begin(port, 16);
        sent = 0;
        while (sent < 65540) begin
            if (lane_backlog(port) < 4000.0) begin
                send_frame(frame_maker::data_frame_d(port, 1'b0, llid_of(port, sent % 128), MIN_DATA));
                sent++;
            end else begin
                wait_ns(1000.0);
            end
        end
        burst_finish(port);
        drain(40000.0);
        check_registers();
        check_stopped();
    endtask

    // -----------------------------------------------------------------------
    // sd_low: lane data with rx_sd low, outside the sign-off list
    // -----------------------------------------------------------------------

    // The gap between the bursts, 16 us, lets every lane clock stop. Nothing
    // sent in it may be received, so the second burst must arrive with no
    // abort and no code error.
    task automatic send_sd_low_gaps();
        for (int p = 0; p < 4; p++) begin
            burst_begin(p, 16);
            send_frame(fec_frame(p, 200, 2));
            burst_finish(p);
            lanes[p].quiet_delimiters(1000);
            burst_begin(p, 16);
            send_frame(fec_frame(p, 300, 2));
            send_frame(frame_maker::data_frame_d(p, 1'b0, llid_of(p, 70), 100));
            burst_finish(p);
        end
    endtask

    task automatic run_sd_low();
        reset_all();
        wait_initialised();
        send_sd_low_gaps();
        drain(40000.0);
        check_registers();
        check_stopped();
    endtask

    // -----------------------------------------------------------------------
    // reset_sweep: core resets across the end of a lane hold, outside the
    // sign-off list
    // -----------------------------------------------------------------------

    // Each step resets one lane for 100 ns and then the core for 3 ns, 1 ns
    // later than in the step before. The hold that follows a lane reset ends
    // within about 200 ns, so the 300 steps meet every phase of its
    // handshake. The port must deliver a burst after every step.
    task automatic run_reset_sweep();
        int port;
        port = 3;
        void'($value$plusargs("port=%d", port));
        reset_all();
        wait_initialised();
        for (int step = 0; step < 300; step++) begin
            set_lane_reset(port, 1'b0);
            wait_ns(100.0);
            set_lane_reset(port, 1'b1);
            wait_ns(real'(step));
            core_rst_n = 1'b0;
            board.core_reset();
            wait_ns(3.0);
            core_rst_n = 1'b1;
            wait_initialised();
            wait_ns(600.0);
            burst_begin(port, 16);
            send_frame(fec_frame(port, 100, 2));
            send_frame(frame_maker::data_frame_d(port, 1'b0, llid_of(port, 80), 64));
            burst_finish(port);
            drain(20000.0);
        end
        check_registers();
        check_stopped();
    endtask

    // -----------------------------------------------------------------------
    // cases: replay of the reference model's cases
    // -----------------------------------------------------------------------

    // Cases replayed when no +case is given
    string case_list [$] = '{"basic", "corrected", "uncorrectable", "delimiters", "reports"};

    function automatic bit load_words(input string path, input int kind);
        case (kind)
            0: begin
                for (int index = 0; index < LANE_LINES; index++) case_lane0[index] = 24'hEEEEEE;
                $readmemh(path, case_lane0);
                return case_lane0[0] != 24'hEEEEEE;
            end
            1: begin
                for (int index = 0; index < LANE_LINES; index++) case_lane1[index] = 24'hEEEEEE;
                $readmemh(path, case_lane1);
                return case_lane1[0] != 24'hEEEEEE;
            end
            2: begin
                for (int index = 0; index < LANE_LINES; index++) case_lane2[index] = 24'hEEEEEE;
                $readmemh(path, case_lane2);
                return case_lane2[0] != 24'hEEEEEE;
            end
            3: begin
                for (int index = 0; index < LANE_LINES; index++) case_lane3[index] = 24'hEEEEEE;
                $readmemh(path, case_lane3);
                return case_lane3[0] != 24'hEEEEEE;
            end
            4: begin
                for (int index = 0; index < MAC_LINES; index++) case_mac[index] = {28{4'hE}};
                $readmemh(path, case_mac);
                return case_mac[0] != {28{4'hE}};
            end
            5: begin
                for (int index = 0; index < RECORD_LINES; index++) case_dba[index] = {12{4'hE}};
                $readmemh(path, case_dba);
                return case_dba[0] != {12{4'hE}};
            end
            6: begin
                for (int index = 0; index < RECORD_LINES; index++) case_ranging[index] = {11{4'hE}};
                $readmemh(path, case_ranging);
                return case_ranging[0] != {11{4'hE}};
            end
            7: begin
                for (int index = 0; index < RECORD_LINES; index++) case_counters[index] = {12{4'hE}};
                $readmemh(path, case_counters);
                return case_counters[0] != {12{4'hE}};
            end
            default: begin
                for (int index = 0; index < RECORD_LINES; index++) case_regs[index] = {12{4'hE}};
                $readmemh(path, case_regs);
                return case_regs[0] != {12{4'hE}};
            end
        endcase
    endfunction

    task automatic run_case(input string name);
        string     folder;
        string     files [9];
        bit        present [9];
        bit [31:0] value;
        bit        listed [512];
        bit        used [512];
        int        index;
        realtime   start;
        bit        lanes_done;
        int        pending;
        int        errors_before;

        $display("case %s", name);
        errors_before = error_count;
        folder = {"tests/cases/", name, "/"};
        files = '{"lane0.hex", "lane1.hex", "lane2.hex", "lane3.hex", "mac.hex", "dba.hex",
                  "ranging.hex", "counters.hex", "regs.hex"};
        for (int kind = 0; kind < 9; kind++) begin
            present[kind] = load_words({folder, files[kind]}, kind);
            if (!present[kind] && kind < 8) begin
                fail($sformatf("case %s: %s missing or empty", name, files[kind]));
            end
        end
        if (error_count != errors_before) begin
            return;
        end

        // Expected beats and records per port
        board = new();
        board.case_mode = 1'b1;
        board.check_order = 1'b0;
        board.rtt_slack = 25;
        for (int index2 = 0; index2 < 512; index2++) begin
            listed[index2] = 1'b0;
            used[index2] = 1'b0;
        end
        for (int line = 0; line < MAC_LINES && case_mac[line] != {28{4'hF}}; line++) begin
            if (case_mac[line] == {28{4'hE}}) begin
                fail($sformatf("case %s: mac.hex has no end word", name));
                break;
            end
            board.case_beats[case_mac[line][109:108]].push_back(case_mac[line]);
            used[case_mac[line][109:108] * 128 + case_mac[line][86:80]] = 1'b1;
        end
        for (int line = 0; line < RECORD_LINES && case_dba[line] != {12{4'hF}}; line++) begin
            if (case_dba[line] == {12{4'hE}}) begin
                fail($sformatf("case %s: dba.hex has no end word", name));
                break;
            end
            board.case_records[case_dba[line][47:46]].push_back(case_dba[line]);
        end

        // Resets, then the lanes 2 us later
        case_lanes_on = 1'b0;
        for (int p = 0; p < 4; p++) case_line[p] = 0;
        mac_ready_mode = READY_ALWAYS;
        dba_ready_mode = READY_ALWAYS;
        reset_all();
        start = $realtime;
        if (present[8]) begin
            for (int line = 0; line < RECORD_LINES && case_regs[line] != {12{4'hF}}; line++) begin
                reg_write_word(case_regs[line][47:36], case_regs[line][31:0]);
            end
        end
        if ($realtime - start < 2000.0) begin
            wait_ns(2000.0 - ($realtime - start));
        end else begin
            $display("case %s: register writes took %0.0f ns, lanes start after them", name, $realtime - start);
        end
        @(posedge rx_clk[0]);
        board.mpcp_origin = $realtime + 2.0;
        case_lanes_on = 1'b1;

        // Lanes to their end words, then the stream drains
        do begin
            wait_ns(160.0);
            lanes_done = 1'b1;
            for (int p = 0; p < 4; p++) begin
                if (case_line[p] < LANE_LINES && case_word(p, case_line[p]) != 24'hFFFFFF) lanes_done = 1'b0;
            end
        end while (!lanes_done);
        start = $realtime;
        do begin
            wait_ns(200.0);
            pending = 0;
            for (int p = 0; p < 4; p++) begin
                pending += board.case_beats[p].size() + board.case_records[p].size();
            end
        end while (pending != 0 && $realtime - start < 100000.0);
        wait_ns(2000.0);
        for (int p = 0; p < 4; p++) begin
            if (board.case_beats[p].size() != 0) begin
                fail($sformatf("case %s: port %0d, %0d MAC beats missing, next %028h", name, p,
                               board.case_beats[p].size(), board.case_beats[p][0]));
            end
            if (board.case_records[p].size() != 0) begin
                fail($sformatf("case %s: port %0d, %0d DBA records missing, next %012h", name, p,
                               board.case_records[p].size(), board.case_records[p][0]));
            end
        end

        // Counters and ranging entries
        for (int line = 0; line < RECORD_LINES && case_counters[line] != {12{4'hF}}; line++) begin
            reg_expect(case_counters[line][47:36], case_counters[line][31:0], 32'hFFFFFFFF);
        end
        for (int line = 0; line < RECORD_LINES && case_ranging[line] != {11{4'hF}}; line++) begin
            index = case_ranging[line][43:32];
            listed[index % 512] = 1'b1;
            reg_read(ADDR_RANGING + 12'(index), value);
            if (value[31:16] != case_ranging[line][31:16] || value[15:0] < case_ranging[line][15:0]
                || int'(value[15:0]) > int'(case_ranging[line][15:0]) + board.rtt_slack) begin
                fail($sformatf("case %s: ranging entry %0d reads %08h, expected %08h (RTT up to %0d more)", name,
                               index, value, case_ranging[line][31:0], board.rtt_slack));
            end
        end
        for (int entry = 0; entry < 512; entry++) begin
            if (used[entry] && !listed[entry]) begin
                reg_expect(ADDR_RANGING + 12'(entry), 32'h0, 32'hFFFFFFFF);
            end
        end
        case_lanes_on = 1'b0;
    endtask

    task automatic run_cases();
        case_mode = 1'b1;
        if (case_name != "") begin
            run_case(case_name);
        end else if (case_list.size() == 0) begin
            fail("no case named with +case and no case list");
        end else begin
            foreach (case_list[index]) begin
                run_case(case_list[index]);
            end
        end
    endtask

    // =======================================================================
    // Main
    // =======================================================================

    initial begin
        realtime limit;
        int      seed;
        int      failures;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        seed_random(32'(seed) * 32'h9E3779B9);
        board = new();
        board.core_period = core_period;
        for (int p = 0; p < 4; p++) begin
            lanes[p] = new(p);
            lane_words_sent[p] = 0;
        end

        // Helpers first, so that a fault of the bench is not blamed on the design
        failures = self_check();
        failures += self_check_stream();
        if (failures != 0) begin
            fail($sformatf("bench helpers failed %0d self-checks", failures));
            finish_run();
        end

        case (test_name)
            "workload":     limit = 400000.0;
            "registers":    limit = 2000000.0;
            "cases":        limit = 3000000.0;
            "saturation":   limit = 20000000.0;
            "reset_sweep":  limit = 20000000.0;
            default:        limit = 300000.0;
        endcase
        fork
            begin
                #(limit);
                $display("ERROR watchdog expired at %0.1f ns in run %s", $realtime, test_name);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        case (test_name)
            "workload":     run_workload();
            "lengths":      run_lengths();
            "single":       run_single();
            "errors":       run_errors();
            "los":          run_los();
            "backpressure": run_backpressure();
            "report":       run_report();
            "reset_core":   run_reset_core();
            "reset_lane":   run_reset_lane();
            "reset_reg":    run_reset_reg();
            "registers":    run_registers();
            "cases":        run_cases();
            "saturation":   run_saturation();
            "sd_low":       run_sd_low();
            "reset_sweep":  run_reset_sweep();
            default:        fail($sformatf("unknown run '%s'", test_name));
        endcase
        finish_run();
    end

endmodule
