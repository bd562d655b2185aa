// ---------------------------------------------------------------------------
// brx_report_queue.v  Eight-record DBA queue
// ---------------------------------------------------------------------------

module brx_report_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [47:0] push_data,
    output reg         dropped,
    output reg         dba_valid,
    input  wire        dba_ready,
    output reg  [47:0] dba_data,
    output wire        waiting
);

    // Seven records in the store and one in the output register
    localparam [2:0] STORE_LAST = 3'd6;

    reg [47:0] records [0:6];
    reg [2:0]  read_pointer;
    reg [2:0]  write_pointer;
    reg [2:0]  count;

    // The output register is full whenever the store holds a record for
    // more than a cycle, so a full store means eight records waiting. A
    // record that meets eight waiting is kept when one of them leaves in the
    // same cycle, as in release 1.1: the load frees the slot that the store
    // then takes.
    wire store_full = (count == 3'd7);
    wire load       = (~dba_valid | dba_ready) & (count != 3'd0);
    wire store      = push & (~store_full | load);

    // -----------------------------------------------------------------------
    // Pointers and fill level
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= 3'd0;
            write_pointer <= 3'd0;
            count         <= 3'd0;
            dropped       <= 1'b0;
        end else begin
            dropped <= push & store_full & ~load;
            if (load) begin
                read_pointer <= (read_pointer == STORE_LAST) ? 3'd0 : read_pointer + 3'd1;
            end
            if (store) begin
                write_pointer <= (write_pointer == STORE_LAST) ? 3'd0 : write_pointer + 3'd1;
            end
            if (store && !load) begin
                count <= count + 3'd1;
            end else if (load && !store) begin
                count <= count - 3'd1;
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

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    // dba_ready steers only the pop into this register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dba_valid <= 1'b0;
        end else begin
            dba_valid <= (dba_valid & ~dba_ready) | (count != 3'd0);
        end
    end

    always @(posedge clk) begin
        if (load) begin
            dba_data <= records[read_pointer];
        end
    end

    assign waiting = dba_valid | (count != 3'd0);

endmodule
