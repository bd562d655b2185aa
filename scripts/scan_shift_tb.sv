// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift of every scan chain of a brx netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_LENGTH = 4096;
    localparam int EXTRA_BITS = 64;

    // =======================================================================
    // Shift clock
    // =======================================================================

    // Every clock runs from the tester at 40 ns in shift, in phase.
    logic clk = 1'b0;
    always #20.0 clk = ~clk;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // =======================================================================
    // Design in shift mode
    // =======================================================================

    brx dut (
        .core_clk   (clk),
        .core_rst_n (1'b1),
        .rx_clk0    (clk),
        .rx_clk1    (clk),
        .rx_clk2    (clk),
        .rx_clk3    (clk),
        .rx0_rst_n  (1'b1),
        .rx1_rst_n  (1'b1),
        .rx2_rst_n  (1'b1),
        .rx3_rst_n  (1'b1),
        .rx0_data   (20'h0),
        .rx1_data   (20'h0),
        .rx2_data   (20'h0),
        .rx3_data   (20'h0),
        .rx0_sd     (1'b0),
        .rx1_sd     (1'b0),
        .rx2_sd     (1'b0),
        .rx3_sd     (1'b0),
        .mac_valid  (),
        .mac_ready  (1'b0),
        .mac_data   (),
        .mac_be     (),
        .mac_sof    (),
        .mac_eof    (),
        .mac_port   (),
        .mac_llid   (),
        .mac_err    (),
        .dba_valid  (),
        .dba_ready  (1'b0),
        .dba_data   (),
        .mpcp_time  (32'h0),
        .reg_clk    (clk),
        .reg_rst_n  (1'b1),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   (12'h0),
        .reg_wdata  (32'h0),
        .reg_ack    (),
        .reg_rdata  (),
        .scan_en    (1'b1),
        .scan_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // =======================================================================
    // Pattern and comparison
    // =======================================================================

    int          lengths [CHAINS];
    bit          shifted [CHAINS][MAX_LENGTH + EXTRA_BITS];
    int          equal_bits [CHAINS];
    int          inverted_bits [CHAINS];
    int          unknown_bits [CHAINS];
    int          compared_bits [CHAINS];
    logic [31:0] lfsr = 32'hACE1_2468;
    string       lengths_file;

    initial begin
        int longest;
        int failures;

        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $fatal(1, "scan_shift: FAIL, no +lengths=FILE given");
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = 0;
        end
        $readmemh(lengths_file, lengths);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
                $fatal(1, "scan_shift: FAIL, chain %0d has length %0d in %s", chain, lengths[chain], lengths_file);
            end
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end

        // Bit n is applied before rising edge n and, after a chain of L
        // flip-flops, is seen at scan_out between edges n + L - 1 and n + L.
        for (int edge_count = 0; edge_count < longest + EXTRA_BITS; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                shifted[chain][edge_count] = lfsr[0];
                scan_in[chain] = lfsr[0];
            end
            @(posedge clk);
            #(15.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source;
                source = edge_count - lengths[chain] + 1;
                if (source >= 0 && edge_count < lengths[chain] - 1 + EXTRA_BITS) begin
                    compared_bits[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknown_bits[chain]++;
                    end else if (scan_out[chain] == shifted[chain][source]) begin
                        equal_bits[chain]++;
                    end else begin
                        inverted_bits[chain]++;
                    end
                end
            end
        end

        // =======================================================================
        // Verdict
        // =======================================================================

        // A chain with an odd number of inverters passes the complement, so
        // either polarity passes as long as it holds for every bit.
        failures = 0;
        $display(" chain  length  compared  equal  inverted  unknown  status");
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit passed;
            passed = unknown_bits[chain] == 0 && compared_bits[chain] == EXTRA_BITS &&
                     (equal_bits[chain] == compared_bits[chain] || inverted_bits[chain] == compared_bits[chain]);
            if (!passed) begin
                failures++;
            end
            $display(" %5d  %6d  %8d  %5d  %8d  %7d  %s", chain, lengths[chain], compared_bits[chain],
                     equal_bits[chain], inverted_bits[chain], unknown_bits[chain], passed ? "ok" : "FAIL");
        end
        if (failures != 0) begin
            $display("scan_shift: FAIL, %0d of %0d chains do not shift", failures, CHAINS);
            $fatal(1, "scan shift failed");
        end
        $display("scan_shift: PASS, %0d chains shift %0d bits each at their lengths", CHAINS, EXTRA_BITS);
        $finish;
    end

endmodule
