// Small synchronous FIFO, head visible while not empty, push allowed when full if popping
module mma_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,
  output logic [WIDTH-1:0]     head,
  output logic                 empty,
  output logic                 full
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [ADDR_BITS-1:0] write_ptr;
  logic [ADDR_BITS-1:0] read_ptr;
  logic                 do_push;
  logic                 do_pop;
  logic [ADDR_BITS:0]   level;

  assign empty   = (level == '0);
  assign full    = (level == (ADDR_BITS+1)'(DEPTH));
  assign do_pop  = pop && !empty;
  assign do_push = push && (!full || do_pop);
  assign head    = entry[read_ptr];

  // storage
  always_ff @(posedge clk) begin
    if (do_push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      level     <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (do_push && !do_pop) begin
        level <= level + 1'b1;
      end else if (do_pop && !do_push) begin
        level <= level - 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !full || pop);
  a_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> !empty);
`endif

endmodule
