// ---------------------------------------------------------------------------
// brx_scheduler.v  Frame order, header reads and syndrome reads
// ---------------------------------------------------------------------------

module brx_scheduler #(
    parameter FRAME_W       = 69,
    parameter FRAME_DEPTH   = 6,
    parameter FRAME_INDEX_W = 3,
    parameter ORDER_DEPTH   = 168,
    parameter ORDER_INDEX_W = 8
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [3:0]         frame_done,

    output reg  [3:0]         read_valid,
    output wire [35:0]        read_addr,
    input  wire [255:0]       ram_read_data,

    input  wire               cw_ready,
    output reg                cw_start,
    output reg                beat_valid,
    output reg  [63:0]        beat_data,
    output reg  [3:0]         beat_count,
    output reg                beat_first,
    output reg                beat_last,
    output reg  [7:0]         beat_len,
    output reg  [1:0]         beat_tag,

    output wire               frame_valid,
    output wire [FRAME_W-1:0] frame_data,
    input  wire               frame_pop,

    output wire               busy
);

    // -----------------------------------------------------------------------
    // Completion order
    // -----------------------------------------------------------------------

    // frame_done pulses are counted by port and enter the order queue one a
    // cycle, lowest port first. A pulse is never lost, even when runt frames
    // outnumber the queue; only their order is then relaxed. Each port has
    // one count of completions and one of entries, both only counting up,
    // to keep an add-or-subtract carry chain off the push choice.
    wire [35:0] done_count;
    wire [35:0] queued_count;
    wire [3:0]  deferred_any;
    wire        order_push;
    reg  [1:0]  order_push_port;
    wire        order_pop;
    wire [1:0]  order_fifo_head;
    wire        order_empty;
    wire        order_full;
    reg         order_valid;
    reg  [1:0]  order_port;
    wire        header_grant;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_deferred
            assign deferred_any[port] = (done_count[9*port +: 9] != queued_count[9*port +: 9]);
        end
    endgenerate

    always @(*) begin
        if (deferred_any[0]) begin
            order_push_port = 2'd0;
        end else if (deferred_any[1]) begin
            order_push_port = 2'd1;
        end else if (deferred_any[2]) begin
            order_push_port = 2'd2;
        end else begin
            order_push_port = 2'd3;
        end
    end

    assign order_push = (|deferred_any) && !order_full;

    wire [3:0] push_select = order_push ? (4'd1 << order_push_port) : 4'd0;

    genvar count_port;
    generate
        for (count_port = 0; count_port < 4; count_port = count_port + 1) begin : g_count
            reg [8:0] done_q;
            reg [8:0] queued_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    done_q   <= 9'd0;
                    queued_q <= 9'd0;
                end else begin
                    if (frame_done[count_port]) begin
                        done_q <= done_q + 9'd1;
                    end
                    if (push_select[count_port]) begin
                        queued_q <= queued_q + 9'd1;
                    end
                end
            end

            assign done_count[9*count_port +: 9]   = done_q;
            assign queued_count[9*count_port +: 9] = queued_q;
        end
    endgenerate

    brx_decoder_fifo #(
        .WIDTH   (2),
        .DEPTH   (ORDER_DEPTH),
        .INDEX_W (ORDER_INDEX_W)
    ) u_order_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (order_push),
        .push_data (order_push_port),
        .pop       (order_pop),
        .head      (order_fifo_head),
        .empty     (order_empty),
        .full      (order_full)
    );

    // Oldest port in a register, refilled the cycle after its header read
    // is granted, so that neither the deep read mux nor the queue's fill
    // level sits behind the grant. A header takes eight cycles anyway.
    assign order_pop = !order_empty && !order_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_valid <= 1'b0;
            order_port  <= 2'd0;
        end else if (order_pop) begin
            order_valid <= 1'b1;
            order_port  <= order_fifo_head;
        end else if (header_grant) begin
            order_valid <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Header fetch
    // -----------------------------------------------------------------------

    localparam [2:0] FETCH_IDLE   = 3'd0;
    localparam [2:0] FETCH_WAIT   = 3'd1;
    localparam [2:0] FETCH_LENGTH = 3'd2;
    localparam [2:0] FETCH_BEATS  = 3'd3;
    localparam [2:0] FETCH_SIZE   = 3'd4;

    reg  [2:0]  fetch_state;
    reg  [1:0]  fetch_port;
    reg  [9:0]  fetch_start;
    reg  [3:0]  header_track;
    wire [39:0] next_frame;
    reg  [10:0] header_length;
    reg         header_fec;
    reg  [2:0]  header_codewords;
    reg         header_code_error;
    reg  [31:0] header_arrival;
    reg  [10:0] codeword_offset;
    reg  [10:0] last_length;
    reg  [7:0]  last_beats;

    wire        fetched_full;
    wire        issue_read;
    reg  [1:0]  issue_port;
    wire [15:0] header_word;
    wire [31:0] header_time;
    wire [2:0]  word_codewords_less;
    wire [2:0]  header_codewords_less;
    wire [9:0]  size_offset;
    wire [9:0]  frame_end;
    wire [9:0]  fetch_pointer;

    assign header_grant  = (fetch_state == FETCH_IDLE) && order_valid && !fetched_full &&
                           !(issue_read && issue_port == order_port);
    assign fetch_pointer = next_frame[10*order_port +: 10];
    assign header_word   = ram_read_data[64*fetch_port +: 16];
    assign header_time   = ram_read_data[64*fetch_port+32 +: 32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_track <= 4'd0;
        end else begin
            header_track <= {header_track[2:0], header_grant};
        end
    end

    assign word_codewords_less = header_word[14:12] - 3'd1;

    // Header word: length 10:0, FEC 11, codewords 14:12, code error 15.
    // The offset is the data ahead of the last codeword.
    always @(posedge clk) begin
        if (header_grant) begin
            fetch_port  <= order_port;
            fetch_start <= fetch_pointer;
        end
        if (header_track[3]) begin
            header_length     <= header_word[10:0];
            header_fec        <= header_word[11];
            header_codewords  <= header_word[14:12];
            header_code_error <= header_word[15];
            header_arrival    <= header_time;
            case (header_word[11] ? word_codewords_less : 3'd0)
                3'd0:    codeword_offset <= 11'd0;
                3'd1:    codeword_offset <= 11'd239;
                3'd2:    codeword_offset <= 11'd478;
                3'd3:    codeword_offset <= 11'd717;
                3'd4:    codeword_offset <= 11'd956;
                3'd5:    codeword_offset <= 11'd1195;
                default: codeword_offset <= 11'd1434;
            endcase
        end
        if (fetch_state == FETCH_LENGTH) begin
            last_length <= header_length - codeword_offset;
        end
        if (fetch_state == FETCH_BEATS) begin
            last_beats <= last_length[10:3] + {7'd0, |last_length[2:0]};
        end
    end

    // Frame size in beats
    assign header_codewords_less = header_codewords - 3'd1;
    assign size_offset = header_fec ? {2'd0, header_codewords_less, 5'd3} : 10'd1;
    assign frame_end   = fetch_start + size_offset + {2'd0, last_beats};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state <= FETCH_IDLE;
        end else begin
            case (fetch_state)
                FETCH_IDLE: begin
                    if (header_grant) begin
                        fetch_state <= FETCH_WAIT;
                    end
                end
                FETCH_WAIT: begin
                    if (header_track[3]) begin
                        fetch_state <= FETCH_LENGTH;
                    end
                end
                FETCH_LENGTH: begin
                    fetch_state <= FETCH_BEATS;
                end
                FETCH_BEATS: begin
                    fetch_state <= FETCH_SIZE;
                end
                default: begin
                    fetch_state <= FETCH_IDLE;
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Frame descriptions
    // -----------------------------------------------------------------------

    localparam FETCHED_W = FRAME_W + 8;

    wire                 fetched_push;
    wire [FETCHED_W-1:0] fetched_push_data;
    wire                 fetched_pop;
    wire [FETCHED_W-1:0] fetched_head;
    wire                 fetched_empty;

    assign fetched_push = (fetch_state == FETCH_SIZE);

    // Frame fields: port 1:0, header beat 10:2, end 20:11, FEC 21,
    // codewords 24:22, last beats 32:25, last bytes 35:33, code error 36,
    // arrival 68:37, then the last codeword length for the issue
    assign fetched_push_data = {last_length[7:0],
                                header_arrival,
                                header_code_error,
                                last_length[2:0],
                                last_beats,
                                header_codewords,
                                header_fec,
                                frame_end,
                                fetch_start[8:0],
                                fetch_port};

    brx_decoder_fifo #(
        .WIDTH   (FETCHED_W),
        .DEPTH   (2),
        .INDEX_W (1)
    ) u_fetched_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (fetched_push),
        .push_data (fetched_push_data),
        .pop       (fetched_pop),
        .head      (fetched_head),
        .empty     (fetched_empty),
        .full      (fetched_full)
    );

    wire [1:0] fetched_port        = fetched_head[1:0];
    wire [8:0] fetched_start       = fetched_head[10:2];
    wire       fetched_fec         = fetched_head[21];
    wire [2:0] fetched_codewords   = fetched_head[24:22];
    wire [4:0] fetched_last_beats  = fetched_head[29:25];
    wire [2:0] fetched_last_bytes  = fetched_head[35:33];
    wire [7:0] fetched_last_length = fetched_head[FETCHED_W-1:FRAME_W];

    // -----------------------------------------------------------------------
    // Frame queue to the output stage
    // -----------------------------------------------------------------------

    wire frame_push;
    wire frame_empty;
    wire frame_full;
    reg  issue_active;

    assign frame_push  = !issue_active && !fetched_empty && !frame_full;
    assign fetched_pop = frame_push;
    assign frame_valid = !frame_empty;

    brx_decoder_fifo #(
        .WIDTH   (FRAME_W),
        .DEPTH   (FRAME_DEPTH),
        .INDEX_W (FRAME_INDEX_W)
    ) u_frame_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (frame_push),
        .push_data (fetched_head[FRAME_W-1:0]),
        .pop       (frame_pop),
        .head      (frame_data),
        .empty     (frame_empty),
        .full      (frame_full)
    );

    // -----------------------------------------------------------------------
    // Codeword issue
    // -----------------------------------------------------------------------

    // The frame's fields are copied when it starts, and each codeword's
    // limits are set up when the codeword before it ends.
    reg  [2:0] issue_codewords_left;
    reg  [4:0] issue_beat;
    reg  [8:0] issue_base;
    reg  [4:0] issue_last_beats;
    reg  [2:0] issue_last_bytes;
    reg  [7:0] issue_last_length;
    reg  [4:0] issue_short_beat;
    reg  [4:0] issue_end_beat;
    reg  [3:0] issue_short_count;
    reg  [7:0] issue_length;

    wire       issue_end;
    wire [8:0] issue_addr;
    wire [3:0] issue_count;
    wire       next_last;

    assign issue_read  = issue_active && (issue_beat != 5'd0 || cw_ready);
    assign issue_end   = (issue_beat == issue_end_beat);
    assign issue_addr  = issue_base + {4'd0, issue_beat};
    assign issue_count = (issue_beat == issue_short_beat) ? issue_short_count : 4'd8;
    assign next_last   = (issue_codewords_left == 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active         <= 1'b0;
            issue_port           <= 2'd0;
            issue_codewords_left <= 3'd0;
            issue_beat           <= 5'd0;
            issue_base           <= 9'd0;
            issue_last_beats     <= 5'd0;
            issue_last_bytes     <= 3'd0;
            issue_last_length    <= 8'd0;
            issue_short_beat     <= 5'd0;
            issue_end_beat       <= 5'd0;
            issue_short_count    <= 4'd0;
            issue_length         <= 8'd0;
        end else if (frame_push) begin
            issue_active         <= fetched_fec;
            issue_port           <= fetched_port;
            issue_codewords_left <= fetched_codewords - 3'd1;
            issue_beat           <= 5'd0;
            issue_base           <= fetched_start + 9'd1;
            issue_last_beats     <= fetched_last_beats;
            issue_last_bytes     <= fetched_last_bytes;
            issue_last_length    <= fetched_last_length;
            if (fetched_codewords == 3'd1) begin
                issue_short_beat  <= fetched_last_beats - 5'd1;
                issue_end_beat    <= fetched_last_beats + 5'd1;
                issue_short_count <= {(fetched_last_bytes == 3'd0), fetched_last_bytes};
                issue_length      <= fetched_last_length;
            end else begin
                issue_short_beat  <= 5'd29;
                issue_end_beat    <= 5'd31;
                issue_short_count <= 4'd7;
                issue_length      <= 8'd239;
            end
        end else if (issue_read) begin
            if (!issue_end) begin
                issue_beat           <= issue_beat + 5'd1;
            end else begin
                issue_active         <= (issue_codewords_left != 3'd0);
                issue_codewords_left <= issue_codewords_left - 3'd1;
                issue_beat           <= 5'd0;
                issue_base           <= issue_base + 9'd32;
                if (next_last) begin
                    issue_short_beat  <= issue_last_beats - 5'd1;
                    issue_end_beat    <= issue_last_beats + 5'd1;
                    issue_short_count <= {(issue_last_bytes == 3'd0), issue_last_bytes};
                    issue_length      <= issue_last_length;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read requests
    // -----------------------------------------------------------------------

    // A codeword read wins its port; the header read then waits a cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 4'd0;
            cw_start   <= 1'b0;
        end else begin
            cw_start   <= issue_read && (issue_beat == 5'd0);
            read_valid <= 4'd0;
            if (header_grant) begin
                read_valid[order_port]       <= 1'b1;
            end
            if (issue_read) begin
                read_valid[issue_port]       <= 1'b1;
            end
        end
    end

    // Next-frame pointers and read addresses, one register a port, so that
    // no register is written through a computed part-select.
    wire fetch_done = (fetch_state != FETCH_IDLE) && (fetch_state != FETCH_WAIT) &&
                      (fetch_state != FETCH_LENGTH) && (fetch_state != FETCH_BEATS);

    genvar pointer_port;
    generate
        for (pointer_port = 0; pointer_port < 4; pointer_port = pointer_port + 1) begin : g_pointer
            reg [9:0] next_q;
            reg [8:0] addr_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    next_q <= 10'd0;
                end else if (fetch_done && fetch_port == pointer_port) begin
                    next_q <= frame_end;
                end
            end

            // A codeword read wins its port over a header read
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    addr_q <= 9'd0;
                end else if (issue_read && issue_port == pointer_port) begin
                    addr_q <= issue_addr;
                end else if (header_grant && order_port == pointer_port) begin
                    addr_q <= fetch_pointer[8:0];
                end
            end

            assign next_frame[10*pointer_port +: 10] = next_q;
            assign read_addr[9*pointer_port +: 9]    = addr_q;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Beats to the syndrome stage
    // -----------------------------------------------------------------------

    // Beat fields: port 1:0, count 5:2, first 6, last 7, length 15:8
    localparam FIELDS_W = 16;

    reg  [3:0]        beat_track;
    reg  [FIELDS_W-1:0] beat_fields0;
    reg  [FIELDS_W-1:0] beat_fields1;
    reg  [FIELDS_W-1:0] beat_fields2;
    reg  [FIELDS_W-1:0] beat_fields3;
    wire [1:0]        return_port;

    assign return_port = beat_fields3[1:0];

    // The read returns four cycles after the request register is loaded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_track <= 4'd0;
            beat_valid <= 1'b0;
        end else begin
            beat_track <= {beat_track[2:0], issue_read};
            beat_valid <= beat_track[3];
        end
    end

    always @(posedge clk) begin
        beat_fields0 <= {issue_length, issue_end, (issue_beat == 5'd0), issue_count, issue_port};
        beat_fields1 <= beat_fields0;
        beat_fields2 <= beat_fields1;
        beat_fields3 <= beat_fields2;
        if (beat_track[3]) begin
            beat_data  <= ram_read_data[64*return_port +: 64];
            beat_count <= beat_fields3[5:2];
            beat_first <= beat_fields3[6];
            beat_last  <= beat_fields3[7];
            beat_len   <= beat_fields3[15:8];
            beat_tag   <= return_port;
        end
    end

    // -----------------------------------------------------------------------
    // Activity
    // -----------------------------------------------------------------------

    assign busy = (|deferred_any) || !order_empty || order_valid || (fetch_state != FETCH_IDLE) ||
                  !fetched_empty || issue_active || !frame_empty || (|header_track) ||
                  (|beat_track) || beat_valid || cw_start;

endmodule
