// ---------------------------------------------------------------------------
// brx_rs_stream_scale.v  Locator scaling to stream positions
// ---------------------------------------------------------------------------

module brx_rs_stream_scale #(
  parameter integer TAG_W = 16
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             in_valid,
  output wire             in_ready,
  input  wire [71:0]      in_lambda,
  input  wire [63:0]      in_omega,
  input  wire [3:0]       in_degree,
  input  wire             in_zero,
  input  wire             in_fail,
  input  wire [7:0]       in_len,
  input  wire [TAG_W-1:0] in_tag,

  output wire             out_valid,
  input  wire             out_ready,
  output reg  [71:0]      out_lambda,
  output reg  [63:0]      out_omega,
  output reg  [3:0]       out_degree,
  output reg              out_zero,
  output reg              out_fail,
  output reg  [7:0]       out_len,
  output reg  [TAG_W-1:0] out_tag
);

  // With beta = alpha^-(m+15), the position of the first data byte, the
  // coefficients become lambda_k * beta^k and omega_i * beta^(i+16). The
  // search then starts at stream index 0 for every length, and omega already
  // carries the X^-16 factor that this Berlekamp-Massey form needs.

  // ===========================================================================
  // Constant tables
  // ===========================================================================
  function [7:0] over_alpha;
    input [7:0] x;
    begin
      over_alpha = x[0] ? ({1'b0, x[7:1]} ^ 8'h8e) : {1'b0, x[7:1]};
    end
  endfunction

  function [7:0] times_alpha;
    input [7:0] x;
    begin
      times_alpha = {x[6:0], 1'b0} ^ (x[7] ? 8'h1d : 8'h00);
    end
  endfunction

  // Entry m holds alpha^(240 - m).
  function [2047:0] start_table;
    input integer unused;
    integer       entry;
    integer       step;
    reg [7:0]     x;
    begin
      x = 8'h01;
      for (step = 0; step < 240; step = step + 1) begin
        x = times_alpha(x);
      end
      for (entry = 0; entry < 256; entry = entry + 1) begin
        start_table[8*entry +: 8] = x;
        x = over_alpha(x);
      end
    end
  endfunction

  // Column i holds alpha^(16 i), the image of bit i under x -> x^16.
  function [63:0] sixteenth_columns;
    input integer unused;
    integer       column;
    integer       step;
    reg [7:0]     x;
    begin
      x = 8'h01;
      for (column = 0; column < 8; column = column + 1) begin
        sixteenth_columns[8*column +: 8] = x;
        for (step = 0; step < 16; step = step + 1) begin
          x = times_alpha(x);
        end
      end
    end
  endfunction

  localparam [2047:0] START_TABLE     = start_table(0);
  localparam [63:0]   SIXTEENTH_TABLE = sixteenth_columns(0);

  // ===========================================================================
  // Start powers
  // ===========================================================================
  wire [7:0] start_beta = START_TABLE[8*in_len +: 8];
  reg  [7:0] start_sixteenth;
  integer    column;

  always @(*) begin
    start_sixteenth = 8'h00;
    for (column = 0; column < 8; column = column + 1) begin
      start_sixteenth = start_sixteenth ^ (SIXTEENTH_TABLE[8*column +: 8] & {8{start_beta[column]}});
    end
  end

  // ===========================================================================
  // Scaling sequence
  // ===========================================================================
  // One lambda and one omega coefficient are scaled per cycle while both
  // vectors rotate, so eight cycles return them scaled and in order.
  reg       holding;
  reg [3:0] steps_left;
  reg [7:0] beta;
  reg [7:0] lambda_power;
  reg [7:0] omega_power;

  wire [7:0] lambda_scaled;
  wire [7:0] omega_scaled;
  wire [7:0] lambda_power_next;
  wire [7:0] omega_power_next;

  // A new codeword waits until the previous one has left, so that the
  // acceptance seen by the key equation array comes straight from a flip-flop.
  assign out_valid = holding & (steps_left == 4'd0);
  assign in_ready  = ~holding;

  wire accept  = in_valid & in_ready;
  wire scaling = holding & (steps_left != 4'd0);

  brx_gf_mul u_lambda_scale (
    .a       (out_lambda[15:8]),
    .b       (lambda_power),
    .product (lambda_scaled)
  );

  brx_gf_mul u_omega_scale (
    .a       (out_omega[7:0]),
    .b       (omega_power),
    .product (omega_scaled)
  );

  brx_gf_mul u_lambda_power (
    .a       (lambda_power),
    .b       (beta),
    .product (lambda_power_next)
  );

  brx_gf_mul u_omega_power (
    .a       (omega_power),
    .b       (beta),
    .product (omega_power_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding    <= 1'b0;
      steps_left <= 4'd0;
    end else if (accept) begin
      holding    <= 1'b1;
      steps_left <= (in_zero | in_fail) ? 4'd0 : 4'd8;
    end else if (scaling) begin
      steps_left <= steps_left - 4'd1;
    end else if (out_ready) begin
      holding <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      out_lambda   <= in_lambda;
      out_omega    <= in_omega;
      out_degree   <= in_degree;
      out_zero     <= in_zero;
      out_fail     <= in_fail;
      out_len      <= in_len;
      out_tag      <= in_tag;
      beta         <= start_beta;
      lambda_power <= start_beta;
      omega_power  <= start_sixteenth;
    end else if (scaling) begin
      out_lambda   <= {lambda_scaled, out_lambda[71:16], out_lambda[7:0]};
      out_omega    <= {omega_scaled, out_omega[63:8]};
      lambda_power <= lambda_power_next;
      omega_power  <= omega_power_next;
    end
  end

endmodule
