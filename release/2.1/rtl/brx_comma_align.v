// ---------------------------------------------------------------------------
// brx_comma_align.v  Comma search and code group pair alignment
// ---------------------------------------------------------------------------

module brx_comma_align (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [19:0] word,
    input  wire        word_valid,
    input  wire        held,
    input  wire        freeze,
    output reg  [19:0] pair,
    output reg         pair_valid,
    output wire        pair_whole,
    output wire        busy
);

    reg [19:0] previous_word;
    reg        previous_valid;

    // Bit 39 is the earliest bit on the line
    wire [39:0] stream = {previous_word, word};

    // ------------------------------------------------------------------
    // Comma search at every offset of the older word
    // ------------------------------------------------------------------

    reg [19:0] comma_hits;
    reg [4:0]  first_hit;
    integer    offset_index;

    always @(*) begin
        for (offset_index = 0; offset_index < 20; offset_index = offset_index + 1) begin
            comma_hits[offset_index] = (stream[39 - offset_index -: 7] == 7'b0011111)
                                     | (stream[39 - offset_index -: 7] == 7'b1100000);
        end
    end

    always @(*) begin
        first_hit = 5'd0;
        for (offset_index = 19; offset_index >= 0; offset_index = offset_index - 1) begin
            if (comma_hits[offset_index]) begin
                first_hit = offset_index[4:0];
            end
        end
    end

    reg [39:1] search_window;
    reg        search_valid;
    reg        search_older_valid;
    reg        comma_found;
    reg [4:0]  comma_offset;

    always @(posedge clk) begin
        previous_word <= word;
        search_window <= stream[39:1];
        comma_offset <= first_hit;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_valid <= 1'b0;
            search_valid <= 1'b0;
            search_older_valid <= 1'b0;
            comma_found <= 1'b0;
        end else begin
            previous_valid <= word_valid & ~held;
            search_valid <= word_valid & previous_valid & ~held;
            search_older_valid <= previous_valid & ~held;
            comma_found <= |comma_hits;
        end
    end

    // ------------------------------------------------------------------
    // Alignment
    // ------------------------------------------------------------------

    reg [4:0] offset;
    reg       aligned;

    // The first code group from a given offset of the window
    function [9:0] cut_first;
        input [39:1] window;
        input [4:0]  start;
        integer      index;
        begin
            cut_first = 10'd0;
            for (index = 0; index < 20; index = index + 1) begin
                if (start == index[4:0]) begin
                    cut_first = window[39 - index -: 10];
                end
            end
        end
    endfunction

    // The code group pair from a given offset of the window
    function [19:0] cut;
        input [39:1] window;
        input [4:0]  start;
        integer      index;
        begin
            cut = 20'd0;
            for (index = 0; index < 20; index = index + 1) begin
                if (start == index[4:0]) begin
                    cut = window[39 - index -: 20];
                end
            end
        end
    endfunction

    // A /S/ first in the pair at the held offset keeps that offset, since a
    // code error in its first data byte can form a comma in the same window
    wire [9:0] held_first = cut_first(search_window, offset);
    wire       start_here = aligned & ((held_first == 10'b1101101000) | (held_first == 10'b0010010111));

    // The comma's own window is cut at the new offset, so the K28.5 comes first in its pair
    wire       realign = search_valid & comma_found & ~freeze & ~start_here;
    wire [4:0] cut_offset = realign ? comma_offset : offset;

    // At offsets 0 to 10 the first code group lies in the older word alone,
    // so it is passed when signal detect falls before the newer word
    wire       first_complete = search_valid | (search_older_valid & (cut_offset <= 5'd10));

    always @(posedge clk) begin
        pair <= cut(search_window, cut_offset);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 5'd0;
            aligned <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            if (realign) begin
                offset <= comma_offset;
            end
            aligned <= search_older_valid & ~held & (aligned | realign);
            pair_valid <= first_complete & ~held & (aligned | realign);
        end
    end

    // The newer word of the pair on the output is now the older word of the
    // search, so search_older_valid tells whether the second group came whole
    assign pair_whole = search_older_valid | (offset == 5'd0);

    assign busy = previous_valid | search_older_valid | pair_valid;

endmodule
