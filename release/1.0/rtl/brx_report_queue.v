// ---------------------------------------------------------------------------
// brx_report_queue.v  Eight-record DBA queue
// ---------------------------------------------------------------------------

module brx_report_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [47:0] push_data,
    output reg         dropped,
    output wire        dba_valid,
    input  wire        dba_ready,
    output wire [47:0] dba_data
);

    reg [47:0] records [0:7];
    reg [2:0]  read_pointer;
    reg [2:0]  write_pointer;
    reg [3:0]  count;

    wire pop   = dba_valid & dba_ready;
    wire full  = count[3];
    wire store = push & (~full | pop);

    // -----------------------------------------------------------------------
    // Pointers and fill level
    // -----------------------------------------------------------------------

    // A record finding the queue full is dropped, unless one leaves in the
    // same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= 3'd0;
            write_pointer <= 3'd0;
            count         <= 4'd0;
            dropped       <= 1'b0;
        end else begin
            dropped <= push & ~store;
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (store) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (store && !pop) begin
                count <= count + 4'd1;
            end else if (pop && !store) begin
                count <= count - 4'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Records
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (store) begin
            records[write_pointer] <= push_data;
        end
    end

    assign dba_valid = count != 4'd0;
    assign dba_data  = records[read_pointer];

endmodule
