// ---------------------------------------------------------------------------
// brx_reset_sync.v  Reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module brx_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire scan_mode,
    output wire rst_n
);

    reg sync_stage1;
    reg sync_stage2;

    // Asserted at once, released after two edges
    always @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // In scan the reset follows its pin, so shift data never resets a flop
    assign rst_n = scan_mode ? rst_pin_n : sync_stage2;

endmodule
