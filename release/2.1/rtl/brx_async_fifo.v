// ---------------------------------------------------------------------------
// brx_async_fifo.v  Lane FIFO with hold handshake
// ---------------------------------------------------------------------------

module brx_async_fifo #(
    parameter WIDTH = 22,
    parameter DEPTH = 8
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire             wr_held,
    output wire             wr_flush_req,
    output wire             wr_busy,
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_hold_req,
    input  wire             rd_ready,
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_held
);

    function integer address_bits;
        input integer depth;
        integer remaining;
        begin
            address_bits = 0;
            remaining = depth - 1;
            while (remaining > 0) begin
                address_bits = address_bits + 1;
                remaining = remaining / 2;
            end
        end
    endfunction

    localparam ADDRESS_BITS = address_bits(DEPTH);
    localparam POINTER_BITS = ADDRESS_BITS + 1;

    function [POINTER_BITS-1:0] to_gray;
        input [POINTER_BITS-1:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    reg  [WIDTH-1:0]        memory [0:DEPTH-1];
    reg  [POINTER_BITS-1:0] write_binary;
    reg  [POINTER_BITS-1:0] write_gray;
    reg  [POINTER_BITS-1:0] read_binary;
    reg  [POINTER_BITS-1:0] read_gray;
    reg  [POINTER_BITS-1:0] write_gray_core;
    reg                     read_held;
    reg                     await_resume;
    reg                     read_cleared;
    reg  [3:0]              settle;
    reg                     flush_request;
    reg                     hold_seen;
    reg                     write_cleared;
    wire                    read_held_lane;
    wire [POINTER_BITS-1:0] read_gray_lane;
    wire                    flush_core;
    wire                    cleared_core;
    wire [POINTER_BITS-1:0] write_gray_sync;

    // ------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------

    brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_read_held (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_held),
        .q     (read_held_lane)
    );

    brx_sync #(.WIDTH(POINTER_BITS), .RESET_VALUE(1'b0)) u_sync_read_pointer (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_lane)
    );

    brx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_flush (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (flush_request),
        .q     (flush_core)
    );

    brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_cleared (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_cleared),
        .q     (cleared_core)
    );

    brx_sync #(.WIDTH(POINTER_BITS), .RESET_VALUE(1'b0)) u_sync_write_pointer (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // ------------------------------------------------------------------
    // Lane side
    // ------------------------------------------------------------------

    wire write_allowed = ~flush_request & ~read_held_lane & ~write_cleared;
    wire pointer_full = (write_gray == {~read_gray_lane[POINTER_BITS-1:POINTER_BITS-2],
                                        read_gray_lane[POINTER_BITS-3:0]});
    wire write_enable = wr_valid & write_allowed & ~pointer_full;

    // Words not yet read keep the lane busy, so that the port can be woken
    // for a frame whose last words cross after signal detect has fallen
    wire not_empty = write_allowed & (write_gray != read_gray_lane);

    assign wr_held = ~write_allowed;
    assign wr_full = ~write_allowed | pointer_full;
    assign wr_flush_req = flush_request;
    assign wr_busy = flush_request | write_cleared | read_held_lane | not_empty;

    always @(posedge wr_clk) begin
        if (write_enable) begin
            memory[write_binary[ADDRESS_BITS-1:0]] <= wr_data;
        end
    end

    // Pointers keep no reset, so a synchronizer never sees them jump
    always @(posedge wr_clk) begin
        if (read_held_lane) begin
            write_binary <= {POINTER_BITS{1'b0}};
            write_gray <= {POINTER_BITS{1'b0}};
        end else if (write_enable) begin
            write_binary <= write_binary + 1'b1;
            write_gray <= to_gray(write_binary + 1'b1);
        end
    end

    // write_cleared rises one cycle after the pointer clear
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            flush_request <= 1'b1;
            hold_seen <= 1'b0;
            write_cleared <= 1'b0;
        end else begin
            hold_seen <= read_held_lane;
            write_cleared <= read_held_lane & hold_seen;
            if (write_cleared) begin
                flush_request <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------

    wire hold_request = rd_hold_req | flush_core;

    // A release must be seen by the lane before write_cleared counts again
    wire clear_now = read_held & cleared_core & ~await_resume & (settle == 4'hF);

    assign rd_held = read_held | await_resume;
    assign rd_valid = ~rd_held & (read_gray != write_gray_core);
    assign rd_data = memory[read_binary[ADDRESS_BITS-1:0]];

    wire read_enable = rd_valid & rd_ready;

    always @(posedge rd_clk) begin
        if (clear_now) begin
            read_binary <= {POINTER_BITS{1'b0}};
            read_gray <= {POINTER_BITS{1'b0}};
            write_gray_core <= {POINTER_BITS{1'b0}};
        end else begin
            write_gray_core <= write_gray_sync;
            if (read_enable) begin
                read_binary <= read_binary + 1'b1;
                read_gray <= to_gray(read_binary + 1'b1);
            end
        end
    end

    // After a core reset the lane may still show the acknowledge of an
    // earlier hold, so write_cleared is trusted only after 15 cycles.
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_held <= 1'b1;
            await_resume <= 1'b0;
            read_cleared <= 1'b0;
            settle <= 4'd0;
        end else begin
            if (settle != 4'hF) begin
                settle <= settle + 4'd1;
            end
            read_cleared <= read_held & cleared_core & (read_cleared | clear_now);
            if (!cleared_core) begin
                await_resume <= 1'b0;
            end
            if (read_held) begin
                if (!hold_request && read_cleared && cleared_core) begin
                    read_held <= 1'b0;
                    await_resume <= 1'b1;
                end
            end else if (hold_request && !await_resume) begin
                read_held <= 1'b1;
            end
        end
    end

endmodule
