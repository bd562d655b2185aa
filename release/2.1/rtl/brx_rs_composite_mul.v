// ---------------------------------------------------------------------------
// brx_rs_composite_mul.v  GF((2^4)^2) multiplier
// ---------------------------------------------------------------------------

module brx_rs_composite_mul (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output wire [7:0] product
);

  function [3:0] nibble_mul;
    input [3:0] x;
    input [3:0] y;
    reg   [6:0] wide;
    integer     i;
    begin
      wide = 7'd0;
      for (i = 0; i < 4; i = i + 1) begin
        wide = wide ^ ({3'd0, x & {4{y[i]}}} << i);
      end
      for (i = 6; i >= 4; i = i - 1) begin
        wide[i - 3] = wide[i - 3] ^ wide[i];
        wide[i - 4] = wide[i - 4] ^ wide[i];
      end
      nibble_mul = wide[3:0];
    end
  endfunction

  // Three nibble products, with y^2 = y + 15
  wire [3:0] high_product  = nibble_mul(a[7:4], b[7:4]);
  wire [3:0] low_product   = nibble_mul(a[3:0], b[3:0]);
  wire [3:0] cross_product = nibble_mul(a[7:4] ^ a[3:0], b[7:4] ^ b[3:0]);

  assign product[7:4] = cross_product ^ low_product;
  assign product[3:0] = nibble_mul(high_product, 4'hf) ^ low_product;

endmodule
