// ---------------------------------------------------------------------------
// brx_crc32.v  Ethernet CRC-32 over a whole number of bytes
// ---------------------------------------------------------------------------

module brx_crc32 #(
    parameter BYTES = 8
) (
    input  wire [31:0]        crc_in,
    input  wire [8*BYTES-1:0] data,
    output wire [31:0]        crc_out
);

    // Reflected form: byte 0 is data[7:0], each byte least significant bit first
    localparam [31:0] POLYNOMIAL = 32'hedb8_8320;
    localparam        WIDTH      = 8 * BYTES;

    // -----------------------------------------------------------------------
    // Step matrix
    // -----------------------------------------------------------------------

    // One serial step per data bit, on constants only
    function [31:0] serial_crc;
        input [31:0]      start;
        input [WIDTH-1:0] bits;
        integer           bit_index;
        reg   [31:0]      crc;
        begin
            crc = start;
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                crc = {1'b0, crc[31:1]} ^ ({32{crc[0] ^ bits[bit_index]}} & POLYNOMIAL);
            end
            serial_crc = crc;
        end
    endfunction

    function [31:0] state_row;
        input [4:0]   out_bit;
        integer       in_bit;
        reg   [31:0]  column;
        begin
            for (in_bit = 0; in_bit < 32; in_bit = in_bit + 1) begin
                column            = serial_crc(32'h1 << in_bit, {WIDTH{1'b0}});
                state_row[in_bit] = column[out_bit];
            end
        end
    endfunction

    function [WIDTH-1:0] data_row;
        input [4:0]   out_bit;
        integer       in_bit;
        reg   [31:0]  column;
        begin
            for (in_bit = 0; in_bit < WIDTH; in_bit = in_bit + 1) begin
                column           = serial_crc(32'h0, {{(WIDTH-1){1'b0}}, 1'b1} << in_bit);
                data_row[in_bit] = column[out_bit];
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Output bits
    // -----------------------------------------------------------------------

    // Each output is one flat parity over its taps, so it builds as a tree
    genvar out_bit;

    generate
        for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_bit
            localparam [31:0]      STATE_TAPS = state_row(out_bit);
            localparam [WIDTH-1:0] DATA_TAPS  = data_row(out_bit);

            assign crc_out[out_bit] = ^(crc_in & STATE_TAPS) ^ ^(data & DATA_TAPS);
        end
    endgenerate

endmodule
