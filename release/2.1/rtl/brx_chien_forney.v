// ---------------------------------------------------------------------------
// brx_chien_forney.v  RS(255,239) Chien search and Forney stage
// ---------------------------------------------------------------------------

module brx_chien_forney #(
  parameter integer TAG_W = 16,
  parameter integer P     = 8
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             kes_valid,
  output wire             kes_ready,
  input  wire [71:0]      kes_lambda,
  input  wire [63:0]      kes_omega,
  input  wire [3:0]       kes_degree,
  input  wire             kes_zero,
  input  wire             kes_fail,
  input  wire [7:0]       kes_len,
  input  wire [TAG_W-1:0] kes_tag,

  output reg              err_valid,
  input  wire             err_ready,
  output reg              err_end,
  output reg  [4:0]       err_beat,
  output reg  [P-1:0]     err_mask,
  output reg  [8*P-1:0]   err_value,
  output reg              err_fail,
  output reg  [3:0]       err_count,
  output reg  [7:0]       err_len,
  output reg  [TAG_W-1:0] err_tag
);

  // P is 8 or 16, so a group is one or two beats.
  localparam integer LANE_BITS   = (P == 16) ? 4 : 3;
  localparam [4:0]   GROUP_BEATS = (P == 16) ? 5'd2 : 5'd1;

  function [P-1:0] lanes_through;
    input [LANE_BITS-1:0] last;
    integer               lane_index;
    begin
      for (lane_index = 0; lane_index < P; lane_index = lane_index + 1) begin
        lanes_through[lane_index] = (lane_index <= last);
      end
    end
  endfunction

  function [4:0] ones;
    input [P-1:0] bits;
    integer       lane_index;
    begin
      ones = 5'd0;
      for (lane_index = 0; lane_index < P; lane_index = lane_index + 1) begin
        ones = ones + {4'd0, bits[lane_index]};
      end
    end
  endfunction

  // Every register from the search onward moves only when the output record
  // is free or being taken.
  wire advance = ~err_valid | err_ready;

  // ===========================================================================
  // Search sequence
  // ===========================================================================
  // Slots run over the data groups, then the parity groups. The last slot,
  // or the only one for a zero or failed codeword, carries the end record.
  reg                 search_valid;
  reg                 slot_data;
  reg                 slot_end;
  reg [4:0]           groups_left;
  reg [LANE_BITS-1:0] last_lane;
  reg [4:0]           group_beat;
  reg [P-1:0]         lane_enable;
  reg [71:0]          locator;
  reg [63:0]          evaluator;
  reg [3:0]           search_degree;
  reg                 search_zero;
  reg                 search_fail;
  reg [7:0]           search_len;
  reg [TAG_W-1:0]     search_tag;

  wire take = advance & (~search_valid | slot_end);
  wire load = take & kes_valid;

  assign kes_ready = take;

  wire                 load_end_only   = kes_zero | kes_fail;
  wire [7:0]           load_last_byte  = kes_len - 8'd1;
  wire [4:0]           load_groups     = (P == 16) ? {1'b0, load_last_byte[7:4]} : load_last_byte[7:3];
  wire [LANE_BITS-1:0] load_last_lane  = load_last_byte[LANE_BITS-1:0];
  wire                 step_data       = slot_data & (groups_left != 5'd0);
  wire                 jump_to_parity  = slot_data & (groups_left == 5'd0);

  // The search moves P positions, except from the last data group, where it
  // moves only past the valid lanes so that the parity starts at index m.
  wire [LANE_BITS-1:0] shift_select = jump_to_parity ? last_lane : {LANE_BITS{1'b1}};
  wire [71:0]          shifted_locator;
  wire [63:0]          shifted_evaluator;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else if (take) begin
      search_valid <= kes_valid;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      slot_data     <= ~load_end_only;
      slot_end      <= load_end_only;
      groups_left   <= load_groups;
      last_lane     <= load_last_lane;
      group_beat    <= 5'd0;
      lane_enable   <= load_end_only ? {P{1'b0}}
                     : ((load_groups == 5'd0) ? lanes_through(load_last_lane) : {P{1'b1}});
      locator       <= kes_lambda;
      evaluator     <= kes_omega;
      search_degree <= kes_degree;
      search_zero   <= kes_zero;
      search_fail   <= kes_fail;
      search_len    <= kes_len;
      search_tag    <= kes_tag;
    end else if (advance & search_valid & ~slot_end) begin
      locator   <= shifted_locator;
      evaluator <= shifted_evaluator;
      if (step_data) begin
        groups_left <= groups_left - 5'd1;
        group_beat  <= group_beat + GROUP_BEATS;
        lane_enable <= (groups_left == 5'd1) ? lanes_through(last_lane) : {P{1'b1}};
      end else if (jump_to_parity) begin
        slot_data   <= 1'b0;
        slot_end    <= (P == 16);
        lane_enable <= {P{1'b1}};
      end else begin
        slot_end <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Lane evaluation
  // ===========================================================================
  // Term (l, k) is the coefficient moved on by l positions. Lanes 0 to P-1
  // are evaluated; lanes 1 to P also serve as the next search position.
  wire [8*P-1:0] lambda_odd;
  wire [8*P-1:0] omega_value;
  wire [P-1:0]   root;
  wire [72*P-1:0] moved_locator;
  wire [64*P-1:0] moved_evaluator;

  genvar lane;
  genvar term;
  generate
    for (lane = 0; lane <= P; lane = lane + 1) begin : g_lane
      wire [71:0] locator_term;
      wire [63:0] evaluator_term;

      assign locator_term[7:0] = locator[7:0];

      for (term = 1; term <= 8; term = term + 1) begin : g_locator
        brx_rs_alpha_mul #(.POWER(term*lane)) u_term (
          .value   (locator[8*term +: 8]),
          .product (locator_term[8*term +: 8])
        );
      end

      for (term = 0; term < 8; term = term + 1) begin : g_evaluator
        brx_rs_alpha_mul #(.POWER((term + 16)*lane)) u_term (
          .value   (evaluator[8*term +: 8]),
          .product (evaluator_term[8*term +: 8])
        );
      end

      if (lane > 0) begin : g_moved
        assign moved_locator[72*(lane - 1) +: 72]   = locator_term;
        assign moved_evaluator[64*(lane - 1) +: 64] = evaluator_term;
      end

      if (lane < P) begin : g_value
        wire [7:0] even_sum = locator_term[7:0] ^ locator_term[23:16] ^ locator_term[39:32]
                            ^ locator_term[55:48] ^ locator_term[71:64];
        wire [7:0] odd_sum  = locator_term[15:8] ^ locator_term[31:24] ^ locator_term[47:40]
                            ^ locator_term[63:56];

        assign lambda_odd[8*lane +: 8]  = odd_sum;
        assign root[lane]               = lane_enable[lane] & (even_sum == odd_sum);
        assign omega_value[8*lane +: 8] = evaluator_term[7:0] ^ evaluator_term[15:8]
                                        ^ evaluator_term[23:16] ^ evaluator_term[31:24]
                                        ^ evaluator_term[39:32] ^ evaluator_term[47:40]
                                        ^ evaluator_term[55:48] ^ evaluator_term[63:56];
      end
    end
  endgenerate

  assign shifted_locator   = moved_locator[72*shift_select +: 72];
  assign shifted_evaluator = moved_evaluator[64*shift_select +: 64];

  // ===========================================================================
  // Forney pipeline
  // ===========================================================================
  reg [8*P-1:0] omega_stage_1;
  reg [8*P-1:0] omega_stage_2;
  reg [P-1:0]   root_stage_1;
  reg [P-1:0]   root_stage_2;
  wire [8*P-1:0] error_value;

  generate
    for (lane = 0; lane < P; lane = lane + 1) begin : g_forney
      wire [7:0] inverse;
      wire [7:0] product;

      brx_gf_inv u_inverse (
        .clk     (clk),
        .enable  (advance),
        .value   (lambda_odd[8*lane +: 8]),
        .inverse (inverse)
      );

      brx_gf_mul u_value (
        .a       (omega_stage_2[8*lane +: 8]),
        .b       (inverse),
        .product (product)
      );

      assign error_value[8*lane +: 8] = product & {8{root_stage_2[lane]}};
    end
  endgenerate

  always @(posedge clk) begin
    if (advance) begin
      omega_stage_1 <= omega_value;
      omega_stage_2 <= omega_stage_1;
      root_stage_1  <= root;
      root_stage_2  <= root_stage_1;
    end
  end

  // ===========================================================================
  // Slot information and root count
  // ===========================================================================
  reg             valid_stage_1;
  reg             valid_stage_2;
  reg             data_stage_1;
  reg             data_stage_2;
  reg             end_stage_1;
  reg             end_stage_2;
  reg [4:0]       beat_stage_1;
  reg [4:0]       beat_stage_2;
  reg [3:0]       degree_stage_1;
  reg [3:0]       degree_stage_2;
  reg             zero_stage_1;
  reg             zero_stage_2;
  reg             fail_stage_1;
  reg             fail_stage_2;
  reg [7:0]       len_stage_1;
  reg [7:0]       len_stage_2;
  reg [TAG_W-1:0] tag_stage_1;
  reg [TAG_W-1:0] tag_stage_2;
  reg [3:0]       roots_so_far;
  reg             roots_overflow;
  reg [3:0]       count_stage_2;
  reg             overflow_stage_2;

  wire [5:0] roots_total = {2'd0, roots_so_far} + {1'b0, ones(root_stage_1)};
  wire       overflow    = roots_overflow | (roots_total[5:4] != 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage_1 <= 1'b0;
      valid_stage_2 <= 1'b0;
    end else if (advance) begin
      valid_stage_1 <= search_valid;
      valid_stage_2 <= valid_stage_1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roots_so_far   <= 4'd0;
      roots_overflow <= 1'b0;
    end else if (advance & valid_stage_1) begin
      roots_so_far   <= end_stage_1 ? 4'd0 : roots_total[3:0];
      roots_overflow <= ~end_stage_1 & overflow;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      data_stage_1     <= slot_data;
      end_stage_1      <= slot_end;
      beat_stage_1     <= group_beat;
      degree_stage_1   <= search_degree;
      zero_stage_1     <= search_zero;
      fail_stage_1     <= search_fail;
      len_stage_1      <= search_len;
      tag_stage_1      <= search_tag;
      data_stage_2     <= data_stage_1;
      end_stage_2      <= end_stage_1;
      beat_stage_2     <= beat_stage_1;
      degree_stage_2   <= degree_stage_1;
      zero_stage_2     <= zero_stage_1;
      fail_stage_2     <= fail_stage_1;
      len_stage_2      <= len_stage_1;
      tag_stage_2      <= tag_stage_1;
      count_stage_2    <= roots_total[3:0];
      overflow_stage_2 <= overflow;
    end
  end

  // ===========================================================================
  // Output record
  // ===========================================================================
  wire beat_record = valid_stage_2 & data_stage_2 & (|root_stage_2);
  wire end_record  = valid_stage_2 & end_stage_2;
  wire count_wrong = overflow_stage_2 | (count_stage_2 != degree_stage_2);
  wire fail_result = fail_stage_2 | (~zero_stage_2 & count_wrong);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else if (advance) begin
      err_valid <= beat_record | end_record;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      err_end   <= end_stage_2;
      err_beat  <= beat_stage_2;
      err_mask  <= root_stage_2;
      err_value <= error_value;
      err_fail  <= fail_result;
      err_count <= fail_result ? 4'd0 : count_stage_2;
      err_len   <= len_stage_2;
      err_tag   <= tag_stage_2;
    end
  end

endmodule
