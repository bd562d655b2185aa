// ---------------------------------------------------------------------------
// brx_clock_control.v  Reset synchronizers, wake path and regional clock gates
// ---------------------------------------------------------------------------

module brx_clock_control (
    input  wire       core_clk,
    input  wire       core_rst_pin_n,
    input  wire       scan_mode,
    input  wire       scan_en,
    output wire       core_rst_n,
    input  wire [3:0] rx_clk,
    input  wire [3:0] rx_rst_pin_n,
    input  wire [3:0] rx_sd_pin,
    output wire [3:0] rx_rst_n,
    output wire [3:0] rx_sd_sync,
    output wire [3:0] rx_gclk,
    input  wire       reg_clk,
    input  wire       reg_rst_pin_n,
    output wire       reg_rst_n,
    output wire       handshake_rst_n,
    output wire [3:0] clk_port,
    output wire       clk_dec,
    output wire       clk_rpt,
    input  wire [3:0] lane_busy,
    input  wire [3:0] lane_flush_req,
    input  wire [3:0] port_busy,
    input  wire       dec_busy,
    input  wire       rpt_busy,
    input  wire       table_pending,
    output wire [3:0] sd_core,
    output wire [5:0] region_enable
);

    // -----------------------------------------------------------------------
    // Core and register resets
    // -----------------------------------------------------------------------

    brx_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_pin_n (core_rst_pin_n),
        .scan_mode (scan_mode),
        .rst_n     (core_rst_n)
    );

    brx_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_pin_n (reg_rst_pin_n),
        .scan_mode (scan_mode),
        .rst_n     (reg_rst_n)
    );

    // The register port's handshake is cleared by either reset. The core
    // reset reaches it only through this synchronizer, so that its assertion
    // clears the handshake at once and its release comes on a reg_clk edge.
    wire handshake_rst_pin_n = reg_rst_n & core_rst_n;

    brx_reset_sync u_handshake_reset_sync (
        .clk       (reg_clk),
        .rst_pin_n (handshake_rst_pin_n),
        .scan_mode (scan_mode),
        .rst_n     (handshake_rst_n)
    );

    handshake_release: assert property (@(posedge reg_clk) disable iff (scan_mode)
        $rose(handshake_rst_n) |-> $past(reg_rst_n && core_rst_n));

    // -----------------------------------------------------------------------
    // Core regional enables
    // -----------------------------------------------------------------------

    wire [3:0] flush_core;
    wire [3:0] lane_busy_lane;
    wire [3:0] lane_busy_core;

    brx_sync #(
        .WIDTH       (4),
        .RESET_VALUE (1'b0)
    ) u_sd_core_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (rx_sd_pin),
        .q     (sd_core)
    );

    brx_sync #(
        .WIDTH       (4),
        .RESET_VALUE (1'b0)
    ) u_flush_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (lane_flush_req),
        .q     (flush_core)
    );

    // The write pointer reaches the core only on the gated port clock, so the
    // lane's busy state must open that clock too.
    brx_sync #(
        .WIDTH       (4),
        .RESET_VALUE (1'b0)
    ) u_lane_busy_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (lane_busy_lane),
        .q     (lane_busy_core)
    );

    // Regions start open, so each sees its first edges straight after reset
    reg [3:0] port_enable_q;
    reg       dec_enable_q;
    reg       rpt_enable_q;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            port_enable_q <= 4'hf;
            dec_enable_q  <= 1'b1;
            rpt_enable_q  <= 1'b1;
        end else begin
            port_enable_q <= sd_core | port_busy | flush_core | lane_busy_core;
            dec_enable_q  <= (|port_enable_q) | dec_busy;
            rpt_enable_q  <= dec_enable_q | rpt_busy | table_pending;
        end
    end

    assign region_enable = {rpt_enable_q, dec_enable_q, port_enable_q};

    // -----------------------------------------------------------------------
    // Core regional gates
    // -----------------------------------------------------------------------

    brx_clock_gate u_gate_port0 (
        .clk         (core_clk),
        .enable      (port_enable_q[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_port[0])
    );

    brx_clock_gate u_gate_port1 (
        .clk         (core_clk),
        .enable      (port_enable_q[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_port[1])
    );

    brx_clock_gate u_gate_port2 (
        .clk         (core_clk),
        .enable      (port_enable_q[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_port[2])
    );

    brx_clock_gate u_gate_port3 (
        .clk         (core_clk),
        .enable      (port_enable_q[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_port[3])
    );

    brx_clock_gate u_gate_dec (
        .clk         (core_clk),
        .enable      (dec_enable_q),
        .test_enable (scan_en),
        .gated_clk   (clk_dec)
    );

    brx_clock_gate u_gate_rpt (
        .clk         (core_clk),
        .enable      (rpt_enable_q),
        .test_enable (scan_en),
        .gated_clk   (clk_rpt)
    );

    // -----------------------------------------------------------------------
    // Lane resets, signal detect and lane enables
    // -----------------------------------------------------------------------

    wire [3:0] rx_enable;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane

            wire port_on_lane;

            brx_reset_sync u_reset_sync (
                .clk       (rx_clk[lane]),
                .rst_pin_n (rx_rst_pin_n[lane]),
                .scan_mode (scan_mode),
                .rst_n     (rx_rst_n[lane])
            );

            brx_sync #(
                .WIDTH       (1),
                .RESET_VALUE (1'b0)
            ) u_sd_sync (
                .clk   (rx_clk[lane]),
                .rst_n (rx_rst_n[lane]),
                .d     (rx_sd_pin[lane]),
                .q     (rx_sd_sync[lane])
            );

            // A hold started by the core needs the lane clock, which the
            // lane's own busy flag cannot request while its clock is stopped.
            brx_sync #(
                .WIDTH       (1),
                .RESET_VALUE (1'b1)
            ) u_port_on_sync (
                .clk   (rx_clk[lane]),
                .rst_n (rx_rst_n[lane]),
                .d     (port_enable_q[lane]),
                .q     (port_on_lane)
            );

            // Open in reset, so the hold handshake can run
            reg rx_enable_q;
            reg busy_q;

            always @(posedge rx_clk[lane] or negedge rx_rst_n[lane]) begin
                if (!rx_rst_n[lane]) begin
                    rx_enable_q <= 1'b1;
                    busy_q      <= 1'b0;
                end else begin
                    rx_enable_q <= rx_sd_sync[lane] | lane_busy[lane] | port_on_lane;
                    busy_q      <= lane_busy[lane];
                end
            end

            assign rx_enable[lane]      = rx_enable_q;
            assign lane_busy_lane[lane] = busy_q;

        end
    endgenerate

    // -----------------------------------------------------------------------
    // Lane gates
    // -----------------------------------------------------------------------

    brx_clock_gate u_gate_rx0 (
        .clk         (rx_clk[0]),
        .enable      (rx_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (rx_gclk[0])
    );

    brx_clock_gate u_gate_rx1 (
        .clk         (rx_clk[1]),
        .enable      (rx_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (rx_gclk[1])
    );

    brx_clock_gate u_gate_rx2 (
        .clk         (rx_clk[2]),
        .enable      (rx_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (rx_gclk[2])
    );

    brx_clock_gate u_gate_rx3 (
        .clk         (rx_clk[3]),
        .enable      (rx_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (rx_gclk[3])
    );

endmodule
