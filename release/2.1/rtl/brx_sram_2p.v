// ---------------------------------------------------------------------------
// brx_sram_2p.v  Two-port SRAM wrapper with read capture
// ---------------------------------------------------------------------------

module brx_sram_2p (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [8:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [8:0]  read_addr,
    output reg  [31:0] read_data
);

    wire [31:0] unused_dout0;
    wire [31:0] macro_dout1;

    // Port 0 writes only, so its chip select follows the write enable.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (write_clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (unused_dout0),
        .clk1   (read_clk),
        .csb1   (~read_enable),
        .addr1  (read_addr),
        .dout1  (macro_dout1)
    );

    // Read data leaves the macro after the falling edge; capture at the pins
    always @(posedge read_clk) begin
        read_data <= macro_dout1;
    end

endmodule
