// ---------------------------------------------------------------------------
// brx_error_queue.v  Corrections of each codeword for the output stage
// ---------------------------------------------------------------------------

module brx_error_queue #(
    parameter SLOTS        = 10,
    parameter SLOT_INDEX_W = 4,
    parameter SLOT_COUNT_W = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire                    err_valid,
    output wire                    err_ready,
    input  wire                    err_end,
    input  wire [4:0]              err_beat,
    input  wire [7:0]              err_mask,
    input  wire [63:0]             err_value,
    input  wire                    err_fail,
    input  wire [3:0]              err_count,
    input  wire [1:0]              err_tag,

    output reg  [SLOT_COUNT_W-1:0] queue_count,
    output reg  [127:0]            queue_entries,
    output wire [3:0]              queue_entry_count,
    output wire                    queue_fail,
    output wire                    queue_corrected,
    output wire [1:0]              queue_tag,
    input  wire                    queue_pop
);

    localparam [SLOT_INDEX_W-1:0] LAST_SLOT = SLOTS - 1;
    localparam [SLOT_COUNT_W-1:0] SLOT_LIMIT = SLOTS;

    // -----------------------------------------------------------------------
    // Record staging
    // -----------------------------------------------------------------------

    // Two records wait here, so that a beat record with several lanes in
    // error is taken at once and written out one error a cycle behind it.
    localparam RECORD_W = 82;

    wire                record_push;
    wire [RECORD_W-1:0] record_push_data;
    wire                record_pop;
    wire [RECORD_W-1:0] record;
    wire                record_empty;
    wire                record_full;

    assign record_push      = err_valid && !record_full;
    assign err_ready        = !record_full;
    assign record_push_data = {err_tag,
                               (err_count != 4'd0) && !err_fail,
                               err_fail,
                               err_value,
                               err_mask,
                               err_beat,
                               err_end};

    brx_decoder_fifo #(
        .WIDTH   (RECORD_W),
        .DEPTH   (2),
        .INDEX_W (1)
    ) u_record_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (record_push),
        .push_data (record_push_data),
        .pop       (record_pop),
        .head      (record),
        .empty     (record_empty),
        .full      (record_full)
    );

    wire        record_end       = record[0];
    wire [4:0]  record_beat      = record[5:1];
    wire [7:0]  record_mask      = record[13:6];
    wire [63:0] record_value     = record[77:14];
    wire        record_fail      = record[78];
    wire        record_corrected = record[79];
    wire [1:0]  record_tag       = record[81:80];

    // -----------------------------------------------------------------------
    // One error a cycle
    // -----------------------------------------------------------------------

    reg  [SLOT_INDEX_W-1:0] tail_slot;
    reg  [SLOT_INDEX_W-1:0] head_slot;
    reg  [3:0]              entry_index;
    reg  [7:0]              done_mask;
    reg  [2:0]              error_lane;
    reg  [7:0]              error_value;

    wire [7:0]              remaining_mask;
    wire [7:0]              lowest_lane;
    wire                    last_error;
    wire                    slot_free;
    wire                    serial_step;
    wire                    entry_write;
    wire                    end_write;

    assign remaining_mask = record_mask & ~done_mask;
    assign lowest_lane    = 8'd1 << error_lane;
    assign last_error     = ((remaining_mask & ~lowest_lane) == 8'd0);
    assign slot_free      = (queue_count != SLOT_LIMIT);
    assign serial_step    = !record_empty && slot_free;
    assign record_pop     = serial_step && (record_end || last_error);
    assign end_write      = serial_step && record_end;

    // Errors past the eighth can only come with a failed codeword: drop them
    assign entry_write    = serial_step && !record_end && (remaining_mask != 8'd0) && !entry_index[3];

    // Lowest lane still to write
    integer lane;

    always @(*) begin
        error_lane = 3'd0;
        for (lane = 7; lane >= 0; lane = lane - 1) begin
            if (remaining_mask[lane]) begin
                error_lane = lane[2:0];
            end
        end
        error_value = record_value[8*error_lane +: 8];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_mask <= 8'd0;
        end else if (record_pop) begin
            done_mask <= 8'd0;
        end else if (serial_step) begin
            done_mask <= done_mask | lowest_lane;
        end
    end

    // -----------------------------------------------------------------------
    // Codeword slots
    // -----------------------------------------------------------------------

    // Entry: beat 15:11, lane 10:8, value 7:0.  Slot: count 3:0, fail 4,
    // corrected 5, tag 7:6
    reg [15:0] entry_store [0:8*SLOTS-1];
    reg [7:0]  slot_store  [0:SLOTS-1];

    wire [7:0] head_info;

    always @(posedge clk) begin
        if (entry_write) begin
            entry_store[{tail_slot, entry_index[2:0]}] <= {record_beat, error_lane, error_value};
        end
        if (end_write) begin
            slot_store[tail_slot] <= {record_tag, record_corrected, record_fail, entry_index};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_slot   <= {SLOT_INDEX_W{1'b0}};
            head_slot   <= {SLOT_INDEX_W{1'b0}};
            entry_index <= 4'd0;
            queue_count <= {SLOT_COUNT_W{1'b0}};
        end else begin
            if (end_write) begin
                entry_index <= 4'd0;
                if (tail_slot == LAST_SLOT) begin
                    tail_slot <= {SLOT_INDEX_W{1'b0}};
                end else begin
                    tail_slot <= tail_slot + 1'b1;
                end
            end else if (entry_write) begin
                entry_index <= entry_index + 4'd1;
            end
            if (queue_pop) begin
                if (head_slot == LAST_SLOT) begin
                    head_slot <= {SLOT_INDEX_W{1'b0}};
                end else begin
                    head_slot <= head_slot + 1'b1;
                end
            end
            if (end_write && !queue_pop) begin
                queue_count <= queue_count + 1'b1;
            end else if (queue_pop && !end_write) begin
                queue_count <= queue_count - 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Oldest codeword
    // -----------------------------------------------------------------------

    integer entry;

    always @(*) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            queue_entries[16*entry +: 16] = entry_store[{head_slot, entry[2:0]}];
        end
    end

    assign head_info         = slot_store[head_slot];
    assign queue_entry_count = head_info[3:0];
    assign queue_fail        = head_info[4];
    assign queue_corrected   = head_info[5];
    assign queue_tag         = head_info[7:6];

endmodule
