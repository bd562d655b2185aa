// ---------------------------------------------------------------------------
// brx_counter.v  Saturating event counter with clear
// ---------------------------------------------------------------------------

module brx_counter #(
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  clear,
    input  wire [STEP_WIDTH-1:0] step,
    output reg  [15:0]           value
);

    wire [16:0] sum  = {1'b0, value} + {{(17-STEP_WIDTH){1'b0}}, step};
    wire        load = |step;

    // A clear wins over an event in the same cycle. The value loads only on
    // a clear or a step, so that synthesis can gate the counter's clock.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= 16'h0000;
        end else if (clear) begin
            value <= 16'h0000;
        end else if (load) begin
            if (sum[16]) begin
                value <= 16'hffff;
            end else begin
                value <= sum[15:0];
            end
        end
    end

endmodule
