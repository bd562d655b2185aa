// ---------------------------------------------------------------------------
// brx_report_fcs.v  Frame check sequence test of a REPORT
// ---------------------------------------------------------------------------

module brx_report_fcs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        beat,
    input  wire        first,
    input  wire        last,
    input  wire [63:0] data,
    input  wire [7:0]  be,
    output wire        active,
    output wire        first_step,
    output wire        done,
    output wire        good
);

    // CRC register after a frame followed by its own correct FCS
    localparam [31:0] RESIDUE = 32'hdebb_20e3;

    // -----------------------------------------------------------------------
    // Whole beats
    // -----------------------------------------------------------------------

    // The CRC is linear, so the term of the data is formed a cycle ahead and
    // only the state term stays in the loop. Eight bytes in one step would
    // not fit a cycle.
    wire [31:0] data_term;
    wire [31:0] state_term;
    wire [31:0] start_term;

    brx_crc32 #(
        .BYTES (8)
    ) u_data_term (
        .crc_in  (32'h0000_0000),
        .data    (data),
        .crc_out (data_term)
    );

    reg         beat_pending;
    reg         beat_first;
    reg  [31:0] beat_term;
    reg  [31:0] crc_state;

    brx_crc32 #(
        .BYTES (8)
    ) u_state_term (
        .crc_in  (crc_state),
        .data    (64'h0),
        .crc_out (state_term)
    );

    brx_crc32 #(
        .BYTES (8)
    ) u_start_term (
        .crc_in  (32'hffff_ffff),
        .data    (64'h0),
        .crc_out (start_term)
    );

    // A short last beat is left to the tail steps
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_pending <= 1'b0;
        end else begin
            beat_pending <= beat & ~(last & ~be[7]);
        end
    end

    always @(posedge clk) begin
        if (beat) begin
            beat_first <= first;
            beat_term  <= data_term;
        end
        if (beat_pending) begin
            crc_state <= beat_term ^ (beat_first ? start_term : state_term);
        end
    end

    // -----------------------------------------------------------------------
    // Last beat
    // -----------------------------------------------------------------------

    // A short last beat is finished in steps of 4, 2 and 1 bytes. Byte
    // enables are contiguous from lane 0.
    wire [2:0] tail_length;

    assign tail_length[2] = be[3];
    assign tail_length[1] = be[3] ? be[5] : be[1];
    assign tail_length[0] = (be[0] ^ be[1]) | (be[2] ^ be[3]) | (be[4] ^ be[5]) | (be[6] ^ be[7]);

    reg  [3:0]  phase;
    reg  [31:0] tail_state;
    reg  [55:0] tail_bytes;
    reg  [2:0]  tail_count;
    reg  [15:0] pair_bytes;
    reg  [7:0]  single_byte;
    wire [31:0] crc_quad;
    wire [31:0] crc_pair;
    wire [31:0] crc_single;

    always @(*) begin
        pair_bytes = tail_count[2] ? tail_bytes[47:32] : tail_bytes[15:0];
        case (tail_count[2:1])
            2'b00:   single_byte = tail_bytes[7:0];
            2'b01:   single_byte = tail_bytes[23:16];
            2'b10:   single_byte = tail_bytes[39:32];
            default: single_byte = tail_bytes[55:48];
        endcase
    end

    brx_crc32 #(
        .BYTES (4)
    ) u_crc_quad (
        .crc_in  (crc_state),
        .data    (tail_bytes[31:0]),
        .crc_out (crc_quad)
    );

    brx_crc32 #(
        .BYTES (2)
    ) u_crc_pair (
        .crc_in  (tail_state),
        .data    (pair_bytes),
        .crc_out (crc_pair)
    );

    brx_crc32 #(
        .BYTES (1)
    ) u_crc_single (
        .crc_in  (tail_state),
        .data    (single_byte),
        .crc_out (crc_single)
    );

    // phase[0]: the last whole beat enters crc_state
    // phase[1]: four bytes
    // phase[2]: two bytes
    // phase[3]: one byte and the result
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 4'b0000;
        end else begin
            phase <= {phase[2:0], beat & last};
        end
    end

    always @(posedge clk) begin
        if (beat && last) begin
            tail_bytes <= data[55:0];
            tail_count <= be[7] ? 3'd0 : tail_length;
        end
        if (phase[1]) begin
            tail_state <= tail_count[2] ? crc_quad : crc_state;
        end else if (phase[2] && tail_count[1]) begin
            tail_state <= crc_pair;
        end
    end

    wire [31:0] crc_final = tail_count[0] ? crc_single : tail_state;

    assign active     = |phase;
    assign first_step = phase[0];
    assign done       = phase[3];
    assign good       = crc_final == RESIDUE;

endmodule
