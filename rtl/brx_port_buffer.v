// ---------------------------------------------------------------------------
// brx_port_buffer.v  Frame writer into the port codeword buffer
// ---------------------------------------------------------------------------

module brx_port_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fifo_valid,
    input  wire [21:0] fifo_data,
    input  wire        fifo_held,
    output wire        fifo_ready,
    input  wire [31:0] mpcp_time,
    output reg         ram_write_enable,
    output reg  [8:0]  ram_write_addr,
    output reg  [31:0] ram_write_data_a,
    output reg  [31:0] ram_write_data_b,
    input  wire        release_valid,
    input  wire [9:0]  release_pointer,
    output reg         frame_done,
    output wire        busy,
    output reg         count_abort,
    output reg         count_overflow,
    output reg  [1:0]  count_code_errors
);

    localparam KIND_START  = 3'd1;
    localparam KIND_DATA   = 3'd2;
    localparam KIND_PARITY = 3'd3;
    localparam KIND_END    = 3'd4;
    localparam KIND_ABORT  = 3'd5;

    // ------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------

    reg  [21:0] word;
    reg         word_valid;
    reg  [31:0] arrival;
    wire        word_taken;

    assign fifo_ready = ~fifo_held & (~word_valid | word_taken);

    wire fifo_take = fifo_valid & fifo_ready;

    always @(posedge clk) begin
        if (fifo_take) begin
            word <= fifo_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (fifo_held) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= fifo_take | (word_valid & ~word_taken);
        end
    end

    // ------------------------------------------------------------------
    // Beat assembly
    // ------------------------------------------------------------------

    reg        frame_open;
    reg        fec;
    reg [9:0]  frame_start;
    reg [9:0]  data_pointer;
    reg [9:0]  data_end;
    reg [9:0]  parity_base;
    reg [9:0]  parity_address;
    reg [63:0] beat;
    reg [2:0]  lane;
    reg [7:0]  codeword_byte;
    reg        byte_at_237;
    reg        byte_at_238;
    reg [2:0]  codeword;
    reg [2:0]  parity_codeword;
    reg [2:0]  codeword_total;
    reg        parity_phase;
    reg        parity_setup;
    reg        parity_beat;
    reg [10:0] data_length;
    reg        code_error;

    reg        dropped;
    reg [9:0]  commit_pointer;
    reg [9:0]  release_beat;
    reg        header_written;

    reg        op_write;
    reg [9:0]  op_address;
    reg [63:0] op_data;
    reg        op_start;
    reg        op_abort;
    reg        op_header;
    reg [9:0]  op_frame_end;

    wire [2:0] kind = word[19:17];
    wire       two = word[16];
    wire [7:0] first_byte = word[15:8];
    wire [7:0] second_byte = word[7:0];
    wire [1:0] error_count = {1'b0, word[21]} + {1'b0, word[20] & two};

    wire is_start  = word_valid & ~fifo_held & (kind == KIND_START);
    wire is_data   = word_valid & ~fifo_held & frame_open & (kind == KIND_DATA);
    wire is_parity = word_valid & ~fifo_held & frame_open & (kind == KIND_PARITY);
    wire is_end    = word_valid & ~fifo_held & frame_open & (kind == KIND_END);
    wire is_abort  = word_valid & ~fifo_held & frame_open & (kind == KIND_ABORT);

    // A partial last beat is written before the header, so END waits a cycle.
    // A START right behind a header waits for its commit, so that the ring
    // check never feeds the next frame's pointers in the same cycle.
    wire end_flush = is_end & (lane != 3'd0);
    wire start_wait = is_start & op_header;
    assign word_taken = word_valid & ~end_flush & ~start_wait;

    // The first parity word writes out a partial data beat and starts afresh
    wire parity_flush = is_parity & ~parity_phase & (lane != 3'd0);
    wire [2:0]  place_lane = parity_flush ? 3'd0 : lane;
    wire [63:0] place_beat = parity_flush ? 64'd0 : beat;

    // Codeword ends: 239 bytes leave the last beat of a codeword one lane short
    wire codeword_last_first = fec & (kind == KIND_DATA) & byte_at_238;
    wire codeword_last_second = fec & (kind == KIND_DATA) & byte_at_237;
    wire first_ends = (place_lane == 3'd7) | codeword_last_first;
    wire second_placed = two & ~first_ends;
    wire second_ends = second_placed & ((place_lane == 3'd6) | codeword_last_second);
    wire codeword_done = codeword_last_first | (second_ends & codeword_last_second);
    wire [2:0] second_lane = place_lane + 3'd1;

    reg [63:0] merged;
    integer    lane_index;

    always @(*) begin
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
            if (place_lane == lane_index[2:0]) begin
                merged[8 * lane_index +: 8] = first_byte;
            end else if (second_placed && second_lane == lane_index[2:0]) begin
                merged[8 * lane_index +: 8] = second_byte;
            end else begin
                merged[8 * lane_index +: 8] = place_beat[8 * lane_index +: 8];
            end
        end
    end

    // The last codeword's parity goes to data_end, the beat after the last
    // data beat. The codeword count is set in the cycle after the first
    // parity word, since the first parity beat is written three words later.
    wire       last_full = (codeword_byte == 8'd0);
    wire [2:0] codewords_now = codeword + {2'b00, ~last_full};

    wire [31:0] header_word = {16'd0, code_error, (fec ? codeword_total : 3'd0), fec, data_length};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            op_write <= 1'b0;
            op_start <= 1'b0;
            op_abort <= 1'b0;
            op_header <= 1'b0;
            op_address <= 10'd0;
            op_data <= 64'd0;
            op_frame_end <= 10'd0;
            count_code_errors <= 2'd0;
        end else begin
            op_write <= 1'b0;
            op_start <= 1'b0;
            op_abort <= 1'b0;
            op_header <= 1'b0;
            count_code_errors <= 2'd0;

            if (fifo_held) begin
                op_abort <= frame_open;
                frame_open <= 1'b0;
            end

            // A START inside a frame aborts it and carries the error flags
            // of the bytes that the abort drops
            if (is_start && !start_wait) begin
                op_start <= 1'b1;
                op_abort <= frame_open;
                frame_open <= 1'b1;
                if (frame_open) begin
                    count_code_errors <= error_count;
                end
            end

            if (is_data || is_parity || is_abort) begin
                count_code_errors <= error_count;
            end

            if (is_data) begin
                op_write <= first_ends | second_ends;
                op_address <= data_pointer;
                op_data <= merged;
            end

            if (is_parity) begin
                op_write <= parity_flush | (place_lane == 3'd6);
                op_address <= parity_flush ? data_pointer : parity_address;
                op_data <= parity_flush ? beat : merged;
            end

            if (end_flush) begin
                op_write <= 1'b1;
                op_address <= data_pointer;
                op_data <= beat;
            end else if (is_end) begin
                op_write <= 1'b1;
                op_header <= 1'b1;
                op_address <= frame_start;
                op_data <= {arrival, header_word};
                op_frame_end <= fec ? (data_end + 10'd2) : data_end;
                frame_open <= 1'b0;
            end

            if (is_abort) begin
                op_abort <= 1'b1;
                frame_open <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (is_start && !start_wait) begin
            arrival <= mpcp_time;
            fec <= word[0];
            frame_start <= commit_pointer;
            data_pointer <= commit_pointer + 10'd1;
            data_end <= commit_pointer + 10'd1;
            parity_base <= commit_pointer + 10'd31;
            beat <= 64'd0;
            lane <= 3'd0;
            codeword_byte <= 8'd0;
            byte_at_237 <= 1'b0;
            byte_at_238 <= 1'b0;
            codeword <= 3'd0;
            parity_phase <= 1'b0;
            parity_setup <= 1'b0;
            data_length <= 11'd0;
            code_error <= 1'b0;
        end

        if (is_data) begin
            data_length <= data_length + {9'd0, two, ~two};
            code_error <= code_error | (error_count != 2'd0);
            if (first_ends && two) begin
                beat <= {56'd0, second_byte};
                lane <= 3'd1;
            end else if (first_ends || second_ends) begin
                beat <= 64'd0;
                lane <= 3'd0;
            end else begin
                beat <= merged;
                lane <= lane + {1'b0, two, ~two};
            end
            if (first_ends || second_ends) begin
                data_pointer <= data_pointer + (codeword_done ? 10'd3 : 10'd1);
                data_end <= data_pointer + 10'd1;
            end
            if (codeword_last_first) begin
                codeword <= codeword + 3'd1;
                codeword_byte <= {7'd0, two};
                byte_at_237 <= 1'b0;
                byte_at_238 <= 1'b0;
            end else if (two && codeword_last_second) begin
                codeword <= codeword + 3'd1;
                codeword_byte <= 8'd0;
                byte_at_237 <= 1'b0;
                byte_at_238 <= 1'b0;
            end else begin
                codeword_byte <= codeword_byte + {6'd0, two, ~two};
                byte_at_237 <= (codeword_byte == (two ? 8'd235 : 8'd236));
                byte_at_238 <= (codeword_byte == (two ? 8'd236 : 8'd237));
            end
        end

        if (is_parity) begin
            code_error <= code_error | (error_count != 2'd0);
            if (place_lane == 3'd6) begin
                beat <= 64'd0;
                lane <= 3'd0;
            end else begin
                beat <= merged;
                lane <= place_lane + 3'd2;
            end
            if (!parity_phase) begin
                parity_phase <= 1'b1;
                parity_setup <= 1'b1;
                parity_beat <= 1'b0;
                parity_codeword <= 3'd0;
                if (parity_flush) begin
                    data_end <= data_pointer + 10'd1;
                end
            end else if (place_lane == 3'd6) begin
                parity_beat <= ~parity_beat;
                if (!parity_beat) begin
                    parity_address <= parity_address + 10'd1;
                end else begin
                    parity_codeword <= parity_codeword + 3'd1;
                    if ({1'b0, parity_codeword} + 4'd2 == {1'b0, codeword_total}) begin
                        parity_address <= data_end;
                    end else begin
                        parity_address <= parity_address + 10'd31;
                    end
                end
            end
        end

        if (parity_setup) begin
            parity_setup <= 1'b0;
            codeword_total <= codewords_now;
            parity_address <= (codewords_now == 3'd1) ? data_end : parity_base;
        end

        if (end_flush) begin
            beat <= 64'd0;
            lane <= 3'd0;
            data_pointer <= data_pointer + 10'd1;
            data_end <= data_pointer + 10'd1;
        end
    end

    // ------------------------------------------------------------------
    // Ring check and SRAM write
    // ------------------------------------------------------------------

    // A beat 512 or more ahead of the release pointer would overwrite a frame
    wire [9:0] ahead = op_address - release_beat;
    wire       beyond = (ahead >= 10'd512);
    wire       write_ok = op_write & ~dropped & ~beyond;
    wire       overflow_now = op_write & ~dropped & beyond;
    wire       commit = op_header & write_ok;

    always @(posedge clk) begin
        ram_write_addr <= op_address[8:0];
        ram_write_data_a <= op_data[31:0];
        ram_write_data_b <= op_data[63:32];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_write_enable <= 1'b0;
            dropped <= 1'b0;
            commit_pointer <= 10'd0;
            release_beat <= 10'd0;
            header_written <= 1'b0;
            frame_done <= 1'b0;
            count_abort <= 1'b0;
            count_overflow <= 1'b0;
        end else begin
            ram_write_enable <= write_ok;
            header_written <= commit;
            frame_done <= header_written;
            count_abort <= op_abort & ~dropped;
            count_overflow <= overflow_now;
            if (commit) begin
                commit_pointer <= op_frame_end;
            end
            if (op_start) begin
                dropped <= 1'b0;
            end else if (overflow_now) begin
                dropped <= 1'b1;
            end
            if (release_valid) begin
                release_beat <= release_pointer;
            end
        end
    end

    // Pulses and the header write need no term of their own: the enable flop
    // and the gate pass busy two edges on, a frame is open until its header
    // op, and the commit then keeps the ring term set.
    assign busy = fifo_valid | fifo_held | frame_open | op_abort
                | (commit_pointer != release_beat);

endmodule
