// ---------------------------------------------------------------------------
// brx_rs_from_composite.v  Basis change out of GF((2^4)^2)
// ---------------------------------------------------------------------------

module brx_rs_from_composite (
  input  wire [7:0] composite,
  output wire [7:0] value
);

  assign value[7] = ^(composite & 8'h04);
  assign value[6] = ^(composite & 8'h1a);
  assign value[5] = ^(composite & 8'h80);
  assign value[4] = ^(composite & 8'h14);
  assign value[3] = ^(composite & 8'h26);
  assign value[2] = ^(composite & 8'hda);
  assign value[1] = ^(composite & 8'h12);
  assign value[0] = ^(composite & 8'hb5);

endmodule
