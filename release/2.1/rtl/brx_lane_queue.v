// ---------------------------------------------------------------------------
// brx_lane_queue.v  Four-word queue ahead of the lane FIFO
// ---------------------------------------------------------------------------

module brx_lane_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire [1:0]  push_count,
    input  wire [21:0] push_word0,
    input  wire [21:0] push_word1,
    input  wire [21:0] push_word2,
    input  wire        full,
    output wire [2:0]  free_slots,
    output wire        out_valid,
    output wire [21:0] out_data
);

    reg [21:0] entry0;
    reg [21:0] entry1;
    reg [21:0] entry2;
    reg [21:0] entry3;
    reg [1:0]  head;
    reg [2:0]  occupancy;

    wire       pop = (occupancy != 3'd0) & ~full;
    wire [1:0] tail = head + occupancy[1:0];

    assign free_slots = 3'd4 - occupancy + {2'b00, pop};
    assign out_valid = (occupancy != 3'd0);

    reg [21:0] head_word;

    always @(*) begin
        case (head)
            2'd0:    head_word = entry0;
            2'd1:    head_word = entry1;
            2'd2:    head_word = entry2;
            default: head_word = entry3;
        endcase
    end

    assign out_data = head_word;

    // ------------------------------------------------------------------
    // Entry writes, up to three in order from the tail
    // ------------------------------------------------------------------

    function [21:0] slot_word;
        input [1:0]  slot;
        input [1:0]  tail_slot;
        input [1:0]  count;
        input [21:0] current;
        input [21:0] word0;
        input [21:0] word1;
        input [21:0] word2;
        reg   [1:0]  distance;
        begin
            distance = slot - tail_slot;
            if (distance < count) begin
                case (distance)
                    2'd0:    slot_word = word0;
                    2'd1:    slot_word = word1;
                    default: slot_word = word2;
                endcase
            end else begin
                slot_word = current;
            end
        end
    endfunction

    always @(posedge clk) begin
        entry0 <= slot_word(2'd0, tail, push_count, entry0, push_word0, push_word1, push_word2);
        entry1 <= slot_word(2'd1, tail, push_count, entry1, push_word0, push_word1, push_word2);
        entry2 <= slot_word(2'd2, tail, push_count, entry2, push_word0, push_word1, push_word2);
        entry3 <= slot_word(2'd3, tail, push_count, entry3, push_word0, push_word1, push_word2);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 2'd0;
            occupancy <= 3'd0;
        end else if (flush) begin
            head <= 2'd0;
            occupancy <= 3'd0;
        end else begin
            head <= head + {1'b0, pop};
            occupancy <= occupancy - {2'b00, pop} + {1'b0, push_count};
        end
    end

endmodule
