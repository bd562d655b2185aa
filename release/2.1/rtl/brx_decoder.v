// ---------------------------------------------------------------------------
// brx_decoder.v  Shared RS(255,239) decoder and MAC stream
// ---------------------------------------------------------------------------

module brx_decoder (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   frame_done,

    output wire [3:0]   ram_read_enable,
    output wire [35:0]  ram_read_addr,
    input  wire [255:0] ram_read_data,

    output wire [3:0]   release_valid,
    output wire [39:0]  release_pointer,

    output wire         mac_valid,
    input  wire         mac_ready,
    output wire [63:0]  mac_data,
    output wire [7:0]   mac_be,
    output wire         mac_sof,
    output wire         mac_eof,
    output wire [1:0]   mac_port,
    output wire [15:0]  mac_llid,
    output wire         mac_err,
    output wire [31:0]  mac_arrival,

    output wire         busy,
    output wire [3:0]   count_frame,
    output wire [3:0]   count_cw_corrected,
    output wire [3:0]   count_cw_uncorrectable
);

    localparam TAG_W   = 2;
    localparam FRAME_W = 69;

    // -----------------------------------------------------------------------
    // Scheduler
    // -----------------------------------------------------------------------

    wire [3:0]         scheduler_read_valid;
    wire [35:0]        scheduler_read_addr;
    wire               cw_ready;
    wire               cw_start;
    wire               beat_valid;
    wire [63:0]        beat_data;
    wire [3:0]         beat_count;
    wire               beat_first;
    wire               beat_last;
    wire [7:0]         beat_len;
    wire [TAG_W-1:0]   beat_tag;
    wire               frame_valid;
    wire [FRAME_W-1:0] frame_data;
    wire               frame_pop;
    wire               scheduler_busy;

    brx_scheduler #(
        .FRAME_W       (FRAME_W),
        .FRAME_DEPTH   (6),
        .FRAME_INDEX_W (3),
        .ORDER_DEPTH   (168),
        .ORDER_INDEX_W (8)
    ) u_scheduler (
        .clk           (clk),
        .rst_n         (rst_n),
        .frame_done    (frame_done),
        .read_valid    (scheduler_read_valid),
        .read_addr     (scheduler_read_addr),
        .ram_read_data (ram_read_data),
        .cw_ready      (cw_ready),
        .cw_start      (cw_start),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_count    (beat_count),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_len      (beat_len),
        .beat_tag      (beat_tag),
        .frame_valid   (frame_valid),
        .frame_data    (frame_data),
        .frame_pop     (frame_pop),
        .busy          (scheduler_busy)
    );

    // -----------------------------------------------------------------------
    // RS stages
    // -----------------------------------------------------------------------

    wire               syn_valid;
    wire               syn_ready;
    wire [127:0]       syn_data;
    wire               syn_zero;
    wire [7:0]         syn_len;
    wire [TAG_W-1:0]   syn_tag;

    brx_syndrome #(
        .TAG_W (TAG_W)
    ) u_syndrome (
        .clk        (clk),
        .rst_n      (rst_n),
        .cw_start   (cw_start),
        .cw_ready   (cw_ready),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_count (beat_count),
        .beat_first (beat_first),
        .beat_last  (beat_last),
        .beat_len   (beat_len),
        .beat_tag   (beat_tag),
        .syn_valid  (syn_valid),
        .syn_ready  (syn_ready),
        .syn_data   (syn_data),
        .syn_zero   (syn_zero),
        .syn_len    (syn_len),
        .syn_tag    (syn_tag)
    );

    wire               kes_valid;
    wire               kes_ready;
    wire [71:0]        kes_lambda;
    wire [63:0]        kes_omega;
    wire [3:0]         kes_degree;
    wire               kes_zero;
    wire               kes_fail;
    wire [7:0]         kes_len;
    wire [TAG_W-1:0]   kes_tag;

    brx_key_equation #(
        .TAG_W (TAG_W)
    ) u_key_equation (
        .clk        (clk),
        .rst_n      (rst_n),
        .syn_valid  (syn_valid),
        .syn_ready  (syn_ready),
        .syn_data   (syn_data),
        .syn_zero   (syn_zero),
        .syn_len    (syn_len),
        .syn_tag    (syn_tag),
        .kes_valid  (kes_valid),
        .kes_ready  (kes_ready),
        .kes_lambda (kes_lambda),
        .kes_omega  (kes_omega),
        .kes_degree (kes_degree),
        .kes_zero   (kes_zero),
        .kes_fail   (kes_fail),
        .kes_len    (kes_len),
        .kes_tag    (kes_tag)
    );

    wire               err_valid;
    wire               err_ready;
    wire               err_end;
    wire [4:0]         err_beat;
    wire [7:0]         err_mask;
    wire [63:0]        err_value;
    wire               err_fail;
    wire [3:0]         err_count;
    wire [TAG_W-1:0]   err_tag;

    brx_chien_forney #(
        .TAG_W (TAG_W),
        .P     (8)
    ) u_chien_forney (
        .clk        (clk),
        .rst_n      (rst_n),
        .kes_valid  (kes_valid),
        .kes_ready  (kes_ready),
        .kes_lambda (kes_lambda),
        .kes_omega  (kes_omega),
        .kes_degree (kes_degree),
        .kes_zero   (kes_zero),
        .kes_fail   (kes_fail),
        .kes_len    (kes_len),
        .kes_tag    (kes_tag),
        .err_valid  (err_valid),
        .err_ready  (err_ready),
        .err_end    (err_end),
        .err_beat   (err_beat),
        .err_mask   (err_mask),
        .err_value  (err_value),
        .err_fail   (err_fail),
        .err_count  (err_count),
        .err_len    (),
        .err_tag    (err_tag)
    );

    // -----------------------------------------------------------------------
    // Error queue
    // -----------------------------------------------------------------------

    wire [3:0]         queue_count;
    wire [127:0]       queue_entries;
    wire [3:0]         queue_entry_count;
    wire               queue_fail;
    wire               queue_corrected;
    wire [TAG_W-1:0]   queue_tag;
    wire               queue_pop;

    brx_error_queue #(
        .SLOTS        (10),
        .SLOT_INDEX_W (4),
        .SLOT_COUNT_W (4)
    ) u_error_queue (
        .clk               (clk),
        .rst_n             (rst_n),
        .err_valid         (err_valid),
        .err_ready         (err_ready),
        .err_end           (err_end),
        .err_beat          (err_beat),
        .err_mask          (err_mask),
        .err_value         (err_value),
        .err_fail          (err_fail),
        .err_count         (err_count),
        .err_tag           (err_tag),
        .queue_count       (queue_count),
        .queue_entries     (queue_entries),
        .queue_entry_count (queue_entry_count),
        .queue_fail        (queue_fail),
        .queue_corrected   (queue_corrected),
        .queue_tag         (queue_tag),
        .queue_pop         (queue_pop)
    );

    // -----------------------------------------------------------------------
    // Output stage
    // -----------------------------------------------------------------------

    wire               output_read_request;
    wire [1:0]         output_read_port;
    wire [8:0]         output_read_addr;
    wire               output_read_grant;
    wire               output_busy;

    brx_output_stage #(
        .FRAME_W      (FRAME_W),
        .SLOT_COUNT_W (4),
        .MAC_DEPTH    (5),
        .MAC_INDEX_W  (3)
    ) u_output_stage (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .frame_valid            (frame_valid),
        .frame_data             (frame_data),
        .frame_pop              (frame_pop),
        .queue_count            (queue_count),
        .queue_entries          (queue_entries),
        .queue_entry_count      (queue_entry_count),
        .queue_fail             (queue_fail),
        .queue_corrected        (queue_corrected),
        .queue_tag              (queue_tag),
        .queue_pop              (queue_pop),
        .read_request           (output_read_request),
        .read_port              (output_read_port),
        .read_addr              (output_read_addr),
        .read_grant             (output_read_grant),
        .ram_read_data          (ram_read_data),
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
        .release_valid          (release_valid),
        .release_pointer        (release_pointer),
        .count_frame            (count_frame),
        .count_cw_corrected     (count_cw_corrected),
        .count_cw_uncorrectable (count_cw_uncorrectable),
        .busy                   (output_busy)
    );

    // -----------------------------------------------------------------------
    // Read ports
    // -----------------------------------------------------------------------

    // The scheduler's request comes from its own register and always wins;
    // the output stage takes the port in any other cycle.
    assign output_read_grant = output_read_request && !scheduler_read_valid[output_read_port];

    wire [3:0] output_grant_port = output_read_grant ? (4'd1 << output_read_port) : 4'd0;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_read_port
            reg       enable_q;
            reg [8:0] addr_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable_q <= 1'b0;
                    addr_q   <= 9'd0;
                end else begin
                    enable_q <= scheduler_read_valid[port] || output_grant_port[port];
                    if (scheduler_read_valid[port]) begin
                        addr_q <= scheduler_read_addr[9*port +: 9];
                    end else if (output_grant_port[port]) begin
                        addr_q <= output_read_addr;
                    end
                end
            end

            assign ram_read_enable[port]      = enable_q;
            assign ram_read_addr[9*port +: 9] = addr_q;
        end
    endgenerate

    assign busy = scheduler_busy || output_busy;

endmodule
