// ---------------------------------------------------------------------------
// brx_gf_inv.v  Two-stage composite-field GF(2^8) inverter
// ---------------------------------------------------------------------------

module brx_gf_inv (
  input  wire       clk,
  input  wire       enable,
  input  wire [7:0] value,
  output reg  [7:0] inverse
);

  // The GF(16) arithmetic below matches the basis of brx_rs_to_composite:
  // x^4 + x + 1 for the nibbles and y^2 + y + 15 for the extension.

  // -- GF(16) arithmetic ------------------------------------------------------
  function [3:0] nibble_mul;
    input [3:0] a;
    input [3:0] b;
    reg   [6:0] wide;
    integer     i;
    begin
      wide = 7'd0;
      for (i = 0; i < 4; i = i + 1) begin
        wide = wide ^ ({3'd0, a & {4{b[i]}}} << i);
      end
      for (i = 6; i >= 4; i = i - 1) begin
        wide[i - 3] = wide[i - 3] ^ wide[i];
        wide[i - 4] = wide[i - 4] ^ wide[i];
      end
      nibble_mul = wide[3:0];
    end
  endfunction

  function [3:0] nibble_inv;
    input [3:0] a;
    begin
      case (a)
        4'h0:    nibble_inv = 4'h0;
        4'h1:    nibble_inv = 4'h1;
        4'h2:    nibble_inv = 4'h9;
        4'h3:    nibble_inv = 4'he;
        4'h4:    nibble_inv = 4'hd;
        4'h5:    nibble_inv = 4'hb;
        4'h6:    nibble_inv = 4'h7;
        4'h7:    nibble_inv = 4'h6;
        4'h8:    nibble_inv = 4'hf;
        4'h9:    nibble_inv = 4'h2;
        4'ha:    nibble_inv = 4'hc;
        4'hb:    nibble_inv = 4'h5;
        4'hc:    nibble_inv = 4'ha;
        4'hd:    nibble_inv = 4'h4;
        4'he:    nibble_inv = 4'h3;
        default: nibble_inv = 4'h8;
      endcase
    end
  endfunction

  // -- Stage 1: norm ----------------------------------------------------------
  wire [7:0] composite;

  brx_rs_to_composite u_to_composite (
    .value     (value),
    .composite (composite)
  );

  wire [3:0] high      = composite[7:4];
  wire [3:0] low       = composite[3:0];
  wire [3:0] high_term = nibble_mul(nibble_mul(high, high), 4'hf);
  wire [3:0] norm      = high_term ^ nibble_mul(high, low) ^ nibble_mul(low, low);

  reg [3:0] norm_held;
  reg [3:0] high_held;
  reg [3:0] sum_held;

  always @(posedge clk) begin
    if (enable) begin
      norm_held <= norm;
      high_held <= high;
      sum_held  <= high ^ low;
    end
  end

  // -- Stage 2: inverse -------------------------------------------------------
  wire [3:0] norm_inverse = nibble_inv(norm_held);
  wire [3:0] inverse_high = nibble_mul(high_held, norm_inverse);
  wire [3:0] inverse_low  = nibble_mul(sum_held, norm_inverse);

  wire [7:0] inverse_value;

  brx_rs_from_composite u_from_composite (
    .composite ({inverse_high, inverse_low}),
    .value     (inverse_value)
  );

  always @(posedge clk) begin
    if (enable) begin
      inverse <= inverse_value;
    end
  end

endmodule
