// ---------------------------------------------------------------------------
// brx_syndrome.v  RS(255,239) syndrome stage
// ---------------------------------------------------------------------------

module brx_syndrome #(
  parameter integer TAG_W = 16
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             cw_start,
  output wire             cw_ready,

  input  wire             beat_valid,
  input  wire [63:0]      beat_data,
  input  wire [3:0]       beat_count,
  input  wire             beat_first,
  input  wire             beat_last,
  input  wire [7:0]       beat_len,
  input  wire [TAG_W-1:0] beat_tag,

  output wire             syn_valid,
  input  wire             syn_ready,
  output wire [127:0]     syn_data,
  output wire             syn_zero,
  output wire [7:0]       syn_len,
  output wire [TAG_W-1:0] syn_tag
);

  // ===========================================================================
  // Beat capture
  // ===========================================================================
  reg             held_valid;
  reg [63:0]      held_data;
  reg [3:0]       held_count;
  reg             held_first;
  reg             held_last;
  reg [7:0]       held_len;
  reg [TAG_W-1:0] held_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= beat_valid;
    end
  end

  always @(posedge clk) begin
    if (beat_valid) begin
      held_data  <= beat_data;
      held_count <= beat_count;
      held_first <= beat_first;
      held_last  <= beat_last;
      held_len   <= beat_len;
      held_tag   <= beat_tag;
    end
  end

  // ===========================================================================
  // Lane alignment
  // ===========================================================================
  // Data beats are rotated so that the codeword appears preceded by
  // (-m mod 8) zero bytes. The partial last data beat then ends on a beat
  // boundary, the parity beats need no shift, and every beat takes the same
  // Horner step.
  reg        aligning;
  reg [2:0]  codeword_shift;
  reg [63:0] previous_rotated;

  wire [2:0]   first_shift = 3'd0 - held_len[2:0];
  wire [2:0]   shift       = held_first ? first_shift : (aligning ? codeword_shift : 3'd0);
  wire [3:0]   rotate_base = 4'd8 - {1'b0, shift};
  wire [127:0] doubled     = {held_data, held_data};
  wire [63:0]  rotated     = doubled[8*rotate_base +: 64];
  wire [63:0]  aligned;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_align
      wire from_previous = (lane < shift);

      assign aligned[8*lane +: 8] = from_previous ? (held_first ? 8'h00 : previous_rotated[8*lane +: 8])
                                                  : rotated[8*lane +: 8];
    end
  endgenerate

  always @(posedge clk) begin
    if (held_valid) begin
      previous_rotated <= rotated;
    end
    if (held_valid & held_first) begin
      codeword_shift <= first_shift;
    end
  end

  // A partial beat is always the last data beat, so alignment stops there.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligning <= 1'b0;
    end else if (held_valid) begin
      aligning <= (held_first | aligning) & (held_count == 4'd8);
    end
  end

  // ===========================================================================
  // Aligned beat
  // ===========================================================================
  // The rotation and the Horner step would not fit one cycle together, so
  // the aligned beat is registered between them.
  reg             step_valid;
  reg [63:0]      step_data;
  reg             step_first;
  reg             step_last;
  reg [7:0]       step_len;
  reg [TAG_W-1:0] step_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= held_valid;
    end
  end

  always @(posedge clk) begin
    if (held_valid) begin
      step_data  <= aligned;
      step_first <= held_first;
      step_last  <= held_last;
      step_len   <= held_len;
      step_tag   <= held_tag;
    end
  end

  // ===========================================================================
  // Horner accumulation
  // ===========================================================================
  reg [127:0] syndrome;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_syndrome
      wire [7:0] carried;
      wire [7:0] lane_term [0:7];
      wire [7:0] beat_sum;

      brx_rs_alpha_mul #(.POWER(8*index)) u_carry (
        .value   (step_first ? 8'h00 : syndrome[8*index +: 8]),
        .product (carried)
      );

      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        brx_rs_alpha_mul #(.POWER(index*(7 - lane))) u_term (
          .value   (step_data[8*lane +: 8]),
          .product (lane_term[lane])
        );
      end

      assign beat_sum = lane_term[0] ^ lane_term[1] ^ lane_term[2] ^ lane_term[3]
                      ^ lane_term[4] ^ lane_term[5] ^ lane_term[6] ^ lane_term[7];

      always @(posedge clk) begin
        if (step_valid) begin
          syndrome[8*index +: 8] <= carried ^ beat_sum;
        end
      end
    end
  endgenerate

  // ===========================================================================
  // Result hand-off
  // ===========================================================================
  reg             result_pending;
  reg [7:0]       codeword_len;
  reg [TAG_W-1:0] codeword_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else begin
      result_pending <= step_valid & step_last;
    end
  end

  always @(posedge clk) begin
    if (step_valid & step_first) begin
      codeword_len <= step_len;
      codeword_tag <= step_tag;
    end
  end

  // Syndromes leave in the composite basis of the key equation stage, so
  // that the basis change stays off that stage's first iteration.
  wire [127:0] syndrome_composite;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_result
      brx_rs_to_composite u_basis (
        .value     (syndrome[8*index +: 8]),
        .composite (syndrome_composite[8*index +: 8])
      );
    end
  endgenerate

  localparam integer ENTRY_W = 128 + 1 + 8 + TAG_W;

  wire [ENTRY_W-1:0] result_entry = {codeword_tag, codeword_len, ~|syndrome, syndrome_composite};
  wire [ENTRY_W-1:0] head_entry;
  wire               result_room;

  brx_rs_buffer #(.WIDTH(ENTRY_W)) u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (result_pending),
    .in_ready  (result_room),
    .in_data   (result_entry),
    .out_valid (syn_valid),
    .out_ready (syn_ready),
    .out_data  (head_entry)
  );

  assign syn_data = head_entry[127:0];
  assign syn_zero = head_entry[128];
  assign syn_len  = head_entry[136:129];
  assign syn_tag  = head_entry[ENTRY_W-1:137];

  // ===========================================================================
  // Codeword admission
  // ===========================================================================
  // Codewords in flight and results held together never exceed the two
  // result entries, so a result always finds room and beats are never
  // stalled.
  reg [1:0] in_flight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, cw_start} - {1'b0, result_pending};
    end
  end

  assign cw_ready = (in_flight == 2'd0) ? result_room
                  : (in_flight == 2'd1) ? ~syn_valid
                  : 1'b0;

endmodule
