// ---------------------------------------------------------------------------
// brx_rs_alpha_mul.v  Multiplier by a constant power of alpha
// ---------------------------------------------------------------------------

module brx_rs_alpha_mul #(
  parameter integer POWER = 1
) (
  input  wire [7:0] value,
  output reg  [7:0] product
);

  // -- Column table -----------------------------------------------------------
  function [7:0] times_alpha;
    input [7:0] x;
    begin
      times_alpha = {x[6:0], 1'b0} ^ (x[7] ? 8'h1d : 8'h00);
    end
  endfunction

  function [63:0] power_columns;
    input integer power;
    integer       step;
    integer       column;
    reg [7:0]     x;
    begin
      x = 8'h01;
      for (step = 0; step < power % 255; step = step + 1) begin
        x = times_alpha(x);
      end
      for (column = 0; column < 8; column = column + 1) begin
        power_columns[8*column +: 8] = x;
        x = times_alpha(x);
      end
    end
  endfunction

  localparam [63:0] COLUMNS = power_columns(POWER);

  // -- Linear map -------------------------------------------------------------
  integer column;

  always @(*) begin
    product = 8'h00;
    for (column = 0; column < 8; column = column + 1) begin
      product = product ^ (COLUMNS[8*column +: 8] & {8{value[column]}});
    end
  end

endmodule
