// ---------------------------------------------------------------------------
// brx_output_aligner.v  Packs data bytes into MAC beats
// ---------------------------------------------------------------------------

module brx_output_aligner (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire        in_first,
    input  wire [2:0]  in_high,
    input  wire        in_last,

    output reg         out_valid,
    output reg  [63:0] out_data,
    output reg  [2:0]  out_bytes,
    output reg         out_sof,
    output reg         out_eof,
    output reg         out_spare
);

    reg  [63:0] hold;
    reg  [2:0]  fill;
    reg         flush_pending;
    reg         sof_pending;

    // -----------------------------------------------------------------------
    // Rotate and merge
    // -----------------------------------------------------------------------

    // The first beat of a frame keeps only lane 7, the byte after the
    // preamble. Rotation puts the lowest valid lane at the fill position.
    wire [2:0]   low_lane  = in_first ? 3'd7 : 3'd0;
    wire [3:0]   new_bytes = {1'b0, in_high} - {1'b0, low_lane} + 4'd1;
    wire [2:0]   rotation  = fill - low_lane;
    wire [4:0]   total     = {2'b00, fill} + {1'b0, new_bytes};
    wire         start     = sof_pending || in_first;

    reg  [63:0]  rotated;
    reg  [63:0]  merged;
    reg  [2:0]   source;
    integer lane;
    integer merge_lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            source = lane[2:0] - rotation;
            rotated[8*lane +: 8] = in_data[8*source +: 8];
        end
    end

    always @(*) begin
        for (merge_lane = 0; merge_lane < 8; merge_lane = merge_lane + 1) begin
            if (merge_lane < fill) begin
                merged[8*merge_lane +: 8] = hold[8*merge_lane +: 8];
            end else begin
                merged[8*merge_lane +: 8] = rotated[8*merge_lane +: 8];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Beat out
    // -----------------------------------------------------------------------

    // out_spare: the input beat gave no MAC beat, or its last beat fitted
    // in one, so its reserved place in the MAC queue is free again
    always @(*) begin
        out_valid = 1'b0;
        out_data  = merged;
        out_bytes = 3'd0;
        out_sof   = 1'b0;
        out_eof   = 1'b0;
        out_spare = 1'b0;
        if (in_valid) begin
            if (total >= 5'd8) begin
                out_valid = 1'b1;
                out_sof   = start;
                out_eof   = in_last && (total == 5'd8);
                out_spare = in_last && (total == 5'd8);
            end else if (in_last) begin
                out_valid = 1'b1;
                out_bytes = total[2:0];
                out_sof   = start;
                out_eof   = 1'b1;
                out_spare = 1'b1;
            end else begin
                out_spare = 1'b1;
            end
        end else if (flush_pending) begin
            out_valid = 1'b1;
            out_data  = hold;
            out_bytes = fill;
            out_eof   = 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Held bytes
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (in_valid) begin
            if (total >= 5'd8) begin
                hold <= rotated;
            end else begin
                hold <= merged;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill          <= 3'd0;
            flush_pending <= 1'b0;
            sof_pending   <= 1'b0;
        end else if (in_valid) begin
            flush_pending <= in_last && (total > 5'd8);
            sof_pending   <= start && !out_valid;
            if (in_last && total <= 5'd8) begin
                fill <= 3'd0;
            end else begin
                fill <= total[2:0];
            end
        end else if (flush_pending) begin
            flush_pending <= 1'b0;
            fill          <= 3'd0;
        end
    end

endmodule
