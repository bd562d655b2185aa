// ---------------------------------------------------------------------------
// brx_register_port.v  Register port, reg_clk side of the handshake
// ---------------------------------------------------------------------------

module brx_register_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        handshake_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    input  wire        core_running,
    output reg         request_level,
    output reg         request_write,
    output reg  [11:0] request_addr,
    output reg  [31:0] request_wdata,
    input  wire        core_seen,
    input  wire        core_answered,
    input  wire [31:0] core_rdata
);

    // -----------------------------------------------------------------------
    // Core state as seen on reg_clk
    // -----------------------------------------------------------------------

    wire core_ready;
    wire seen_sync;
    wire answered_sync;

    // Cleared by the core reset too, so that no answer is acknowledged while
    // the core is in reset
    brx_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_core_ready_sync (
        .clk   (reg_clk),
        .rst_n (handshake_rst_n),
        .d     (core_running),
        .q     (core_ready)
    );

    // Resets to "answered", so nothing is launched until the core is seen
    // idle. An answer still in flight from before a reg reset is then never
    // taken for the next request.
    brx_sync #(
        .WIDTH       (2),
        .RESET_VALUE (1'b1)
    ) u_answer_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     ({core_seen, core_answered}),
        .q     ({seen_sync, answered_sync})
    );

    wire core_idle = core_ready & ~seen_sync & ~answered_sync;
    wire launch    = reg_req & ~request_level & core_idle;
    wire complete  = request_level & answered_sync & core_ready;

    // -----------------------------------------------------------------------
    // Request and acknowledge
    // -----------------------------------------------------------------------

    always @(posedge reg_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'h0000_0000;
        end else begin
            reg_ack <= complete;
            if (launch) begin
                request_level <= 1'b1;
            end else if (complete) begin
                request_level <= 1'b0;
                reg_rdata     <= core_rdata;
            end
        end
    end

    // Held for the core while the request is outstanding. No reset: a reset
    // that cuts a load short holds request_level low, the core takes these
    // fields only after it has seen request_level high, and the launch that
    // sets it loads them in the same edge.
    always @(posedge reg_clk) begin
        if (launch) begin
            request_write <= reg_write;
            request_addr  <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

endmodule
