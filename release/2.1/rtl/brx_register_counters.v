// ---------------------------------------------------------------------------
// brx_register_counters.v  Port and REPORT event counters
// ---------------------------------------------------------------------------

module brx_register_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [5:0]  index,
    output reg  [15:0] read_value,
    input  wire [3:0]  count_frame,
    input  wire [3:0]  count_cw_corrected,
    input  wire [3:0]  count_cw_uncorrectable,
    input  wire [3:0]  count_abort,
    input  wire [3:0]  count_overflow,
    input  wire [7:0]  count_code_errors,
    input  wire [3:0]  count_report,
    input  wire [3:0]  count_report_bad,
    input  wire        count_dba_drop,
    input  wire        count_ts_error,
    input  wire        count_drift
);

    // Counter i sits at word address 0x010 + i
    localparam COUNTERS = 35;

    wire [16*COUNTERS-1:0] values;

    genvar port;

    // -----------------------------------------------------------------------
    // Port counters
    // -----------------------------------------------------------------------

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port

            brx_counter u_frames (
                .clk   (clk),
                .rst_n (rst_n),
                .clear (clear && index == 8 * port + 0),
                .step  (count_frame[port]),
                .value (values[16 * (8 * port + 0) +: 16])
            );

            brx_counter u_cw_corrected (
                .clk   (clk),
                .rst_n (rst_n),
                .clear (clear && index == 8 * port + 1),
                .step  (count_cw_corrected[port]),
                .value (values[16 * (8 * port + 1) +: 16])
            );

            brx_counter u_cw_uncorrectable (
                .clk   (clk),
                .rst_n (rst_n),
                .clear (clear && index == 8 * port + 2),
                .step  (count_cw_uncorrectable[port]),
                .value (values[16 * (8 * port + 2) +: 16])
            );

            brx_counter u_aborts (
                .clk   (clk),
                .rst_n (rst_n),
                .clear (clear && index == 8 * port + 3),
                .step  (count_abort[port]),
                .value (values[16 * (8 * port + 3) +: 16])
            );

            brx_counter u_overflows (
                .clk   (clk),
                .rst_n (rst_n),
                .clear (clear && index == 8 * port + 4),
                .step  (count_overflow[port]),
                .value (values[16 * (8 * port + 4) +: 16])
            );

            brx_counter #(
                .STEP_WIDTH (2)
            ) u_code_errors (
                .clk   (clk),
                .rst_n (rst_n),
                .clear (clear && index == 8 * port + 5),
                .step  (count_code_errors[2 * port +: 2]),
                .value (values[16 * (8 * port + 5) +: 16])
            );

            brx_counter u_reports (
                .clk   (clk),
                .rst_n (rst_n),
                .clear (clear && index == 8 * port + 6),
                .step  (count_report[port]),
                .value (values[16 * (8 * port + 6) +: 16])
            );

            brx_counter u_reports_bad (
                .clk   (clk),
                .rst_n (rst_n),
                .clear (clear && index == 8 * port + 7),
                .step  (count_report_bad[port]),
                .value (values[16 * (8 * port + 7) +: 16])
            );

        end
    endgenerate

    // -----------------------------------------------------------------------
    // REPORT counters
    // -----------------------------------------------------------------------

    brx_counter u_dba_drops (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear && index == 32),
        .step  (count_dba_drop),
        .value (values[16 * 32 +: 16])
    );

    brx_counter u_ts_errors (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear && index == 33),
        .step  (count_ts_error),
        .value (values[16 * 33 +: 16])
    );

    brx_counter u_drift_events (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear && index == 34),
        .step  (count_drift),
        .value (values[16 * 34 +: 16])
    );

    // -----------------------------------------------------------------------
    // Read select
    // -----------------------------------------------------------------------

    integer select;

    always @(*) begin
        read_value = 16'h0000;
        for (select = 0; select < COUNTERS; select = select + 1) begin
            if (index == select[5:0]) begin
                read_value = values[16 * select +: 16];
            end
        end
    end

endmodule
