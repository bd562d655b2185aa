// ---------------------------------------------------------------------------
// brx_report_parser.v  REPORT parser, ranging table update and DBA records
// ---------------------------------------------------------------------------

module brx_report_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        stream_valid,
    input  wire        stream_ready,
    input  wire [63:0] stream_data,
    input  wire [7:0]  stream_be,
    input  wire        stream_sof,
    input  wire        stream_eof,
    input  wire        stream_err,
    input  wire [1:0]  stream_port,
    input  wire [15:0] stream_llid,
    input  wire [31:0] stream_arrival,
    input  wire [15:0] rtt_max,
    input  wire [15:0] drift_limit,
    input  wire        table_req,
    input  wire        table_write,
    input  wire [8:0]  table_addr,
    input  wire [31:0] table_wdata,
    output reg         table_ack,
    output wire [31:0] table_rdata,
    output wire        dba_valid,
    input  wire        dba_ready,
    output wire [47:0] dba_data,
    output reg         ram_write_enable,
    output reg  [8:0]  ram_write_addr,
    output reg  [31:0] ram_write_data,
    output reg         ram_read_enable,
    output reg  [8:0]  ram_read_addr,
    input  wire [31:0] ram_read_data,
    output reg         init_busy,
    output wire        busy,
    output reg  [3:0]  count_report,
    output reg  [3:0]  count_report_bad,
    output wire        count_dba_drop,
    output reg         count_ts_error,
    output reg         count_drift
);

    localparam [31:0] MPCP_REPORT_TYPE = 32'h0300_0888;

    // -----------------------------------------------------------------------
    // Transferred beat
    // -----------------------------------------------------------------------

    // The parser works on a copy of each beat made in the cycle after its
    // transfer, so that the ready input of the MAC port reaches one
    // flip-flop here. The stream's fields come from flip-flops and hold
    // while a beat waits, so they are copied in every cycle.
    reg        transfer_valid;
    reg [63:0] transfer_data;
    reg [7:0]  transfer_be;
    reg        transfer_sof;
    reg        transfer_eof;
    reg        transfer_err;
    reg [1:0]  transfer_port;
    reg [6:0]  transfer_llid;
    reg [31:0] transfer_arrival;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_valid <= 1'b0;
        end else begin
            transfer_valid <= stream_valid & stream_ready;
        end
    end

    always @(posedge clk) begin
        transfer_data    <= stream_data;
        transfer_be      <= stream_be;
        transfer_sof     <= stream_sof;
        transfer_eof     <= stream_eof;
        transfer_err     <= stream_err;
        transfer_port    <= stream_port;
        transfer_llid    <= stream_llid[6:0];
        transfer_arrival <= stream_arrival;
    end

    // -----------------------------------------------------------------------
    // Beat position
    // -----------------------------------------------------------------------

    // beat_count holds the beats taken so far and stops at 8, which is
    // all that the length test needs
    reg  [3:0] beat_count;
    reg        in_frame;
    wire [3:0] beat_index = transfer_sof ? 4'd0 : beat_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 4'd0;
            in_frame   <= 1'b0;
        end else if (transfer_valid) begin
            beat_count <= beat_index[3] ? beat_index : beat_index + 4'd1;
            in_frame   <= ~transfer_eof;
        end
    end

    wire at_beat1 = transfer_valid & (beat_index == 4'd1);
    wire at_beat2 = transfer_valid & (beat_index == 4'd2);
    wire at_beat3 = transfer_valid & (beat_index == 4'd3);
    wire at_beat4 = transfer_valid & (beat_index == 4'd4);
    wire at_beat5 = transfer_valid & (beat_index == 4'd5);
    wire at_beat6 = transfer_valid & (beat_index == 4'd6);

    // -----------------------------------------------------------------------
    // Header fields
    // -----------------------------------------------------------------------

    reg        type_match;
    reg [31:0] timestamp;
    reg [3:0]  queues;
    reg [16:0] rtt_lower;
    reg [15:0] rtt_upper;
    reg        rtt_upper_nonzero;

    wire [7:0] bitmap = transfer_data[47:40];
    wire [3:0] bitmap_count = {3'd0, bitmap[0]} + {3'd0, bitmap[1]} + {3'd0, bitmap[2]} + {3'd0, bitmap[3]}
                            + {3'd0, bitmap[4]} + {3'd0, bitmap[5]} + {3'd0, bitmap[6]} + {3'd0, bitmap[7]};

    always @(posedge clk) begin
        if (at_beat1) begin
            type_match <= transfer_data[63:32] == MPCP_REPORT_TYPE;
        end
        if (at_beat2) begin
            timestamp <= {transfer_data[7:0], transfer_data[15:8], transfer_data[23:16], transfer_data[31:24]};
            queues    <= bitmap_count;
        end
        // RTT in two halves, each subtracted alone, the borrow in
        // rtt_lower[16]. The upper half is nonzero after the borrow unless
        // it equals the borrow.
        if (at_beat3) begin
            rtt_lower <= {1'b0, transfer_arrival[15:0]} - {1'b0, timestamp[15:0]};
            rtt_upper <= transfer_arrival[31:16] - timestamp[31:16];
        end
        if (at_beat4) begin
            rtt_upper_nonzero <= rtt_upper != {15'd0, rtt_lower[16]};
        end
    end

    // -----------------------------------------------------------------------
    // Queue report sum
    // -----------------------------------------------------------------------

    // Report k is bytes 22 + 2k and 23 + 2k, present when k < queues
    wire [15:0] report0 = {transfer_data[55:48], transfer_data[63:56]} & {16{bitmap != 8'h00}};
    wire [15:0] report1 = {transfer_data[7:0],   transfer_data[15:8]}  & {16{queues > 4'd1}};
    wire [15:0] report2 = {transfer_data[23:16], transfer_data[31:24]} & {16{queues > 4'd2}};
    wire [15:0] report3 = {transfer_data[39:32], transfer_data[47:40]} & {16{queues > 4'd3}};
    wire [15:0] report4 = {transfer_data[55:48], transfer_data[63:56]} & {16{queues > 4'd4}};
    wire [15:0] report5 = {transfer_data[7:0],   transfer_data[15:8]}  & {16{queues > 4'd5}};
    wire [15:0] report6 = {transfer_data[23:16], transfer_data[31:24]} & {16{queues > 4'd6}};
    wire [15:0] report7 = {transfer_data[39:32], transfer_data[47:40]} & {16{queues > 4'd7}};

    // Two-operand sums only: the pairs of beats 3 and 4 are added in the
    // beat after, and each pair sum joins the total one beat later again.
    // The last reaches report_sum at beat 6, before any REPORT can end.
    reg [18:0] report_sum;
    reg [16:0] pair_a;
    reg [16:0] pair_b;
    reg [17:0] pair_sum;

    always @(posedge clk) begin
        if (at_beat2) begin
            report_sum <= {3'd0, report0};
        end
        if (at_beat3) begin
            pair_a <= {1'b0, report1} + {1'b0, report2};
            pair_b <= {1'b0, report3} + {1'b0, report4};
        end
        if (at_beat4) begin
            pair_sum <= {1'b0, pair_a} + {1'b0, pair_b};
            pair_a   <= {1'b0, report5} + {1'b0, report6};
            pair_b   <= {1'b0, report7};
        end
        if (at_beat5) begin
            report_sum <= report_sum + {1'b0, pair_sum};
            pair_sum   <= {1'b0, pair_a} + {1'b0, pair_b};
        end
        if (at_beat6) begin
            report_sum <= report_sum + {1'b0, pair_sum};
        end
    end

    // -----------------------------------------------------------------------
    // Frame end
    // -----------------------------------------------------------------------

    // At least 64 bytes: a ninth beat, or a full eighth beat
    wire long_enough = beat_index[3] | (beat_index == 4'd7 && transfer_be[7]);
    wire candidate   = transfer_valid & transfer_eof & type_match & long_enough;

    reg        record_err;
    reg [1:0]  record_port;
    reg [6:0]  record_index;
    reg [15:0] record_rtt;
    reg        record_upper_nonzero;
    reg        record_ts_error;
    reg [15:0] record_request;
    reg [3:0]  record_queues;
    reg [16:0] record_high;
    reg [16:0] record_low;

    wire fcs_active;
    wire fcs_done;
    wire fcs_good;
    wire fcs_first_step;

    // Held until the update writes, which is before the next REPORT can end.
    // The limits are applied in the cycle after the last beat.
    always @(posedge clk) begin
        if (candidate) begin
            record_err           <= transfer_err;
            record_port          <= transfer_port;
            record_index         <= transfer_llid[6:0];
            record_rtt           <= rtt_lower[15:0];
            record_upper_nonzero <= rtt_upper_nonzero;
            record_request       <= (report_sum[18:16] != 3'd0) ? 16'hffff : report_sum[15:0];
            record_queues        <= queues;
        end
        if (fcs_first_step) begin
            record_ts_error <= record_upper_nonzero | (record_rtt > rtt_max);
            record_high     <= {1'b0, record_rtt} + {1'b0, drift_limit};
            record_low      <= {1'b0, record_rtt} - {1'b0, drift_limit};
        end
    end

    // -----------------------------------------------------------------------
    // Frame check sequence
    // -----------------------------------------------------------------------

    brx_report_fcs u_fcs (
        .clk        (clk),
        .rst_n      (rst_n),
        .beat       (transfer_valid),
        .first      (transfer_sof),
        .last       (transfer_eof & type_match & long_enough),
        .data       (transfer_data),
        .be         (transfer_be),
        .active     (fcs_active),
        .first_step (fcs_first_step),
        .done       (fcs_done),
        .good       (fcs_good)
    );

    wire report_accept = fcs_done & fcs_good & ~record_err;
    wire report_reject = fcs_done & ~(fcs_good & ~record_err);

    // -----------------------------------------------------------------------
    // Table arbitration
    // -----------------------------------------------------------------------

    // An update holds the table from its read to its write. A register
    // access takes one table cycle and waits while an update starts or runs.
    reg [2:0] update_stage;
    reg [1:0] table_read_stage;
    reg [8:0] init_addr;

    wire table_start = table_req & ~table_ack & ~(|table_read_stage) & ~init_busy
                     & ~report_accept & ~(|update_stage);
    wire table_read  = table_start & ~table_write;
    wire table_store = table_start & table_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy        <= 1'b1;
            init_addr        <= 9'd0;
            update_stage     <= 3'b000;
            table_read_stage <= 2'b00;
            table_ack        <= 1'b0;
        end else begin
            if (init_busy) begin
                init_addr <= init_addr + 9'd1;
                init_busy <= init_addr != 9'd511;
            end
            update_stage     <= {update_stage[1:0], report_accept};
            table_read_stage <= {table_read_stage[0], table_read};
            table_ack        <= table_store | table_read_stage[1];
        end
    end

    // Read data is the wrapper's capture, valid with the acknowledge
    assign table_rdata = ram_read_data;

    // -----------------------------------------------------------------------
    // Entry update
    // -----------------------------------------------------------------------

    wire        stored_valid = ram_read_data[31];
    wire [15:0] stored_rtt   = ram_read_data[15:0];
    wire        drift_high   = {1'b0, stored_rtt} > record_high;
    wire        drift_low    = ~record_low[16] & ({1'b0, stored_rtt} < record_low);
    wire        drift        = stored_valid & (drift_high | drift_low);

    wire [31:0] updated_entry = {stored_valid | ~record_ts_error,
                                 ram_read_data[30:24],
                                 ram_read_data[23:16] + 8'd1,
                                 record_ts_error ? stored_rtt : record_rtt};

    wire [47:0] dba_record = {record_port, record_index, record_ts_error, drift, ~stored_valid,
                              record_queues, record_rtt, record_request};

    wire update_write = update_stage[2];

    // -----------------------------------------------------------------------
    // Table ports
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_read_enable  <= 1'b0;
            ram_write_enable <= 1'b0;
        end else begin
            ram_read_enable  <= report_accept | table_read;
            ram_write_enable <= init_busy | update_write | table_store;
        end
    end

    always @(posedge clk) begin
        if (report_accept) begin
            ram_read_addr <= {record_port, record_index};
        end else if (table_read) begin
            ram_read_addr <= table_addr;
        end
        if (init_busy) begin
            ram_write_addr <= init_addr;
            ram_write_data <= 32'h0000_0000;
        end else if (update_write) begin
            ram_write_addr <= {record_port, record_index};
            ram_write_data <= updated_entry;
        end else if (table_store) begin
            ram_write_addr <= table_addr;
            ram_write_data <= table_wdata;
        end
    end

    // -----------------------------------------------------------------------
    // DBA records and counts
    // -----------------------------------------------------------------------

    wire records_waiting;

    brx_report_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (update_write),
        .push_data (dba_record),
        .dropped   (count_dba_drop),
        .dba_valid (dba_valid),
        .dba_ready (dba_ready),
        .dba_data  (dba_data),
        .waiting   (records_waiting)
    );

    wire [3:0] port_select = 4'b0001 << record_port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_report     <= 4'b0000;
            count_report_bad <= 4'b0000;
            count_ts_error   <= 1'b0;
            count_drift      <= 1'b0;
        end else begin
            count_report     <= port_select & {4{update_write}};
            count_report_bad <= port_select & {4{report_reject}};
            count_ts_error   <= update_write & record_ts_error;
            count_drift      <= update_write & drift;
        end
    end

    // A table read keeps the clock to its acknowledge, since a register
    // access dropped by a reg reset withdraws its request meanwhile
    assign busy = transfer_valid | in_frame | fcs_active | (|update_stage) | (|table_read_stage)
                | records_waiting | init_busy;

endmodule
