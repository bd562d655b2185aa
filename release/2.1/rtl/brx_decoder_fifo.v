// ---------------------------------------------------------------------------
// brx_decoder_fifo.v  Register FIFO for the decoder queues
// ---------------------------------------------------------------------------

module brx_decoder_fifo #(
    parameter WIDTH   = 8,
    parameter DEPTH   = 2,
    parameter INDEX_W = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output reg              empty,
    output reg              full
);

    localparam [INDEX_W:0] LAST_INDEX = DEPTH - 1;

    reg  [WIDTH-1:0]   entries [0:DEPTH-1];
    reg  [INDEX_W-1:0] write_index;
    reg  [INDEX_W-1:0] read_index;
    reg  [INDEX_W-1:0] write_next;
    reg  [INDEX_W-1:0] read_next;

    assign head = entries[read_index];

    // Storage
    always @(posedge clk) begin
        if (push) begin
            entries[write_index] <= push_data;
        end
    end

    // Pointers and flags
    // The flags come from pointer compares made ahead of push and pop, so
    // that both strobes only steer the last gate.
    always @(*) begin
        if ({1'b0, write_index} == LAST_INDEX) begin
            write_next = {INDEX_W{1'b0}};
        end else begin
            write_next = write_index + 1'b1;
        end
        if ({1'b0, read_index} == LAST_INDEX) begin
            read_next = {INDEX_W{1'b0}};
        end else begin
            read_next = read_index + 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= {INDEX_W{1'b0}};
            read_index  <= {INDEX_W{1'b0}};
            empty       <= 1'b1;
            full        <= 1'b0;
        end else begin
            if (push) begin
                write_index <= write_next;
            end
            if (pop) begin
                read_index <= read_next;
            end
            if (push && !pop) begin
                empty <= 1'b0;
                full  <= (write_next == read_index);
            end else if (pop && !push) begin
                full  <= 1'b0;
                empty <= (read_next == write_index);
            end
        end
    end

endmodule
