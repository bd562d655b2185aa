// ---------------------------------------------------------------------------
// brx_gf_mul.v  GF(2^8) multiplier
// ---------------------------------------------------------------------------

module brx_gf_mul (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output reg  [7:0] product
);

  reg [14:0] wide;
  integer    i;
  integer    j;

  always @(*) begin
    wide = 15'd0;

    // -- Carry-less product -------------------------------------------------
    for (i = 0; i < 8; i = i + 1) begin
      for (j = 0; j < 8; j = j + 1) begin
        wide[i + j] = wide[i + j] ^ (a[i] & b[j]);
      end
    end

    // -- Reduction by x^8 + x^4 + x^3 + x^2 + 1 ------------------------------
    for (i = 14; i >= 8; i = i - 1) begin
      wide[i - 4] = wide[i - 4] ^ wide[i];
      wide[i - 5] = wide[i - 5] ^ wide[i];
      wide[i - 6] = wide[i - 6] ^ wide[i];
      wide[i - 8] = wide[i - 8] ^ wide[i];
    end

    product = wide[7:0];
  end

endmodule
