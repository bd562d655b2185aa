// ---------------------------------------------------------------------------
// brx_output_stage.v  Second read, correction and MAC stream
// ---------------------------------------------------------------------------

module brx_output_stage #(
    parameter FRAME_W      = 69,
    parameter SLOT_COUNT_W = 4,
    parameter MAC_DEPTH    = 5,
    parameter MAC_INDEX_W  = 3
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire                    frame_valid,
    input  wire [FRAME_W-1:0]      frame_data,
    output wire                    frame_pop,

    input  wire [SLOT_COUNT_W-1:0] queue_count,
    input  wire [127:0]            queue_entries,
    input  wire [3:0]              queue_entry_count,
    input  wire                    queue_fail,
    input  wire                    queue_corrected,
    input  wire [1:0]              queue_tag,
    output wire                    queue_pop,

    output wire                    read_request,
    output wire [1:0]              read_port,
    output wire [8:0]              read_addr,
    input  wire                    read_grant,
    input  wire [255:0]            ram_read_data,

    output reg                     mac_valid,
    input  wire                    mac_ready,
    output wire [63:0]             mac_data,
    output wire [7:0]              mac_be,
    output wire                    mac_sof,
    output wire                    mac_eof,
    output wire [1:0]              mac_port,
    output wire [15:0]             mac_llid,
    output wire                    mac_err,
    output wire [31:0]             mac_arrival,

    output reg  [3:0]              release_valid,
    output wire [39:0]             release_pointer,
    output reg  [3:0]              count_frame,
    output reg  [3:0]              count_cw_corrected,
    output reg  [3:0]              count_cw_uncorrectable,
    output wire                    busy
);

    // -----------------------------------------------------------------------
    // Frame description
    // -----------------------------------------------------------------------

    wire [1:0]  frame_port       = frame_data[1:0];
    wire [8:0]  frame_start      = frame_data[10:2];
    wire [9:0]  frame_end        = frame_data[20:11];
    wire        frame_fec        = frame_data[21];
    wire [2:0]  frame_codewords  = frame_data[24:22];
    wire [7:0]  frame_last_beats = frame_data[32:25];
    wire [2:0]  frame_last_bytes = frame_data[35:33];
    wire        frame_code_error = frame_data[36];
    wire [31:0] frame_arrival    = frame_data[68:37];

    // -----------------------------------------------------------------------
    // Frame records for the MAC side
    // -----------------------------------------------------------------------

    // Two frames: the one leaving on the MAC stream and the one being read
    reg  [1:0]  record_port    [0:1];
    reg  [9:0]  record_end     [0:1];
    reg  [31:0] record_arrival [0:1];
    reg  [15:0] record_llid    [0:1];
    reg  [1:0]  record_error;
    reg         record_write;
    reg         record_read;
    reg  [1:0]  record_count;

    reg         issue_active;
    wire        frame_take;

    assign frame_take = !issue_active && frame_valid && !record_count[1];
    assign frame_pop  = frame_take;

    // -----------------------------------------------------------------------
    // Read issue
    // -----------------------------------------------------------------------

    localparam [3:0] CREDITS = MAC_DEPTH;

    // Down counters of codewords and beats left keep the end tests to a
    // compare with zero.
    reg  [1:0]  issue_port;
    reg         issue_fec;
    reg  [2:0]  codewords_left;
    reg  [7:0]  beats_left;
    reg  [4:0]  issue_beat;
    reg  [8:0]  issue_addr;
    reg  [8:0]  issue_base;
    reg  [7:0]  last_beats_less;
    reg  [2:0]  last_high;
    reg         issue_first;
    reg         issue_record;
    reg  [1:0]  codewords_ahead;
    reg  [3:0]  reserved;

    wire        segment_last  = (codewords_left == 3'd0);
    wire        segment_end   = (beats_left == 8'd0);
    wire        frame_last    = segment_last && segment_end;
    wire        codeword_head = issue_fec && (issue_beat == 5'd0);
    wire [2:0]  issue_high    = !segment_end ? 3'd7 : (segment_last ? last_high : 3'd6);
    wire        record_ready  = !codeword_head || (queue_count > {{(SLOT_COUNT_W-2){1'b0}}, codewords_ahead});
    wire        credit_ready  = frame_last ? (reserved <= CREDITS - 4'd2) : (reserved <= CREDITS - 4'd1);
    wire        issue_go      = read_request && read_grant;
    wire        frame_single  = !frame_fec || (frame_codewords == 3'd1);

    assign read_request = issue_active && record_ready && credit_ready;
    assign read_port    = issue_port;
    assign read_addr    = issue_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active    <= 1'b0;
            issue_port      <= 2'd0;
            issue_fec       <= 1'b0;
            codewords_left  <= 3'd0;
            beats_left      <= 8'd0;
            issue_beat      <= 5'd0;
            issue_addr      <= 9'd0;
            issue_base      <= 9'd0;
            last_beats_less <= 8'd0;
            last_high       <= 3'd0;
            issue_first     <= 1'b0;
            issue_record      <= 1'b0;
        end else if (frame_take) begin
            issue_active    <= 1'b1;
            issue_port      <= frame_port;
            issue_fec       <= frame_fec;
            codewords_left  <= frame_fec ? frame_codewords - 3'd1 : 3'd0;
            beats_left      <= frame_single ? frame_last_beats - 8'd1 : 8'd29;
            issue_beat      <= 5'd0;
            issue_addr      <= frame_start + 9'd1;
            issue_base      <= frame_start + 9'd1;
            last_beats_less <= frame_last_beats - 8'd1;
            last_high       <= frame_last_bytes - 3'd1;
            issue_first     <= 1'b1;
            issue_record    <= record_write;
        end else if (issue_go) begin
            issue_first <= 1'b0;
            if (!segment_end) begin
                beats_left <= beats_left - 8'd1;
                issue_beat <= issue_beat + 5'd1;
                issue_addr <= issue_addr + 9'd1;
            end else if (segment_last) begin
                issue_active <= 1'b0;
            end else begin
                codewords_left <= codewords_left - 3'd1;
                beats_left     <= (codewords_left == 3'd1) ? last_beats_less : 8'd29;
                issue_beat     <= 5'd0;
                issue_base     <= issue_base + 9'd32;
                issue_addr     <= issue_base + 9'd32;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read return
    // -----------------------------------------------------------------------

    // Beat fields: port 1:0, record 2, FEC 3, beat 8:4, frame first 9,
    // high lane 12:10, frame last 13
    localparam FIELDS_W = 14;

    reg  [2:0]          return_track;
    reg  [1:0]          return_head;
    reg  [FIELDS_W-1:0] return_fields1;
    reg  [FIELDS_W-1:0] return_fields2;
    reg  [FIELDS_W-1:0] return_fields3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_track <= 3'd0;
            return_head  <= 2'd0;
        end else begin
            return_track <= {return_track[1:0], issue_go};
            return_head  <= {return_head[0], issue_go && codeword_head};
        end
    end

    always @(posedge clk) begin
        return_fields1 <= {frame_last, issue_high, issue_first, issue_beat,
                           issue_fec, issue_record, issue_port};
        return_fields2 <= return_fields1;
        return_fields3 <= return_fields2;
    end

    wire        load_record = return_fields2[2];

    wire        data_valid  = return_track[2];
    wire [1:0]  data_port   = return_fields3[1:0];
    wire        data_record = return_fields3[2];
    wire        data_fec    = return_fields3[3];
    wire [4:0]  data_beat   = return_fields3[8:4];
    wire        data_first  = return_fields3[9];
    wire [2:0]  data_high   = return_fields3[12:10];
    wire        data_last   = return_fields3[13];

    // -----------------------------------------------------------------------
    // Corrections of the codeword being read
    // -----------------------------------------------------------------------

    // The oldest codeword in the error queue is copied one cycle before its
    // first beat returns and leaves the queue, so that the next codeword's
    // reads can follow without a gap.
    reg  [127:0] copy_entries;
    reg  [7:0]   copy_valid;
    reg          copy_apply;
    reg  [63:0]  pattern;

    assign queue_pop = return_head[1];

    integer copy_entry;
    integer entry;
    integer lane;

    reg [7:0] entry_in_use;

    always @(*) begin
        for (copy_entry = 0; copy_entry < 8; copy_entry = copy_entry + 1) begin
            entry_in_use[copy_entry] = (copy_entry < queue_entry_count);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_valid <= 8'd0;
            copy_apply <= 1'b0;
        end else if (queue_pop) begin
            copy_apply <= !queue_fail;
            copy_valid <= entry_in_use;
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            copy_entries <= queue_entries;
        end
    end

    // Entry: beat 15:11, lane 10:8, value 7:0
    always @(*) begin
        pattern = 64'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (copy_valid[entry] &&
                    copy_entries[16*entry+11 +: 5] == data_beat &&
                    copy_entries[16*entry+8 +: 3] == lane[2:0]) begin
                    pattern[8*lane +: 8] = pattern[8*lane +: 8] | copy_entries[16*entry +: 8];
                end
            end
        end
    end

    wire [63:0] read_beat      = ram_read_data[64*data_port +: 64];
    wire [63:0] corrected_beat = (data_fec && copy_apply) ? (read_beat ^ pattern) : read_beat;

    // -----------------------------------------------------------------------
    // Byte packing and MAC queue
    // -----------------------------------------------------------------------

    wire        pack_valid;
    wire [63:0] pack_data;
    wire [2:0]  pack_bytes;
    wire        pack_sof;
    wire        pack_eof;
    wire        pack_spare;

    brx_output_aligner u_aligner (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (data_valid),
        .in_data   (corrected_beat),
        .in_first  (data_first),
        .in_high   (data_high),
        .in_last   (data_last),
        .out_valid (pack_valid),
        .out_data  (pack_data),
        .out_bytes (pack_bytes),
        .out_sof   (pack_sof),
        .out_eof   (pack_eof),
        .out_spare (pack_spare)
    );

    wire        beat_leave;
    wire [68:0] mac_head;
    wire        mac_empty;

    brx_decoder_fifo #(
        .WIDTH   (69),
        .DEPTH   (MAC_DEPTH),
        .INDEX_W (MAC_INDEX_W)
    ) u_mac_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (pack_valid),
        .push_data ({pack_eof, pack_sof, pack_bytes, pack_data}),
        .pop       (beat_leave),
        .head      (mac_head),
        .empty     (mac_empty),
        .full      ()
    );

    // -----------------------------------------------------------------------
    // MAC output registers
    // -----------------------------------------------------------------------

    // Beat fields: data 63:0, byte enables 71:64, sof 72, eof 73, error 74,
    // port 76:75, LLID 92:77
    localparam BEAT_W = 93;

    wire [2:0]        head_bytes = mac_head[66:64];
    wire              head_sof   = mac_head[67];
    wire              head_eof   = mac_head[68];
    wire [7:0]        head_be    = (head_eof && head_bytes != 3'd0) ? ~(8'hff << head_bytes) : 8'hff;
    wire [BEAT_W-1:0] queue_beat = {record_llid[record_read], record_port[record_read],
                                    head_eof && record_error[record_read],
                                    head_eof, head_sof, head_be, mac_head[63:0]};

    // A beat leaves the queue whenever the spare register is free, so the
    // queue, the credits and the frame records never wait on the port.
    // mac_ready steers the head register and the two valid flags alone, as
    // the last select of each. The spare register takes every beat that
    // leaves the queue while the head is full, whether the head moves on or
    // not, which keeps mac_ready off its flip-flops.
    reg  [BEAT_W-1:0] out_beat;
    reg  [BEAT_W-1:0] spare_beat;
    reg               spare_valid;

    assign beat_leave = !mac_empty && !spare_valid;

    // With no beat to take, the fields hold, so that an empty queue head
    // never reaches the framing outputs.
    wire              next_valid  = spare_valid || beat_leave;
    wire [BEAT_W-1:0] next_beat   = spare_valid ? spare_beat : (beat_leave ? queue_beat : out_beat);
    wire [BEAT_W-1:0] held_beat   = mac_valid ? out_beat : next_beat;
    wire              spare_take  = beat_leave && mac_valid;
    wire [BEAT_W-1:0] spare_next  = spare_take ? queue_beat : spare_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            mac_valid   <= mac_ready ? next_valid : (mac_valid || next_valid);
            spare_valid <= mac_ready ? 1'b0 : (next_valid && mac_valid);
        end
    end

    // Framing fields are reset, so that no control output is unknown
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_beat[76:64] <= 13'd0;
        end else begin
            out_beat[76:64] <= mac_ready ? next_beat[76:64] : held_beat[76:64];
        end
    end

    always @(posedge clk) begin
        out_beat[63:0]        <= mac_ready ? next_beat[63:0] : held_beat[63:0];
        out_beat[BEAT_W-1:77] <= mac_ready ? next_beat[BEAT_W-1:77] : held_beat[BEAT_W-1:77];
        spare_beat            <= spare_next;
    end

    assign mac_data    = out_beat[63:0];
    assign mac_be      = out_beat[71:64];
    assign mac_sof     = out_beat[72];
    assign mac_eof     = out_beat[73];
    assign mac_err     = out_beat[74];
    assign mac_port    = out_beat[76:75];
    assign mac_llid    = out_beat[92:77];

    // The arrival time goes to the parser alone, so it stays out of the
    // output registers. Its record is chosen by the frame at the port. A
    // record is rewritten only after its frame's last beat has left the
    // queue, and by then every beat but the last two has been transferred,
    // beat 3 of a REPORT among them, where the parser takes the arrival.
    reg record_sent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_sent <= 1'b0;
        end else if (mac_valid && mac_ready && mac_eof) begin
            record_sent <= !record_sent;
        end
    end

    assign mac_arrival = record_arrival[record_sent];

    // Every issued beat holds a place in the MAC queue until it has left;
    // the last beat of a frame holds two, for the byte flush.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 4'd0;
        end else begin
            reserved <= reserved
                      + (issue_go ? (frame_last ? 4'd2 : 4'd1) : 4'd0)
                      - {3'd0, pack_spare}
                      - {3'd0, beat_leave};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codewords_ahead <= 2'd0;
        end else if ((issue_go && codeword_head) && !queue_pop) begin
            codewords_ahead <= codewords_ahead + 2'd1;
        end else if (queue_pop && !(issue_go && codeword_head)) begin
            codewords_ahead <= codewords_ahead - 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Frame records, release and counters
    // -----------------------------------------------------------------------

    // A frame's slots are released once its last beat has left the queue,
    // since every beat of it has then been read from the buffer
    wire       frame_leave = beat_leave && head_eof;
    wire [1:0] leave_port  = record_port[record_read];
    wire       frame_sent  = mac_valid && mac_ready && mac_eof;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_port[0]    <= 2'd0;
            record_port[1]    <= 2'd0;
            record_end[0]     <= 10'd0;
            record_end[1]     <= 10'd0;
            record_arrival[0] <= 32'd0;
            record_arrival[1] <= 32'd0;
            record_llid[0]    <= 16'd0;
            record_llid[1]    <= 16'd0;
            record_error      <= 2'd0;
            record_write      <= 1'b0;
            record_read       <= 1'b0;
            record_count      <= 2'd0;
        end else begin
            if (frame_take) begin
                record_port[record_write]    <= frame_port;
                record_end[record_write]     <= frame_end;
                record_arrival[record_write] <= frame_arrival;
                record_error[record_write]   <= !frame_fec && frame_code_error;
                record_write                 <= !record_write;
            end
            if (queue_pop && queue_fail) begin
                record_error[load_record] <= 1'b1;
            end
            if (data_valid && data_first) begin
                record_llid[data_record] <= {corrected_beat[39:32], corrected_beat[47:40]};
            end
            if (frame_leave) begin
                record_read <= !record_read;
            end
            if (frame_take && !frame_leave) begin
                record_count <= record_count + 2'd1;
            end else if (frame_leave && !frame_take) begin
                record_count <= record_count - 2'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid          <= 4'd0;
            count_frame            <= 4'd0;
            count_cw_corrected     <= 4'd0;
            count_cw_uncorrectable <= 4'd0;
        end else begin
            release_valid          <= 4'd0;
            count_frame            <= 4'd0;
            count_cw_corrected     <= 4'd0;
            count_cw_uncorrectable <= 4'd0;
            if (frame_leave) begin
                release_valid[leave_port] <= 1'b1;
            end
            if (frame_sent) begin
                count_frame[mac_port] <= 1'b1;
            end
            if (queue_pop) begin
                count_cw_corrected[queue_tag]     <= queue_corrected;
                count_cw_uncorrectable[queue_tag] <= queue_fail;
            end
        end
    end

    // Release pointers, one register a port
    genvar release_port;
    generate
        for (release_port = 0; release_port < 4; release_port = release_port + 1) begin : g_release
            reg [9:0] pointer_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pointer_q <= 10'd0;
                end else if (frame_leave && leave_port == release_port) begin
                    pointer_q <= record_end[record_read];
                end
            end

            assign release_pointer[10*release_port +: 10] = pointer_q;
        end
    endgenerate

    assign busy = issue_active || (record_count != 2'd0) || (|return_track) || mac_valid ||
                  (|release_valid) || (|count_frame) || (|count_cw_corrected) ||
                  (|count_cw_uncorrectable);

endmodule
