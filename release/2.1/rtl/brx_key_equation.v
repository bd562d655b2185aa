// ---------------------------------------------------------------------------
// brx_key_equation.v  RS(255,239) key equation stage
// ---------------------------------------------------------------------------

module brx_key_equation #(
  parameter integer TAG_W = 16
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             syn_valid,
  output wire             syn_ready,
  input  wire [127:0]     syn_data,
  input  wire             syn_zero,
  input  wire [7:0]       syn_len,
  input  wire [TAG_W-1:0] syn_tag,

  output wire             kes_valid,
  input  wire             kes_ready,
  output wire [71:0]      kes_lambda,
  output wire [63:0]      kes_omega,
  output wire [3:0]       kes_degree,
  output wire             kes_zero,
  output wire             kes_fail,
  output wire [7:0]       kes_len,
  output wire [TAG_W-1:0] kes_tag
);

  // ===========================================================================
  // Iteration control
  // ===========================================================================
  // The load cycle already runs the first iteration on the incoming
  // syndromes, so sixteen iterations take sixteen cycles and the next load
  // coincides with the hand-off of the finished result.
  reg             engine_valid;
  reg             engine_last;
  reg             engine_zero;
  reg [3:0]       iteration;
  reg [7:0]       engine_len;
  reg [TAG_W-1:0] engine_tag;

  // The load decision selects the start vector for all 400 array inputs,
  // so it is kept to a few gates from flip-flops.
  wire scale_ready;
  wire engine_done = engine_valid & engine_last;
  wire handoff     = engine_done & scale_ready;

  assign syn_ready = ~engine_valid | handoff;

  wire load    = syn_valid & syn_ready;
  wire iterate = (load & ~syn_zero) | (engine_valid & ~engine_done);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
    end else if (load) begin
      engine_valid <= 1'b1;
    end else if (handoff) begin
      engine_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      engine_last <= syn_zero;
      engine_zero <= syn_zero;
      engine_len  <= syn_len;
      engine_tag  <= syn_tag;
      iteration   <= 4'd0;
    end else if (iterate) begin
      engine_last <= (iteration == 4'd14);
      iteration   <= iteration + 4'd1;
    end
  end

  // ===========================================================================
  // Reformulated inversionless Berlekamp-Massey array
  // ===========================================================================
  // The array works in the composite basis, where a multiplier is about a
  // fifth smaller. The syndromes arrive in it. Zero and one are the same in
  // both bases, so the control and the start constants are unchanged.
  genvar index;

  reg [199:0] delta;
  reg [199:0] theta;
  reg [7:0]   gamma;
  reg [5:0]   order;

  wire [199:0] start_vector  = {8'h01, 64'd0, syn_data};
  wire [207:0] current_delta = {8'h00, load ? start_vector : delta};
  wire [199:0] current_theta = load ? start_vector : theta;
  wire [7:0]   current_gamma = load ? 8'h01 : gamma;
  wire [5:0]   current_order = load ? 6'd0 : order;
  wire [7:0]   discrepancy   = current_delta[7:0];
  wire         exchange      = (|discrepancy) & ~current_order[5];

  wire [199:0] next_delta;
  wire [199:0] next_theta;

  generate
    for (index = 0; index < 25; index = index + 1) begin : g_cell
      wire [7:0] shifted_term;
      wire [7:0] theta_term;

      brx_rs_composite_mul u_shifted (
        .a       (current_gamma),
        .b       (current_delta[8*index + 8 +: 8]),
        .product (shifted_term)
      );

      brx_rs_composite_mul u_theta (
        .a       (discrepancy),
        .b       (current_theta[8*index +: 8]),
        .product (theta_term)
      );

      assign next_delta[8*index +: 8] = shifted_term ^ theta_term;
      assign next_theta[8*index +: 8] = exchange ? current_delta[8*index + 8 +: 8]
                                                 : current_theta[8*index +: 8];
    end
  endgenerate

  always @(posedge clk) begin
    if (iterate) begin
      delta <= next_delta;
      theta <= next_theta;
      gamma <= exchange ? discrepancy : current_gamma;
      order <= exchange ? ~current_order : current_order + 6'd1;
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================
  // After sixteen iterations order = 16 - 2L. A negative order means more
  // than eight errors.
  wire [3:0] engine_degree = engine_zero ? 4'd0 : 4'd8 - order[4:1];
  wire       engine_fail   = ~engine_zero & order[5];

  // Lambda is delta 8 to 16 and omega delta 0 to 7.
  wire [135:0] result;

  generate
    for (index = 0; index < 17; index = index + 1) begin : g_result
      brx_rs_from_composite u_basis (
        .composite (delta[8*index +: 8]),
        .value     (result[8*index +: 8])
      );
    end
  endgenerate

  wire             scale_valid;
  wire             buffer_ready;
  wire [71:0]      scale_lambda;
  wire [63:0]      scale_omega;
  wire [3:0]       scale_degree;
  wire             scale_zero;
  wire             scale_fail;
  wire [7:0]       scale_len;
  wire [TAG_W-1:0] scale_tag;

  brx_rs_stream_scale #(.TAG_W(TAG_W)) u_scale (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (engine_done),
    .in_ready   (scale_ready),
    .in_lambda  (result[135:64]),
    .in_omega   (result[63:0]),
    .in_degree  (engine_degree),
    .in_zero    (engine_zero),
    .in_fail    (engine_fail),
    .in_len     (engine_len),
    .in_tag     (engine_tag),
    .out_valid  (scale_valid),
    .out_ready  (buffer_ready),
    .out_lambda (scale_lambda),
    .out_omega  (scale_omega),
    .out_degree (scale_degree),
    .out_zero   (scale_zero),
    .out_fail   (scale_fail),
    .out_len    (scale_len),
    .out_tag    (scale_tag)
  );

  // ===========================================================================
  // Output buffer
  // ===========================================================================
  localparam integer ENTRY_W = 72 + 64 + 4 + 1 + 1 + 8 + TAG_W;

  wire [ENTRY_W-1:0] head_entry;

  brx_rs_buffer #(.WIDTH(ENTRY_W)) u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (scale_valid),
    .in_ready  (buffer_ready),
    .in_data   ({scale_tag, scale_len, scale_fail, scale_zero, scale_degree, scale_omega, scale_lambda}),
    .out_valid (kes_valid),
    .out_ready (kes_ready),
    .out_data  (head_entry)
  );

  assign kes_lambda = head_entry[71:0];
  assign kes_omega  = head_entry[135:72];
  assign kes_degree = head_entry[139:136];
  assign kes_zero   = head_entry[140];
  assign kes_fail   = head_entry[141];
  assign kes_len    = head_entry[149:142];
  assign kes_tag    = head_entry[ENTRY_W-1:150];

endmodule
