// ---------------------------------------------------------------------------
// brx_8b10b_decode.v  8b/10b decoder for one code group
// ---------------------------------------------------------------------------

module brx_8b10b_decode (
    input  wire [9:0] code,
    input  wire       rd_in,
    output wire [7:0] data,
    output wire       control,
    output wire       code_error,
    output wire       rd_out
);

    wire [5:0] block6 = code[9:4];
    wire [3:0] block4 = code[3:0];

    // ------------------------------------------------------------------
    // 5b/6b sub-block
    // ------------------------------------------------------------------

    // Each entry holds EDCBA, then validity for RD- and RD+
    reg [6:0] entry6;

    always @(*) begin
        case (block6)
            6'b100111: entry6 = {5'd0, 1'b1, 1'b0};
            6'b011000: entry6 = {5'd0, 1'b0, 1'b1};
            6'b011101: entry6 = {5'd1, 1'b1, 1'b0};
            6'b100010: entry6 = {5'd1, 1'b0, 1'b1};
            6'b101101: entry6 = {5'd2, 1'b1, 1'b0};
            6'b010010: entry6 = {5'd2, 1'b0, 1'b1};
            6'b110001: entry6 = {5'd3, 1'b1, 1'b1};
            6'b110101: entry6 = {5'd4, 1'b1, 1'b0};
            6'b001010: entry6 = {5'd4, 1'b0, 1'b1};
            6'b101001: entry6 = {5'd5, 1'b1, 1'b1};
            6'b011001: entry6 = {5'd6, 1'b1, 1'b1};
            6'b111000: entry6 = {5'd7, 1'b1, 1'b0};
            6'b000111: entry6 = {5'd7, 1'b0, 1'b1};
            6'b111001: entry6 = {5'd8, 1'b1, 1'b0};
            6'b000110: entry6 = {5'd8, 1'b0, 1'b1};
            6'b100101: entry6 = {5'd9, 1'b1, 1'b1};
            6'b010101: entry6 = {5'd10, 1'b1, 1'b1};
            6'b110100: entry6 = {5'd11, 1'b1, 1'b1};
            6'b001101: entry6 = {5'd12, 1'b1, 1'b1};
            6'b101100: entry6 = {5'd13, 1'b1, 1'b1};
            6'b011100: entry6 = {5'd14, 1'b1, 1'b1};
            6'b010111: entry6 = {5'd15, 1'b1, 1'b0};
            6'b101000: entry6 = {5'd15, 1'b0, 1'b1};
            6'b011011: entry6 = {5'd16, 1'b1, 1'b0};
            6'b100100: entry6 = {5'd16, 1'b0, 1'b1};
            6'b100011: entry6 = {5'd17, 1'b1, 1'b1};
            6'b010011: entry6 = {5'd18, 1'b1, 1'b1};
            6'b110010: entry6 = {5'd19, 1'b1, 1'b1};
            6'b001011: entry6 = {5'd20, 1'b1, 1'b1};
            6'b101010: entry6 = {5'd21, 1'b1, 1'b1};
            6'b011010: entry6 = {5'd22, 1'b1, 1'b1};
            6'b111010: entry6 = {5'd23, 1'b1, 1'b0};
            6'b000101: entry6 = {5'd23, 1'b0, 1'b1};
            6'b110011: entry6 = {5'd24, 1'b1, 1'b0};
            6'b001100: entry6 = {5'd24, 1'b0, 1'b1};
            6'b100110: entry6 = {5'd25, 1'b1, 1'b1};
            6'b010110: entry6 = {5'd26, 1'b1, 1'b1};
            6'b110110: entry6 = {5'd27, 1'b1, 1'b0};
            6'b001001: entry6 = {5'd27, 1'b0, 1'b1};
            6'b001110: entry6 = {5'd28, 1'b1, 1'b1};
            6'b001111: entry6 = {5'd28, 1'b1, 1'b0};
            6'b110000: entry6 = {5'd28, 1'b0, 1'b1};
            6'b101110: entry6 = {5'd29, 1'b1, 1'b0};
            6'b010001: entry6 = {5'd29, 1'b0, 1'b1};
            6'b011110: entry6 = {5'd30, 1'b1, 1'b0};
            6'b100001: entry6 = {5'd30, 1'b0, 1'b1};
            6'b101011: entry6 = {5'd31, 1'b1, 1'b0};
            6'b010100: entry6 = {5'd31, 1'b0, 1'b1};
            default:   entry6 = 7'd0;
        endcase
    end

    wire [4:0] low_bits = entry6[6:2];
    wire       valid6_negative = entry6[1];
    wire       valid6_positive = entry6[0];

    // K28 takes its own 6-bit patterns
    wire k28_negative = (block6 == 6'b001111);
    wire k28_positive = (block6 == 6'b110000);
    wire k28 = k28_negative | k28_positive;

    // Disparity after the 6-bit sub-block
    wire [2:0] ones6 = {2'b00, block6[5]} + {2'b00, block6[4]} + {2'b00, block6[3]}
                     + {2'b00, block6[2]} + {2'b00, block6[1]} + {2'b00, block6[0]};
    reg rd_middle;

    always @(*) begin
        case (block6)
            6'b000111: rd_middle = 1'b1;
            6'b111000: rd_middle = 1'b0;
            default: begin
                case (ones6)
                    3'd0, 3'd1, 3'd2: rd_middle = 1'b0;
                    3'd3:             rd_middle = rd_in;
                    default:          rd_middle = 1'b1;
                endcase
            end
        endcase
    end

    // ------------------------------------------------------------------
    // 3b/4b sub-block
    // ------------------------------------------------------------------

    // Each entry holds HGF, validity for RD- and RD+, then the P7, A7 and
    // balanced marks
    reg [7:0] entry4;

    always @(*) begin
        case (block4)
            4'b1011: entry4 = {3'd0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
            4'b0100: entry4 = {3'd0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
            4'b1001: entry4 = {3'd1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
            4'b0101: entry4 = {3'd2, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
            4'b1100: entry4 = {3'd3, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
            4'b0011: entry4 = {3'd3, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
            4'b1101: entry4 = {3'd4, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
            4'b0010: entry4 = {3'd4, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
            4'b1010: entry4 = {3'd5, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
            4'b0110: entry4 = {3'd6, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
            4'b1110: entry4 = {3'd7, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
            4'b0001: entry4 = {3'd7, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
            4'b0111: entry4 = {3'd7, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
            4'b1000: entry4 = {3'd7, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
            default: entry4 = 8'd0;
        endcase
    end

    wire [2:0] high_bits = entry4[7:5];
    wire       valid4_negative = entry4[4];
    wire       valid4_positive = entry4[3];
    wire       primary7 = entry4[2];
    wire       alternate7 = entry4[1];
    wire       balanced4 = entry4[0];

    // Disparity after the 4-bit sub-block
    wire [2:0] ones4 = {2'b00, block4[3]} + {2'b00, block4[2]} + {2'b00, block4[1]} + {2'b00, block4[0]};
    reg rd_end;

    always @(*) begin
        case (block4)
            4'b0011: rd_end = 1'b1;
            4'b1100: rd_end = 1'b0;
            default: begin
                case (ones4)
                    3'd0, 3'd1: rd_end = 1'b0;
                    3'd2:       rd_end = rd_middle;
                    default:    rd_end = 1'b1;
                endcase
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Code group checks
    // ------------------------------------------------------------------

    wire valid6 = rd_in ? valid6_positive : valid6_negative;
    wire valid4 = rd_middle ? valid4_positive : valid4_negative;

    // Choice of A7 and P7
    wire alternate_negative = (low_bits == 5'd17) | (low_bits == 5'd18) | (low_bits == 5'd20);
    wire alternate_positive = (low_bits == 5'd11) | (low_bits == 5'd13) | (low_bits == 5'd14);
    wire alternate_due = rd_middle ? alternate_positive : alternate_negative;
    wire special7 = (low_bits == 5'd23) | (low_bits == 5'd27) | (low_bits == 5'd29) | (low_bits == 5'd30);

    wire k28_valid = valid4 & ~primary7;
    wire other_valid = alternate7 ? (alternate_due | special7) : (primary7 ? ~alternate_due : 1'b1);
    wire group_valid = valid6 & valid4 & (k28 ? k28_valid : other_valid);

    // K28 after 110000 inverts the balanced 3b/4b codes
    wire [2:0] k28_high = (k28_positive & balanced4) ? ~high_bits : high_bits;

    assign control = k28 | (alternate7 & special7);
    assign data = {(k28 ? k28_high : high_bits), low_bits};
    assign code_error = ~group_valid;
    assign rd_out = rd_end;

endmodule
