// ---------------------------------------------------------------------------
// brx_register_bank.v  Register port, configuration, status and counters
// ---------------------------------------------------------------------------

module brx_register_bank (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        handshake_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg  [15:0] rtt_max,
    output reg  [15:0] drift_limit,
    output reg         table_req,
    output wire        table_write,
    output wire [8:0]  table_addr,
    output wire [31:0] table_wdata,
    input  wire        table_ack,
    input  wire [31:0] table_rdata,
    output wire        table_pending,
    input  wire        init_busy,
    input  wire [3:0]  sd_core,
    input  wire [5:0]  region_enable,
    input  wire [3:0]  count_frame,
    input  wire [3:0]  count_cw_corrected,
    input  wire [3:0]  count_cw_uncorrectable,
    input  wire [3:0]  count_abort,
    input  wire [3:0]  count_overflow,
    input  wire [3:0]  count_report,
    input  wire [3:0]  count_report_bad,
    input  wire [7:0]  count_code_errors,
    input  wire        count_dba_drop,
    input  wire        count_ts_error,
    input  wire        count_drift
);

    localparam [31:0] BLOCK_ID          = 32'h4252_5801;
    localparam [15:0] RTT_MAX_RESET     = 16'hffff;
    localparam [15:0] DRIFT_LIMIT_RESET = 16'h0008;

    // -----------------------------------------------------------------------
    // reg_clk side
    // -----------------------------------------------------------------------

    wire        request_level;
    wire        request_write;
    wire [11:0] request_addr;
    wire [31:0] request_wdata;
    reg         seen_q;
    reg         answered_q;
    reg  [31:0] access_rdata;
    reg         core_running;

    brx_register_port u_port (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_n),
        .handshake_rst_n (handshake_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .core_running    (core_running),
        .request_level   (request_level),
        .request_write   (request_write),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .core_seen       (seen_q),
        .core_answered   (answered_q),
        .core_rdata      (access_rdata)
    );

    // -----------------------------------------------------------------------
    // Request as seen on core_clk
    // -----------------------------------------------------------------------

    wire request_seen;

    // Tells the reg_clk side that the core is out of reset
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    brx_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request_level),
        .q     (request_seen)
    );

    // -----------------------------------------------------------------------
    // Access engine
    // -----------------------------------------------------------------------

    // seen_q and answered_q cross to reg_clk as a pair, so they step through
    // idle, seen, answered, withdrawn and idle, one bit at a time.
    reg         access_write;
    reg  [11:0] access_addr;
    reg  [31:0] access_wdata;
    reg         table_sent;

    wire access_active = seen_q & ~answered_q;
    wire access_start  = request_seen & ~seen_q & ~answered_q & ~table_req;
    wire access_drop   = access_active & ~request_seen;

    wire select_id          = access_addr == 12'h000;
    wire select_status      = access_addr == 12'h001;
    wire select_rtt_max     = access_addr == 12'h002;
    wire select_drift_limit = access_addr == 12'h003;
    wire select_counter     = access_addr >= 12'h010 && access_addr <= 12'h032;
    wire select_table       = access_addr[11:9] == 3'b001;

    wire register_done = access_active & request_seen & ~select_table;
    wire table_done    = access_active & request_seen & table_sent & table_ack;
    wire access_done   = register_done | table_done;
    wire table_send    = access_active & request_seen & select_table & ~table_sent;

    wire register_write = register_done & access_write;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            seen_q       <= 1'b0;
            answered_q   <= 1'b0;
            access_write <= 1'b0;
            access_addr  <= 12'h000;
            access_wdata <= 32'h0000_0000;
        end else begin
            if (access_start) begin
                seen_q       <= 1'b1;
                access_write <= request_write;
                access_addr  <= request_addr;
                access_wdata <= request_wdata;
            end else if (access_drop) begin
                seen_q <= 1'b0;
            end else if (access_done) begin
                answered_q <= 1'b1;
            end else if (answered_q && seen_q && !request_seen) begin
                seen_q <= 1'b0;
            end else if (answered_q && !seen_q) begin
                answered_q <= 1'b0;
            end
        end
    end

    // An access dropped by a reg reset withdraws its table request, so the
    // parser never starts it with the fields of a later access. A request
    // that the parser started by then is answered within three cycles of the
    // drop, and the parser's busy keeps its clock for it. The next request
    // is sent four cycles after the drop at the earliest, because seen_q must
    // fall and a new request cross the synchronizer, so that late answer
    // finds table_req and table_sent clear and is ignored.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            table_req    <= 1'b0;
            table_sent <= 1'b0;
        end else begin
            if (table_ack || access_drop) begin
                table_req <= 1'b0;
            end else if (table_send) begin
                table_req <= 1'b1;
            end
            if (table_send) begin
                table_sent <= 1'b1;
            end else if (table_done || access_drop) begin
                table_sent <= 1'b0;
            end
        end
    end

    assign table_write   = access_write;
    assign table_addr    = access_addr[8:0];
    assign table_wdata   = access_wdata;
    assign table_pending = table_req;

    // -----------------------------------------------------------------------
    // Configuration registers
    // -----------------------------------------------------------------------

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rtt_max     <= RTT_MAX_RESET;
            drift_limit <= DRIFT_LIMIT_RESET;
        end else begin
            if (register_write && select_rtt_max) begin
                rtt_max <= access_wdata[15:0];
            end
            if (register_write && select_drift_limit) begin
                drift_limit <= access_wdata[15:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------

    wire [5:0]  counter_index = access_addr[5:0] - 6'd16;
    wire [15:0] counter_value;

    brx_register_counters u_counters (
        .clk                    (core_clk),
        .rst_n                  (core_rst_n),
        .clear                  (register_write & select_counter),
        .index                  (counter_index),
        .read_value             (counter_value),
        .count_frame            (count_frame),
        .count_cw_corrected     (count_cw_corrected),
        .count_cw_uncorrectable (count_cw_uncorrectable),
        .count_abort            (count_abort),
        .count_overflow         (count_overflow),
        .count_code_errors      (count_code_errors),
        .count_report           (count_report),
        .count_report_bad       (count_report_bad),
        .count_dba_drop         (count_dba_drop),
        .count_ts_error         (count_ts_error),
        .count_drift            (count_drift)
    );

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------

    reg [31:0] register_value;

    always @(*) begin
        register_value = 32'h0000_0000;
        if (select_id) begin
            register_value = BLOCK_ID;
        end
        if (select_status) begin
            register_value = {21'h000000, region_enable, sd_core, init_busy};
        end
        if (select_rtt_max) begin
            register_value = {16'h0000, rtt_max};
        end
        if (select_drift_limit) begin
            register_value = {16'h0000, drift_limit};
        end
        if (select_counter) begin
            register_value = {16'h0000, counter_value};
        end
    end

    // Writes answer with zero. No reset: an answer taken across a core reset
    // must still find its data.
    always @(posedge core_clk) begin
        if (register_done) begin
            access_rdata <= access_write ? 32'h0000_0000 : register_value;
        end else if (table_done) begin
            access_rdata <= access_write ? 32'h0000_0000 : table_rdata;
        end
    end

endmodule
