// ---------------------------------------------------------------------------
// brx_lane_frontend.v  Lane alignment, decoding and framing
// ---------------------------------------------------------------------------

module brx_lane_frontend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [19:0] rx_data,
    input  wire        sd,
    input  wire        held,
    output wire        fifo_valid,
    output wire [21:0] fifo_data,
    input  wire        fifo_full,
    output wire        busy
);

    // ------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------

    reg [19:0] capture_data;
    reg [19:0] delay_data;
    reg [19:0] aligned_data;
    reg [1:0]  sd_history;
    reg        capture_valid;

    // sd arrives through a two-stage synchronizer, so the data waits two
    // cycles too: words sent after the laser goes off are never taken.
    always @(posedge clk) begin
        capture_data <= rx_data;
        delay_data   <= capture_data;
        aligned_data <= delay_data;
    end

    // The lane clock stops after sd falls, and the data registers keep the
    // words of its last cycles. A word is taken only once sd has been high
    // for the two cycles before, so those words are flushed first.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sd_history    <= 2'b00;
            capture_valid <= 1'b0;
        end else begin
            sd_history    <= {sd_history[0], sd};
            capture_valid <= sd & (&sd_history) & ~held;
        end
    end

    // ------------------------------------------------------------------
    // Comma search and alignment
    // ------------------------------------------------------------------

    wire [19:0] aligned_pair;
    wire        aligned_valid;
    wire        aligned_whole;
    wire        align_busy;
    wire        hold_alignment;

    brx_comma_align u_align (
        .clk        (clk),
        .rst_n      (rst_n),
        .word       (aligned_data),
        .word_valid (capture_valid),
        .held       (held),
        .freeze     (hold_alignment),
        .pair       (aligned_pair),
        .pair_valid (aligned_valid),
        .pair_whole (aligned_whole),
        .busy       (align_busy)
    );

    // ------------------------------------------------------------------
    // Pair decode
    // ------------------------------------------------------------------

    // K27.7 and K29.7 in either running disparity, before decoding
    function delimiter_code;
        input [9:0] code;
        input [9:0] negative;
        begin
            delimiter_code = (code == negative) | (code == ~negative);
        end
    endfunction

    wire start_mark = aligned_valid & (delimiter_code(aligned_pair[19:10], 10'b1101101000)
                                     | delimiter_code(aligned_pair[9:0], 10'b1101101000));
    wire end_mark = aligned_valid & (delimiter_code(aligned_pair[19:10], 10'b1011101000)
                                   | delimiter_code(aligned_pair[9:0], 10'b1011101000));

    // A pair whose second group was cut off by signal detect. Its raw marks
    // above reach only the alignment freeze, in a cycle when the search
    // window is not valid.
    wire cut_mark = aligned_valid & ~aligned_whole;

    reg        disparity;
    wire [7:0] first_byte;
    wire       first_control;
    wire       first_error;
    wire       first_rd;
    wire [7:0] second_byte;
    wire       second_control;
    wire       second_error;
    wire       second_rd;

    brx_8b10b_decode u_decode_first (
        .code       (aligned_pair[19:10]),
        .rd_in      (disparity),
        .data       (first_byte),
        .control    (first_control),
        .code_error (first_error),
        .rd_out     (first_rd)
    );

    brx_8b10b_decode u_decode_second (
        .code       (aligned_pair[9:0]),
        .rd_in      (first_rd),
        .data       (second_byte),
        .control    (second_control),
        .code_error (second_error),
        .rd_out     (second_rd)
    );

    // Byte, error flag and the marks of the six delimiter code groups
    function [14:0] group_fields;
        input [7:0] value;
        input       control;
        input       code_error;
        input       valid;
        reg         clean;
        begin
            clean = valid & ~code_error;
            group_fields = {value,
                            code_error | control,
                            clean & control & (value == 8'hBC),
                            clean & ~control & (value == 8'h86),
                            clean & control & (value == 8'hFB),
                            clean & control & (value == 8'hFD),
                            clean & control & (value == 8'hF7),
                            clean & ~control & (value == 8'h2A)};
        end
    endfunction

    reg [29:0] decoded_groups;
    reg        decoded_valid;

    // A second group cut off by signal detect has no error and no mark
    wire second_valid = aligned_valid & aligned_whole;

    always @(posedge clk) begin
        decoded_groups <= {group_fields(first_byte, first_control, first_error, aligned_valid),
                           group_fields(second_byte, second_control & second_valid, second_error & second_valid, second_valid)};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disparity <= 1'b0;
            decoded_valid <= 1'b0;
        end else begin
            disparity <= aligned_valid & ~held & second_rd;
            decoded_valid <= aligned_valid & ~held;
        end
    end

    // ------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------

    wire [2:0]  queue_free;
    wire [1:0]  push_count;
    wire [21:0] push_word0;
    wire [21:0] push_word1;
    wire        framer_busy;

    brx_lane_framer u_framer (
        .clk            (clk),
        .rst_n          (rst_n),
        .held           (held),
        .pair_valid     (decoded_valid),
        .pair_groups    (decoded_groups),
        .start_mark     (start_mark),
        .end_mark       (end_mark),
        .cut_mark       (cut_mark),
        .queue_free     (queue_free),
        .push_count     (push_count),
        .push_word0     (push_word0),
        .push_word1     (push_word1),
        .hold_alignment (hold_alignment),
        .busy           (framer_busy)
    );

    // The framer pushes two words a cycle at most
    brx_lane_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (held),
        .push_count (push_count),
        .push_word0 (push_word0),
        .push_word1 (push_word1),
        .push_word2 (22'd0),
        .full       (fifo_full),
        .free_slots (queue_free),
        .out_valid  (fifo_valid),
        .out_data   (fifo_data)
    );

    assign busy = capture_valid | align_busy | decoded_valid | framer_busy | fifo_valid;

endmodule
