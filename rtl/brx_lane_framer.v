// ---------------------------------------------------------------------------
// brx_lane_framer.v  Delimiter search and FIFO word framing
// ---------------------------------------------------------------------------

module brx_lane_framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        held,
    input  wire        pair_valid,
    input  wire [29:0] pair_groups,
    input  wire        start_mark,
    input  wire        end_mark,
    input  wire        cut_mark,
    input  wire [2:0]  queue_free,
    output reg  [1:0]  push_count,
    output reg  [21:0] push_word0,
    output reg  [21:0] push_word1,
    output wire        hold_alignment,
    output wire        busy
);

    // ------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------

    localparam PHASE_IDLE       = 2'd0;
    localparam PHASE_FEC_DATA   = 2'd1;
    localparam PHASE_FEC_PARITY = 2'd2;
    localparam PHASE_PLAIN_DATA = 2'd3;

    localparam KIND_START  = 3'd1;
    localparam KIND_DATA   = 3'd2;
    localparam KIND_PARITY = 3'd3;
    localparam KIND_END    = 3'd4;
    localparam KIND_ABORT  = 3'd5;

    localparam [21:0] WORD_END   = {2'b00, KIND_END, 17'd0};
    localparam [21:0] WORD_ABORT = {2'b00, KIND_ABORT, 17'd0};
    localparam [21:0] WORD_START_FEC   = {2'b00, KIND_START, 17'd1};
    localparam [21:0] WORD_START_PLAIN = {2'b00, KIND_START, 17'd0};

    // Group fields: byte, error flag, then the delimiter code group marks
    localparam FIELD_FLAG  = 6;
    localparam FIELD_K28_5 = 5;
    localparam FIELD_D6_4  = 4;
    localparam FIELD_K27_7 = 3;
    localparam FIELD_K29_7 = 2;
    localparam FIELD_K23_7 = 1;
    localparam FIELD_D10_1 = 0;

    // ------------------------------------------------------------------
    // Window of the last eight code groups
    // ------------------------------------------------------------------

    reg [29:0] window1;
    reg [29:0] window2;
    reg [29:0] window3;
    reg        window1_valid;
    reg        window2_valid;
    reg        window3_valid;
    reg        cut_ahead;

    // A pair cut short by signal detect ends its burst, and the burst before
    // ended five pairs or more ahead of it. So it is the first pair to reach
    // window3 with window2 empty, and one flag can follow it there.
    wire cut_last = cut_ahead & window3_valid & ~window2_valid;

    always @(posedge clk) begin
        window1 <= pair_groups;
        window2 <= window1;
        window3 <= window2;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window1_valid <= 1'b0;
            window2_valid <= 1'b0;
            window3_valid <= 1'b0;
            cut_ahead <= 1'b0;
        end else begin
            window1_valid <= pair_valid & ~held;
            window2_valid <= window1_valid & ~held;
            window3_valid <= window2_valid & ~held;
            cut_ahead <= ~held & (cut_mark | (cut_ahead & ~cut_last));
        end
    end

    // Group 0 is the oldest on the line
    wire [14:0] group0 = window3[29:15];
    wire [14:0] group1 = window3[14:0];
    wire [14:0] group2 = window2[29:15];
    wire [14:0] group3 = window2[14:0];
    wire [14:0] group4 = window1[29:15];
    wire [14:0] group5 = window1[14:0];
    wire [14:0] group6 = pair_groups[29:15];
    wire [14:0] group7 = pair_groups[14:0];

    // ------------------------------------------------------------------
    // Delimiter search
    // ------------------------------------------------------------------

    function at_least_three;
        input [3:0] hits;
        reg   [2:0] total;
        begin
            total = {2'b00, hits[0]} + {2'b00, hits[1]} + {2'b00, hits[2]} + {2'b00, hits[3]};
            at_least_three = (total >= 3'd3);
        end
    endfunction

    function at_least_four;
        input [5:0] hits;
        reg   [2:0] total;
        begin
            total = {2'b00, hits[0]} + {2'b00, hits[1]} + {2'b00, hits[2]}
                  + {2'b00, hits[3]} + {2'b00, hits[4]} + {2'b00, hits[5]};
            at_least_four = (total >= 3'd4);
        end
    endfunction

    // S_FEC from group 0, on the pair boundary
    wire sfec_found = at_least_three({group0[FIELD_K28_5], group1[FIELD_D6_4],
                                      group2[FIELD_K28_5], group3[FIELD_K27_7]});

    // T_FEC from group 1 or from group 2
    wire tfec_odd = at_least_four({group1[FIELD_K29_7], group2[FIELD_K23_7], group3[FIELD_K28_5],
                                   group4[FIELD_D10_1], group5[FIELD_K29_7], group6[FIELD_K23_7]});
    wire tfec_even = at_least_four({group2[FIELD_K29_7], group3[FIELD_K23_7], group4[FIELD_K28_5],
                                    group5[FIELD_D10_1], group6[FIELD_K29_7], group7[FIELD_K23_7]});

    wire start_found = group0[FIELD_K27_7];
    wire end_first = group0[FIELD_K29_7];
    wire end_second = group1[FIELD_K29_7];

    // ------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------

    reg [1:0]  phase;
    reg [2:0]  skip;
    reg [10:0] data_count;
    reg [6:0]  parity_left;
    reg        carry_valid;
    reg [8:0]  carry;
    reg        abort_owed;

    // Length limits against the bytes of this cycle
    wire short_now   = (data_count < 11'd8);
    wire short_one   = (data_count < 11'd7);
    wire short_two   = (data_count < 11'd6);
    wire over_one    = (data_count >= 11'd1673);
    wire over_two    = (data_count >= 11'd1672);
    wire [10:0] count_plus_one = data_count + 11'd1;
    wire [10:0] count_plus_two = data_count + 11'd2;

    // Parity bytes of the frame, 16 for each codeword of up to 239 bytes
    wire [2:0] codewords = 3'd1 + {2'b00, (data_count > 11'd239)} + {2'b00, (data_count > 11'd478)}
                         + {2'b00, (data_count > 11'd717)} + {2'b00, (data_count > 11'd956)}
                         + {2'b00, (data_count > 11'd1195)} + {2'b00, (data_count > 11'd1434)};

    wire [8:0] byte0 = {group0[14:7], group0[FIELD_FLAG]};
    wire [8:0] byte1 = {group1[14:7], group1[FIELD_FLAG]};

    function [21:0] two_bytes;
        input [2:0] kind;
        input [8:0] first;
        input [8:0] second;
        begin
            two_bytes = {first[0], second[0], kind, 1'b1, first[8:1], second[8:1]};
        end
    endfunction

    function [21:0] one_byte;
        input [8:0] first;
        begin
            one_byte = {first[0], 1'b0, KIND_DATA, 1'b0, first[8:1], 8'd0};
        end
    endfunction

    // ------------------------------------------------------------------
    // Word selection for the pair that leaves the window
    // ------------------------------------------------------------------

    reg [1:0]  emit_count;
    reg [21:0] emit_word0;
    reg [21:0] emit_word1;
    reg [1:0]  next_phase;
    reg [2:0]  next_skip;
    reg [10:0] next_count;
    reg [6:0]  next_parity_left;
    reg        next_carry_valid;
    reg [8:0]  next_carry;

    // A start delimiter inside a frame emits its START alone, because the port
    // buffer aborts the open frame on it. An ABORT ahead of it would be a
    // second word in the cycle, and the queue, which passes one a cycle,
    // would fill on a chain of aborts.
    always @(*) begin
        emit_count = 2'd0;
        emit_word0 = WORD_ABORT;
        emit_word1 = WORD_ABORT;
        next_phase = phase;
        next_skip = (skip > 3'd2) ? (skip - 3'd2) : 3'd0;
        next_count = data_count;
        next_parity_left = parity_left;
        next_carry_valid = carry_valid;
        next_carry = carry;

        // Parity length, set while T_FEC passes
        if (phase == PHASE_FEC_PARITY && skip >= 3'd2) begin
            next_parity_left = {codewords, 4'd0};
        end

        if (!window3_valid) begin
            // Signal detect low
            if (phase != PHASE_IDLE) begin
                emit_count = 2'd1;
            end
            next_phase = PHASE_IDLE;
            next_skip = 3'd0;
            next_carry_valid = 1'b0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (sfec_found) begin
                        emit_count = 2'd1;
                        emit_word0 = WORD_START_FEC;
                        next_phase = PHASE_FEC_DATA;
                        next_skip = 3'd2;
                        next_count = 11'd0;
                    end else if (start_found && end_second) begin
                        emit_count = 2'd2;
                        emit_word0 = WORD_START_PLAIN;
                    end else if (start_found) begin
                        emit_count = 2'd1;
                        emit_word0 = WORD_START_PLAIN;
                        next_phase = PHASE_PLAIN_DATA;
                        next_count = 11'd1;
                        next_carry_valid = 1'b1;
                        next_carry = byte1;
                    end
                end

                PHASE_FEC_DATA: begin
                    if (skip == 3'd0 && sfec_found) begin
                        emit_count = 2'd1;
                        emit_word0 = WORD_START_FEC;
                        next_skip = 3'd2;
                        next_count = 11'd0;
                    end else if (skip == 3'd0 && tfec_odd) begin
                        if (short_one || over_one) begin
                            emit_count = 2'd1;
                            next_phase = PHASE_IDLE;
                            next_skip = 3'd0;
                        end else begin
                            emit_count = 2'd1;
                            emit_word0 = one_byte(byte0);
                            next_phase = PHASE_FEC_PARITY;
                            next_skip = 3'd5;
                            next_count = count_plus_one;
                        end
                    end else if (skip == 3'd0 && tfec_even) begin
                        if (short_two || over_two) begin
                            emit_count = 2'd1;
                            next_phase = PHASE_IDLE;
                            next_skip = 3'd0;
                        end else begin
                            emit_count = 2'd1;
                            emit_word0 = two_bytes(KIND_DATA, byte0, byte1);
                            next_phase = PHASE_FEC_PARITY;
                            next_skip = 3'd6;
                            next_count = count_plus_two;
                        end
                    end else if (tfec_even) begin
                        // T_FEC right behind S_FEC
                        emit_count = 2'd1;
                        next_phase = PHASE_IDLE;
                        next_skip = 3'd0;
                    end else if (skip == 3'd0) begin
                        if (over_two) begin
                            emit_count = 2'd1;
                            next_phase = PHASE_IDLE;
                        end else begin
                            emit_count = 2'd1;
                            emit_word0 = two_bytes(KIND_DATA, byte0, byte1);
                            next_count = count_plus_two;
                        end
                    end
                end

                PHASE_FEC_PARITY: begin
                    if (skip == 3'd0 && sfec_found) begin
                        emit_count = 2'd1;
                        emit_word0 = WORD_START_FEC;
                        next_phase = PHASE_FEC_DATA;
                        next_skip = 3'd2;
                        next_count = 11'd0;
                        next_carry_valid = 1'b0;
                    end else if (skip == 3'd1) begin
                        next_carry_valid = 1'b1;
                        next_carry = byte1;
                        next_parity_left = parity_left - 7'd1;
                    end else if (skip == 3'd0 && carry_valid) begin
                        emit_count = 2'd1;
                        emit_word0 = two_bytes(KIND_PARITY, carry, byte0);
                        next_carry = byte1;
                        next_parity_left = parity_left - 7'd2;
                        if (parity_left == 7'd1) begin
                            emit_count = 2'd2;
                            emit_word1 = WORD_END;
                            next_phase = PHASE_IDLE;
                            next_carry_valid = 1'b0;
                        end
                    end else if (skip == 3'd0) begin
                        emit_count = 2'd1;
                        emit_word0 = two_bytes(KIND_PARITY, byte0, byte1);
                        next_parity_left = parity_left - 7'd2;
                        if (parity_left == 7'd2) begin
                            emit_count = 2'd2;
                            // A last parity byte cut off aborts the frame
                            emit_word1 = cut_last ? WORD_ABORT : WORD_END;
                            next_phase = PHASE_IDLE;
                        end
                    end
                end

                default: begin
                    if (sfec_found) begin
                        emit_count = 2'd1;
                        emit_word0 = WORD_START_FEC;
                        next_phase = PHASE_FEC_DATA;
                        next_skip = 3'd2;
                        next_count = 11'd0;
                        next_carry_valid = 1'b0;
                    end else if (start_found && end_second) begin
                        // A frame of no bytes opens and ends inside the pair
                        emit_count = 2'd2;
                        emit_word0 = WORD_START_PLAIN;
                        next_phase = PHASE_IDLE;
                        next_carry_valid = 1'b0;
                    end else if (start_found) begin
                        emit_count = 2'd1;
                        emit_word0 = WORD_START_PLAIN;
                        next_count = 11'd1;
                        next_carry = byte1;
                    end else if (end_first) begin
                        emit_count = 2'd1;
                        if (!short_now) begin
                            emit_count = 2'd2;
                            emit_word0 = one_byte(carry);
                            emit_word1 = WORD_END;
                        end
                        next_phase = PHASE_IDLE;
                        next_carry_valid = 1'b0;
                    end else if (end_second) begin
                        emit_count = 2'd1;
                        if (!short_one && !over_one) begin
                            emit_count = 2'd2;
                            emit_word0 = two_bytes(KIND_DATA, carry, byte0);
                            emit_word1 = WORD_END;
                        end
                        next_phase = PHASE_IDLE;
                        next_carry_valid = 1'b0;
                    end else if (over_two) begin
                        emit_count = 2'd1;
                        next_phase = PHASE_IDLE;
                        next_carry_valid = 1'b0;
                    end else begin
                        emit_count = 2'd1;
                        emit_word0 = two_bytes(KIND_DATA, carry, byte0);
                        next_count = count_plus_two;
                        next_carry = byte1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Queue admission
    // ------------------------------------------------------------------

    // Words that find no room lose the frame; its ABORT then waits for a slot
    wire owed_sent = abort_owed & (queue_free != 3'd0);
    wire accepted = ~abort_owed & ({1'b0, emit_count} <= queue_free);

    // Error flags of the bytes that an abort drops: the byte held in carry,
    // then the data bytes of the pair ahead of its delimiter. They ride on
    // the ABORT, or on the START that aborts the open frame. On any other
    // word the same terms repeat flags that the word already carries.
    wire held_dropped = ((phase == PHASE_PLAIN_DATA) & ~over_one)
                      | ((phase == PHASE_FEC_PARITY) & carry_valid);
    wire fec_tail = (phase == PHASE_FEC_DATA) & window3_valid & (skip == 3'd0) & ~sfec_found & ~over_two;
    wire plain_tail = (phase == PHASE_PLAIN_DATA) & window3_valid & end_second & ~end_first & ~start_found
                    & ~sfec_found & ~over_one;
    wire abort_first = ~abort_owed & ((held_dropped & carry[0]) | (fec_tail & byte0[0]));
    wire abort_second = ~abort_owed & ((plain_tail & byte0[0]) | (fec_tail & ~tfec_odd & byte1[0]));

    always @(*) begin
        push_word0 = (owed_sent ? WORD_ABORT : emit_word0)
                   | {abort_first, abort_second, 3'd0, abort_second, 16'd0};
        push_word1 = emit_word1;
        push_count = 2'd0;
        if (owed_sent) begin
            push_count = 2'd1;
        end else if (accepted) begin
            push_count = emit_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            skip <= 3'd0;
            data_count <= 11'd0;
            parity_left <= 7'd0;
            carry_valid <= 1'b0;
            abort_owed <= 1'b0;
        end else if (held) begin
            phase <= PHASE_IDLE;
            skip <= 3'd0;
            carry_valid <= 1'b0;
            abort_owed <= 1'b0;
        end else if (abort_owed) begin
            phase <= PHASE_IDLE;
            skip <= 3'd0;
            carry_valid <= 1'b0;
            abort_owed <= ~owed_sent;
        end else if (accepted) begin
            phase <= next_phase;
            skip <= next_skip;
            data_count <= next_count;
            parity_left <= next_parity_left;
            carry_valid <= next_carry_valid;
        end else begin
            phase <= PHASE_IDLE;
            skip <= 3'd0;
            carry_valid <= 1'b0;
            abort_owed <= (phase != PHASE_IDLE);
        end
    end

    always @(posedge clk) begin
        carry <= next_carry;
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    wire frame_open = (phase != PHASE_IDLE);

    // The aligner runs five pairs ahead of this stage. Its alignment is held
    // from a start delimiter on its way here until the frame's last code
    // group has passed it, so that the idle after a frame can realign.
    wire start_ahead = start_mark
                     | (pair_valid & (pair_groups[15 + FIELD_K27_7] | pair_groups[FIELD_K27_7]))
                     | (window1_valid & (window1[15 + FIELD_K27_7] | window1[FIELD_K27_7]))
                     | (window2_valid & (window2[15 + FIELD_K27_7] | window2[FIELD_K27_7]))
                     | (window3_valid & (window3[15 + FIELD_K27_7] | window3[FIELD_K27_7]));
    wire plain_end_ahead = end_mark
                         | (pair_valid & (pair_groups[15 + FIELD_K29_7] | pair_groups[FIELD_K29_7]))
                         | (window1_valid & (window1[15 + FIELD_K29_7] | window1[FIELD_K29_7]))
                         | (window2_valid & (window2[15 + FIELD_K29_7] | window2[FIELD_K29_7]));
    wire parity_end_ahead = (skip == 3'd0) & (parity_left <= 7'd10);
    wire tail_passed = (phase == PHASE_PLAIN_DATA) ? plain_end_ahead
                     : ((phase == PHASE_FEC_PARITY) & parity_end_ahead);

    assign hold_alignment = (frame_open & ~tail_passed) | start_ahead;

    assign busy = frame_open | abort_owed | window1_valid | window2_valid | window3_valid;

endmodule
