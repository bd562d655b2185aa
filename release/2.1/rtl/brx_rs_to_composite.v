// ---------------------------------------------------------------------------
// brx_rs_to_composite.v  Basis change into GF((2^4)^2)
// ---------------------------------------------------------------------------

module brx_rs_to_composite (
  input  wire [7:0] value,
  output wire [7:0] composite
);

  // GF(16) is built on x^4 + x + 1 and the extension on y^2 + y + 15, with
  // alpha mapped to 0x2B. Of all roots and extension constants this pair
  // gives the fewest XOR terms in both directions. Each row lists the input
  // bits that add into one output bit.
  assign composite[7] = ^(value & 8'h20);
  assign composite[6] = ^(value & 8'h64);
  assign composite[5] = ^(value & 8'h1a);
  assign composite[4] = ^(value & 8'h90);
  assign composite[3] = ^(value & 8'h42);
  assign composite[2] = ^(value & 8'h80);
  assign composite[1] = ^(value & 8'h92);
  assign composite[0] = ^(value & 8'h2b);

endmodule
