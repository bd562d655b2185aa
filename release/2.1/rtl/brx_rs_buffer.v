// ---------------------------------------------------------------------------
// brx_rs_buffer.v  Two-entry buffer between decoder stages
// ---------------------------------------------------------------------------

module brx_rs_buffer #(
  parameter integer WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg [WIDTH-1:0] entry_0;
  reg [WIDTH-1:0] entry_1;
  reg             write_slot;
  reg             read_slot;
  reg [1:0]       fill;

  wire push = in_valid & in_ready;
  wire pop  = out_valid & out_ready;

  assign in_ready  = ~fill[1];
  assign out_valid = |fill;
  assign out_data  = read_slot ? entry_1 : entry_0;

  // -- Storage ----------------------------------------------------------------
  always @(posedge clk) begin
    if (push & ~write_slot) begin
      entry_0 <= in_data;
    end
    if (push & write_slot) begin
      entry_1 <= in_data;
    end
  end

  // -- Pointers ---------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      fill       <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      fill <= fill + {1'b0, push} - {1'b0, pop};
    end
  end

endmodule
