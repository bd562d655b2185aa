// ---------------------------------------------------------------------------
// brx.v  Four-port EPON burst receiver with RS FEC
// ---------------------------------------------------------------------------

module brx (
    // Core clock and reset
    input  wire        core_clk,
    input  wire        core_rst_n,

    // Lanes
    input  wire        rx_clk0,
    input  wire        rx_clk1,
    input  wire        rx_clk2,
    input  wire        rx_clk3,
    input  wire        rx0_rst_n,
    input  wire        rx1_rst_n,
    input  wire        rx2_rst_n,
    input  wire        rx3_rst_n,
    input  wire [19:0] rx0_data,
    input  wire [19:0] rx1_data,
    input  wire [19:0] rx2_data,
    input  wire [19:0] rx3_data,
    input  wire        rx0_sd,
    input  wire        rx1_sd,
    input  wire        rx2_sd,
    input  wire        rx3_sd,

    // MAC stream
    output wire        mac_valid,
    input  wire        mac_ready,
    output wire [63:0] mac_data,
    output wire [7:0]  mac_be,
    output wire        mac_sof,
    output wire        mac_eof,
    output wire [1:0]  mac_port,
    output wire [15:0] mac_llid,
    output wire        mac_err,

    // DBA stream
    output wire        dba_valid,
    input  wire        dba_ready,
    output wire [47:0] dba_data,

    // Local time
    input  wire [31:0] mpcp_time,

    // Register port
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // Scan
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    wire        rst_core_n;
    wire [3:0]  rx_rst_n;
    wire [3:0]  rx_sd_sync;
    wire [3:0]  rx_gclk;
    wire        rst_reg_n;
    wire        rst_handshake_n;
    wire [3:0]  clk_port;
    wire        clk_dec;
    wire        clk_rpt;
    wire [3:0]  sd_core;
    wire [5:0]  region_enable;

    wire [3:0]  frontend_busy;
    wire [3:0]  fifo_wr_busy;
    wire [3:0]  lane_flush_req;
    wire [3:0]  port_busy;
    wire        dec_busy;
    wire        rpt_busy;
    wire        table_pending;
    wire        init_busy;

    brx_clock_control u_clock_control (
        .core_clk        (core_clk),
        .core_rst_pin_n  (core_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .core_rst_n      (rst_core_n),
        .rx_clk          ({rx_clk3, rx_clk2, rx_clk1, rx_clk0}),
        .rx_rst_pin_n    ({rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n}),
        .rx_sd_pin       ({rx3_sd, rx2_sd, rx1_sd, rx0_sd}),
        .rx_rst_n        (rx_rst_n),
        .rx_sd_sync      (rx_sd_sync),
        .rx_gclk         (rx_gclk),
        .reg_clk         (reg_clk),
        .reg_rst_pin_n   (reg_rst_n),
        .reg_rst_n       (rst_reg_n),
        .handshake_rst_n (rst_handshake_n),
        .clk_port        (clk_port),
        .clk_dec         (clk_dec),
        .clk_rpt         (clk_rpt),
        .lane_busy       (frontend_busy | fifo_wr_busy),
        .lane_flush_req  (lane_flush_req),
        .port_busy       (port_busy),
        .dec_busy        (dec_busy),
        .rpt_busy        (rpt_busy),
        .table_pending   (table_pending),
        .sd_core         (sd_core),
        .region_enable   (region_enable)
    );

    // -----------------------------------------------------------------------
    // Local time
    // -----------------------------------------------------------------------

    // Registered beside its pins on the always-on branch, so that the
    // port buffers take it a full cycle later from this flip-flop
    reg [31:0] mpcp_time_q;

    always @(posedge core_clk) begin
        mpcp_time_q <= mpcp_time;
    end

    // -----------------------------------------------------------------------
    // Lanes and port buffers
    // -----------------------------------------------------------------------

    wire [79:0]  rx_data_all = {rx3_data, rx2_data, rx1_data, rx0_data};

    wire [3:0]   release_valid;
    wire [39:0]  release_pointer;
    wire [3:0]   frame_done;
    wire [3:0]   ram_read_enable;
    wire [35:0]  ram_read_addr;
    wire [255:0] ram_read_data;

    wire [3:0]   ram_write_enable;
    wire [35:0]  ram_write_addr;
    wire [127:0] ram_write_data_a;
    wire [127:0] ram_write_data_b;

    wire [3:0]   count_abort;
    wire [3:0]   count_overflow;
    wire [7:0]   count_code_errors;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire        frontend_valid;
            wire [21:0] frontend_data;
            wire        fifo_full;
            wire        fifo_held_lane;
            wire        fifo_valid;
            wire [21:0] fifo_data;
            wire        fifo_ready;
            wire        fifo_held_core;

            brx_lane_frontend u_frontend (
                .clk        (rx_gclk[p]),
                .rst_n      (rx_rst_n[p]),
                .rx_data    (rx_data_all[20*p +: 20]),
                .sd         (rx_sd_sync[p]),
                .held       (fifo_held_lane),
                .fifo_valid (frontend_valid),
                .fifo_data  (frontend_data),
                .fifo_full  (fifo_full),
                .busy       (frontend_busy[p])
            );

            brx_async_fifo u_fifo (
                .wr_clk       (rx_gclk[p]),
                .wr_rst_n     (rx_rst_n[p]),
                .wr_valid     (frontend_valid),
                .wr_data      (frontend_data),
                .wr_full      (fifo_full),
                .wr_held      (fifo_held_lane),
                .wr_flush_req (lane_flush_req[p]),
                .wr_busy      (fifo_wr_busy[p]),
                .rd_clk       (clk_port[p]),
                .rd_rst_n     (rst_core_n),
                .rd_hold_req  (init_busy),
                .rd_ready     (fifo_ready),
                .rd_valid     (fifo_valid),
                .rd_data      (fifo_data),
                .rd_held      (fifo_held_core)
            );

            brx_port_buffer u_buffer (
                .clk               (clk_port[p]),
                .rst_n             (rst_core_n),
                .fifo_valid        (fifo_valid),
                .fifo_data         (fifo_data),
                .fifo_held         (fifo_held_core),
                .fifo_ready        (fifo_ready),
                .mpcp_time         (mpcp_time_q),
                .ram_write_enable  (ram_write_enable[p]),
                .ram_write_addr    (ram_write_addr[9*p +: 9]),
                .ram_write_data_a  (ram_write_data_a[32*p +: 32]),
                .ram_write_data_b  (ram_write_data_b[32*p +: 32]),
                .release_valid     (release_valid[p]),
                .release_pointer   (release_pointer[10*p +: 10]),
                .frame_done        (frame_done[p]),
                .busy              (port_busy[p]),
                .count_abort       (count_abort[p]),
                .count_overflow    (count_overflow[p]),
                .count_code_errors (count_code_errors[2*p +: 2])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Codeword buffers, even and odd words of each beat
    // -----------------------------------------------------------------------

    brx_sram_2p u_port0_ram_a (
        .write_clk    (clk_port[0]),
        .write_enable (ram_write_enable[0]),
        .write_addr   (ram_write_addr[8:0]),
        .write_data   (ram_write_data_a[31:0]),
        .read_clk     (clk_dec),
        .read_enable  (ram_read_enable[0]),
        .read_addr    (ram_read_addr[8:0]),
        .read_data    (ram_read_data[31:0])
    );

    brx_sram_2p u_port0_ram_b (
        .write_clk    (clk_port[0]),
        .write_enable (ram_write_enable[0]),
        .write_addr   (ram_write_addr[8:0]),
        .write_data   (ram_write_data_b[31:0]),
        .read_clk     (clk_dec),
        .read_enable  (ram_read_enable[0]),
        .read_addr    (ram_read_addr[8:0]),
        .read_data    (ram_read_data[63:32])
    );

    brx_sram_2p u_port1_ram_a (
        .write_clk    (clk_port[1]),
        .write_enable (ram_write_enable[1]),
        .write_addr   (ram_write_addr[17:9]),
        .write_data   (ram_write_data_a[63:32]),
        .read_clk     (clk_dec),
        .read_enable  (ram_read_enable[1]),
        .read_addr    (ram_read_addr[17:9]),
        .read_data    (ram_read_data[95:64])
    );

    brx_sram_2p u_port1_ram_b (
        .write_clk    (clk_port[1]),
        .write_enable (ram_write_enable[1]),
        .write_addr   (ram_write_addr[17:9]),
        .write_data   (ram_write_data_b[63:32]),
        .read_clk     (clk_dec),
        .read_enable  (ram_read_enable[1]),
        .read_addr    (ram_read_addr[17:9]),
        .read_data    (ram_read_data[127:96])
    );

    brx_sram_2p u_port2_ram_a (
        .write_clk    (clk_port[2]),
        .write_enable (ram_write_enable[2]),
        .write_addr   (ram_write_addr[26:18]),
        .write_data   (ram_write_data_a[95:64]),
        .read_clk     (clk_dec),
        .read_enable  (ram_read_enable[2]),
        .read_addr    (ram_read_addr[26:18]),
        .read_data    (ram_read_data[159:128])
    );

    brx_sram_2p u_port2_ram_b (
        .write_clk    (clk_port[2]),
        .write_enable (ram_write_enable[2]),
        .write_addr   (ram_write_addr[26:18]),
        .write_data   (ram_write_data_b[95:64]),
        .read_clk     (clk_dec),
        .read_enable  (ram_read_enable[2]),
        .read_addr    (ram_read_addr[26:18]),
        .read_data    (ram_read_data[191:160])
    );

    brx_sram_2p u_port3_ram_a (
        .write_clk    (clk_port[3]),
        .write_enable (ram_write_enable[3]),
        .write_addr   (ram_write_addr[35:27]),
        .write_data   (ram_write_data_a[127:96]),
        .read_clk     (clk_dec),
        .read_enable  (ram_read_enable[3]),
        .read_addr    (ram_read_addr[35:27]),
        .read_data    (ram_read_data[223:192])
    );

    brx_sram_2p u_port3_ram_b (
        .write_clk    (clk_port[3]),
        .write_enable (ram_write_enable[3]),
        .write_addr   (ram_write_addr[35:27]),
        .write_data   (ram_write_data_b[127:96]),
        .read_clk     (clk_dec),
        .read_enable  (ram_read_enable[3]),
        .read_addr    (ram_read_addr[35:27]),
        .read_data    (ram_read_data[255:224])
    );

    // -----------------------------------------------------------------------
    // Decoder
    // -----------------------------------------------------------------------

    wire [31:0] mac_arrival;
    wire [3:0]  count_frame;
    wire [3:0]  count_cw_corrected;
    wire [3:0]  count_cw_uncorrectable;

    brx_decoder u_decoder (
        .clk                    (clk_dec),
        .rst_n                  (rst_core_n),
        .frame_done             (frame_done),
        .ram_read_enable        (ram_read_enable),
        .ram_read_addr          (ram_read_addr),
        .ram_read_data          (ram_read_data),
        .release_valid          (release_valid),
        .release_pointer        (release_pointer),
        .mac_valid              (mac_valid),
        .mac_ready              (mac_ready),
        .mac_data               (mac_data),
        .mac_be                 (mac_be),
        .mac_sof                (mac_sof),
        .mac_eof                (mac_eof),
        .mac_port               (mac_port),
        .mac_llid               (mac_llid),
        .mac_err                (mac_err),
        .mac_arrival            (mac_arrival),
        .busy                   (dec_busy),
        .count_frame            (count_frame),
        .count_cw_corrected     (count_cw_corrected),
        .count_cw_uncorrectable (count_cw_uncorrectable)
    );

    // -----------------------------------------------------------------------
    // REPORT parser and ranging table
    // -----------------------------------------------------------------------

    wire [15:0] rtt_max;
    wire [15:0] drift_limit;
    wire        table_req;
    wire        table_write;
    wire [8:0]  table_addr;
    wire [31:0] table_wdata;
    wire        table_ack;
    wire [31:0] table_rdata;
    wire        rng_write_enable;
    wire [8:0]  rng_write_addr;
    wire [31:0] rng_write_data;
    wire        rng_read_enable;
    wire [8:0]  rng_read_addr;
    wire [31:0] rng_read_data;
    wire [3:0]  count_report;
    wire [3:0]  count_report_bad;
    wire        count_dba_drop;
    wire        count_ts_error;
    wire        count_drift;

    brx_report_parser u_parser (
        .clk              (clk_rpt),
        .rst_n            (rst_core_n),
        .stream_valid     (mac_valid),
        .stream_ready     (mac_ready),
        .stream_data      (mac_data),
        .stream_be        (mac_be),
        .stream_sof       (mac_sof),
        .stream_eof       (mac_eof),
        .stream_err       (mac_err),
        .stream_port      (mac_port),
        .stream_llid      (mac_llid),
        .stream_arrival   (mac_arrival),
        .rtt_max          (rtt_max),
        .drift_limit      (drift_limit),
        .table_req        (table_req),
        .table_write      (table_write),
        .table_addr       (table_addr),
        .table_wdata      (table_wdata),
        .table_ack        (table_ack),
        .table_rdata      (table_rdata),
        .dba_valid        (dba_valid),
        .dba_ready        (dba_ready),
        .dba_data         (dba_data),
        .ram_write_enable (rng_write_enable),
        .ram_write_addr   (rng_write_addr),
        .ram_write_data   (rng_write_data),
        .ram_read_enable  (rng_read_enable),
        .ram_read_addr    (rng_read_addr),
        .ram_read_data    (rng_read_data),
        .init_busy        (init_busy),
        .busy             (rpt_busy),
        .count_report     (count_report),
        .count_report_bad (count_report_bad),
        .count_dba_drop   (count_dba_drop),
        .count_ts_error   (count_ts_error),
        .count_drift      (count_drift)
    );

    brx_sram_2p u_rng_ram (
        .write_clk    (clk_rpt),
        .write_enable (rng_write_enable),
        .write_addr   (rng_write_addr),
        .write_data   (rng_write_data),
        .read_clk     (clk_rpt),
        .read_enable  (rng_read_enable),
        .read_addr    (rng_read_addr),
        .read_data    (rng_read_data)
    );

    // -----------------------------------------------------------------------
    // Register bank
    // -----------------------------------------------------------------------

    brx_register_bank u_register_bank (
        .reg_clk                (reg_clk),
        .reg_rst_n              (rst_reg_n),
        .handshake_rst_n        (rst_handshake_n),
        .reg_req                (reg_req),
        .reg_write              (reg_write),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_ack                (reg_ack),
        .reg_rdata              (reg_rdata),
        .core_clk               (core_clk),
        .core_rst_n             (rst_core_n),
        .rtt_max                (rtt_max),
        .drift_limit            (drift_limit),
        .table_req              (table_req),
        .table_write            (table_write),
        .table_addr             (table_addr),
        .table_wdata            (table_wdata),
        .table_ack              (table_ack),
        .table_rdata            (table_rdata),
        .table_pending          (table_pending),
        .init_busy              (init_busy),
        .sd_core                (sd_core),
        .region_enable          (region_enable),
        .count_frame            (count_frame),
        .count_cw_corrected     (count_cw_corrected),
        .count_cw_uncorrectable (count_cw_uncorrectable),
        .count_abort            (count_abort),
        .count_overflow         (count_overflow),
        .count_report           (count_report),
        .count_report_bad       (count_report_bad),
        .count_code_errors      (count_code_errors),
        .count_dba_drop         (count_dba_drop),
        .count_ts_error         (count_ts_error),
        .count_drift            (count_drift)
    );

    // -----------------------------------------------------------------------
    // Region checks
    // -----------------------------------------------------------------------

    // Wake: six samples of rx{p}_sd high put the enable up, so the first
    // gated edge follows the pin within seven core cycles.
    wake_port0: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        (rx0_sd && $past(rx0_sd) && $past(rx0_sd, 2) && $past(rx0_sd, 3) && $past(rx0_sd, 4) && $past(rx0_sd, 5)) |-> region_enable[0]);
    wake_port1: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        (rx1_sd && $past(rx1_sd) && $past(rx1_sd, 2) && $past(rx1_sd, 3) && $past(rx1_sd, 4) && $past(rx1_sd, 5)) |-> region_enable[1]);
    wake_port2: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        (rx2_sd && $past(rx2_sd) && $past(rx2_sd, 2) && $past(rx2_sd, 3) && $past(rx2_sd, 4) && $past(rx2_sd, 5)) |-> region_enable[2]);
    wake_port3: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        (rx3_sd && $past(rx3_sd) && $past(rx3_sd, 2) && $past(rx3_sd, 3) && $past(rx3_sd, 4) && $past(rx3_sd, 5)) |-> region_enable[3]);

    // Stop rules: no region stops with work behind it
    port_stop: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        ((port_busy & ~region_enable[3:0]) == 4'h0) || $past(!rst_core_n));
    dec_follows_port: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        (|region_enable[3:0]) |=> region_enable[4]);
    dec_stop: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        (frame_done != 4'h0 || mac_valid || dec_busy) |-> region_enable[4]);
    rpt_follows_dec: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        region_enable[4] |=> region_enable[5]);
    rpt_stop: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        (dba_valid || rpt_busy || (mac_valid && mac_ready)) |-> region_enable[5]);

    // A table request comes from the always-on register bank, so the
    // parser's clock may start one cycle after it.
    rpt_table: assert property (@(posedge core_clk) disable iff (!rst_core_n)
        table_pending |=> region_enable[5]);

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------

    // Chains are stitched in the layout; scan_in is read there, scan_out
    // is driven there.
    assign scan_out = 16'h0000;

endmodule
