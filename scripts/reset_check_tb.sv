// ---------------------------------------------------------------------------
// reset_check_tb.sv  Control outputs of brx known after each reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

    localparam realtime SETTLE_NS = 200.0;
    localparam int      HOLD_CYCLES = 12;

    // =======================================================================
    // Clocks
    // =======================================================================

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic [3:0] rx_clk = 4'h0;

    always #6.0605 core_clk = ~core_clk;
    initial begin
        #1.3;
        forever #10.0 reg_clk = ~reg_clk;
    end
    for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
        initial begin
            #(0.7 + 3.1 * lane);
            forever #8.0 rx_clk[lane] = ~rx_clk[lane];
        end
    end

    // =======================================================================
    // Idle inputs
    // =======================================================================

    logic       core_rst_n = 1'b0;
    logic       reg_rst_n = 1'b0;
    logic [3:0] rx_rst_n = 4'h0;
    logic [31:0] mpcp_time = 32'h0;

    always @(posedge core_clk) begin
        mpcp_time <= mpcp_time + 32'd1;
    end

    wire        mac_valid;
    wire        mac_sof;
    wire        mac_eof;
    wire        mac_err;
    wire [63:0] mac_data;
    wire [7:0]  mac_be;
    wire [1:0]  mac_port;
    wire [15:0] mac_llid;
    wire        dba_valid;
    wire [47:0] dba_data;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [15:0] scan_out;

    brx dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .rx_clk0    (rx_clk[0]),
        .rx_clk1    (rx_clk[1]),
        .rx_clk2    (rx_clk[2]),
        .rx_clk3    (rx_clk[3]),
        .rx0_rst_n  (rx_rst_n[0]),
        .rx1_rst_n  (rx_rst_n[1]),
        .rx2_rst_n  (rx_rst_n[2]),
        .rx3_rst_n  (rx_rst_n[3]),
        .rx0_data   (20'h0),
        .rx1_data   (20'h0),
        .rx2_data   (20'h0),
        .rx3_data   (20'h0),
        .rx0_sd     (1'b0),
        .rx1_sd     (1'b0),
        .rx2_sd     (1'b0),
        .rx3_sd     (1'b0),
        .mac_valid  (mac_valid),
        .mac_ready  (1'b1),
        .mac_data   (mac_data),
        .mac_be     (mac_be),
        .mac_sof    (mac_sof),
        .mac_eof    (mac_eof),
        .mac_port   (mac_port),
        .mac_llid   (mac_llid),
        .mac_err    (mac_err),
        .dba_valid  (dba_valid),
        .dba_ready  (1'b1),
        .dba_data   (dba_data),
        .mpcp_time  (mpcp_time),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   (12'h0),
        .reg_wdata  (32'h0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (16'h0),
        .scan_out   (scan_out)
    );

    // =======================================================================
    // Monitor
    // =======================================================================

    wire [5:0] control = {mac_valid, mac_sof, mac_eof, mac_err, dba_valid, reg_ack};
    string     control_names [6] = '{"mac_valid", "mac_sof", "mac_eof", "mac_err", "dba_valid", "reg_ack"};

    bit      watching = 1'b0;
    string   phase = "power-up";
    realtime release_time = 0.0;
    realtime latest_unknown = 0.0;
    bit      seen_unknown = 1'b0;
    int      unknown_samples = 0;
    int      late_samples = 0;
    int      samples = 0;

    // Samples are taken from the first release on. An unknown output up to
    // SETTLE_NS after a release only sets the figure printed for that reset.
    task automatic sample(input string clock_name);
        if (!watching) begin
            return;
        end
        samples++;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            if ($isunknown(control[5 - bit_index])) begin
                if ($realtime - release_time <= SETTLE_NS) begin
                    latest_unknown = $realtime - release_time;
                    seen_unknown = 1'b1;
                end else begin
                    if (unknown_samples < 10) begin
                        $display("reset_check: %s unknown at %0.3f ns (%s edge), %0.1f ns after %s",
                                 control_names[bit_index], $realtime, clock_name,
                                 $realtime - release_time, phase);
                    end
                    unknown_samples++;
                    late_samples++;
                end
            end
        end
    endtask

    task automatic released(input string name);
        if (watching && late_samples != 0) begin
            $display("reset_check: after %s, %0d control samples still unknown later than %0.0f ns after the release",
                     phase, late_samples, SETTLE_NS);
        end else if (watching && seen_unknown) begin
            $display("reset_check: after %s, last unknown control sample %0.1f ns after the release",
                     phase, latest_unknown);
        end else if (watching) begin
            $display("reset_check: after %s, no unknown control sample", phase);
        end
        phase = name;
        release_time = $realtime;
        latest_unknown = 0.0;
        seen_unknown = 1'b0;
        late_samples = 0;
        watching = 1'b1;
    endtask

    always @(negedge core_clk) sample("core_clk");
    always @(negedge reg_clk) sample("reg_clk");

    // =======================================================================
    // Resets
    // =======================================================================

    task automatic pulse(input string name);
        case (name)
            "core_rst_n": begin
                repeat (2) @(posedge core_clk);
                #3.1 core_rst_n = 1'b0;
                repeat (HOLD_CYCLES) @(posedge core_clk);
                #3.1 core_rst_n = 1'b1;
            end
            "reg_rst_n": begin
                repeat (2) @(posedge reg_clk);
                #4.3 reg_rst_n = 1'b0;
                repeat (HOLD_CYCLES) @(posedge reg_clk);
                #4.3 reg_rst_n = 1'b1;
            end
            default: begin
                int lane;
                lane = name.substr(2, 2).atoi();
                repeat (2) @(posedge rx_clk[lane]);
                #2.9 rx_rst_n[lane] = 1'b0;
                repeat (HOLD_CYCLES) @(posedge rx_clk[lane]);
                #2.9 rx_rst_n[lane] = 1'b1;
            end
        endcase
        released(name);
        #(SETTLE_NS);
    endtask

    string resets [6] = '{"core_rst_n", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n", "reg_rst_n"};

    initial begin
        // Power-up with every reset asserted
        repeat (HOLD_CYCLES) @(posedge reg_clk);
        #2.3;
        core_rst_n = 1'b1;
        rx_rst_n = 4'hf;
        reg_rst_n = 1'b1;
        released("all resets");
        #(SETTLE_NS);

        // Each reset alone, while the other domains run
        foreach (resets[index]) begin
            pulse(resets[index]);
        end
        #(SETTLE_NS);
        released("end");

        // =======================================================================
        // Verdict
        // =======================================================================

        $display("reset_check: %0d samples; data outputs unknown at the end: mac_data %0d, dba_data %0d, reg_rdata %0d bits",
                 samples, count_unknown(mac_data), count_unknown(dba_data), count_unknown(reg_rdata));
        if (unknown_samples != 0) begin
            $display("reset_check: FAIL, %0d control samples unknown later than %0.0f ns after a release",
                     unknown_samples, SETTLE_NS);
            $fatal(1, "control output unknown after reset");
        end
        $display("reset_check: PASS, every control output known within %0.0f ns of each release", SETTLE_NS);
        $finish;
    end

    function automatic int count_unknown(input logic [63:0] value);
        int count;
        count = 0;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                count++;
            end
        end
        return count;
    endfunction

endmodule
