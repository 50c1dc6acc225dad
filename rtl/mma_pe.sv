// Processing element of the tile array. The operand stage passes the activation
// east and the weight south, the product stage holds their product and residue,
// and the accumulator restarts on the first product of a block or adds to the
// running sum. The cycle after a block's last product the sum is copied into the
// drain register, with an armed injection flipping one bit, and the drain pair
// shifts east every cycle.
module mma_pe
  import mma_pkg::*;
(
  input  logic        clk,
  input  logic        operand_clk,
  input  logic        product_clk,
  input  logic        sum_clk,
  input  logic        drain_clk,
  input  logic        rst_n,

  input  logic [7:0]  act_in_data,
  input  logic [1:0]  act_in_res,
  input  logic        act_in_valid,
  input  logic        act_in_first,
  input  logic        act_in_last,
  output logic [7:0]  act_out_data,
  output logic [1:0]  act_out_res,
  output logic        act_out_valid,
  output logic        act_out_first,
  output logic        act_out_last,

  input  logic [7:0]  wgt_in_data,
  input  logic [1:0]  wgt_in_res,
  input  logic        wgt_in_valid,
  output logic [7:0]  wgt_out_data,
  output logic [1:0]  wgt_out_res,
  output logic        wgt_out_valid,

  input  logic [31:0] drain_in_data,
  input  logic [1:0]  drain_in_res,
  input  logic        drain_in_valid,
  output logic [31:0] drain_out_data,
  output logic [1:0]  drain_out_res,
  output logic        drain_out_valid,

  input  logic [31:0] inject_flip,
  output logic        completed,
  output logic        operand_wake,
  output logic        product_wake,
  output logic        sum_wake,
  output logic        drain_wake,
  output logic        busy
);

  // stage clocks come from the column's gates; these say when a stage must take data
  logic act_valid_q;
  logic prod_valid_q;
  logic drain_write;
  logic drain_enable;
  logic drain_valid_q;

  assign operand_wake = act_in_valid | wgt_in_valid;
  assign product_wake = act_valid_q;
  assign sum_wake     = prod_valid_q;
  assign drain_wake   = drain_enable | drain_valid_q;

  // operand stage
  logic signed [7:0] act_data_q;
  logic [1:0]        act_res_q;
  logic              act_first_q;
  logic              act_last_q;
  logic signed [7:0] wgt_data_q;
  logic [1:0]        wgt_res_q;
  logic              wgt_valid_q;

  always_ff @(posedge operand_clk) begin
    act_data_q <= act_in_data;
    act_res_q  <= act_in_res;
  end

  always_ff @(posedge operand_clk) begin
    wgt_data_q <= wgt_in_data;
    wgt_res_q  <= wgt_in_res;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
      act_first_q <= 1'b0;
      act_last_q  <= 1'b0;
      wgt_valid_q <= 1'b0;
    end else begin
      act_valid_q <= act_in_valid;
      act_first_q <= act_in_first;
      act_last_q  <= act_in_last;
      wgt_valid_q <= wgt_in_valid;
    end
  end

  assign act_out_data  = act_data_q;
  assign act_out_res   = act_res_q;
  assign act_out_valid = act_valid_q;
  assign act_out_first = act_first_q;
  assign act_out_last  = act_last_q;
  assign wgt_out_data  = wgt_data_q;
  assign wgt_out_res   = wgt_res_q;
  assign wgt_out_valid = wgt_valid_q;

  // product stage
  logic signed [15:0] prod_q;
  logic [1:0]         prod_res_next;
  logic [1:0]         prod_res_q;
  logic               prod_first_q;
  logic               prod_last_q;

  always_comb begin
    if (act_res_q == 2'd0 || wgt_res_q == 2'd0) begin
      prod_res_next = 2'd0;
    end else if (act_res_q == wgt_res_q) begin
      prod_res_next = 2'd1;
    end else begin
      prod_res_next = 2'd2;
    end
  end

  always_ff @(posedge product_clk) begin
    prod_q     <= 16'(act_data_q) * 16'(wgt_data_q);
    prod_res_q <= prod_res_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid_q <= 1'b0;
      prod_first_q <= 1'b0;
      prod_last_q  <= 1'b0;
    end else begin
      prod_valid_q <= act_valid_q;
      prod_first_q <= act_first_q;
      prod_last_q  <= act_last_q;
    end
  end

  // accumulate loop
  logic [31:0] prod_wide;
  logic [31:0] acc_sum;
  logic [31:0] acc_next;
  logic [31:0] acc_q;
  logic [2:0]  acc_res_sum;
  logic [1:0]  acc_res_wrap;
  logic [1:0]  acc_res_next;
  logic [1:0]  acc_res_q;
  logic        acc_done_q;

  assign prod_wide = 32'(prod_q);
  assign acc_sum   = acc_q + prod_wide;
  assign acc_next  = prod_first_q ? prod_wide : acc_sum;

  assign acc_res_sum  = {1'b0, acc_res_q} + {1'b0, prod_res_q};
  assign acc_res_wrap = (acc_res_sum >= 3'd3) ? 2'(acc_res_sum - 3'd3) : acc_res_sum[1:0];
  assign acc_res_next = prod_first_q ? prod_res_q : acc_res_wrap;

  always_ff @(posedge sum_clk) begin
    acc_q     <= acc_next;
    acc_res_q <= acc_res_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done_q <= 1'b0;
    end else begin
      acc_done_q <= prod_valid_q & prod_last_q;
    end
  end

  // drain register and pipeline register
  logic [31:0] drain_next_data;
  logic [1:0]  drain_next_res;
  logic [31:0] drain_data_q;
  logic [1:0]  drain_res_q;
  logic [31:0] pipe_data_q;
  logic [1:0]  pipe_res_q;
  logic        pipe_valid_q;

  assign drain_write     = acc_done_q;
  assign completed       = acc_done_q;
  assign drain_enable    = drain_write | drain_in_valid;
  assign drain_next_data = drain_write ? (acc_q ^ inject_flip) : drain_in_data;
  assign drain_next_res  = drain_write ? acc_res_q : drain_in_res;

  always_ff @(posedge drain_clk) begin
    drain_data_q <= drain_next_data;
    drain_res_q  <= drain_next_res;
  end

  always_ff @(posedge drain_clk) begin
    pipe_data_q <= drain_data_q;
    pipe_res_q  <= drain_res_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      pipe_valid_q  <= 1'b0;
    end else begin
      drain_valid_q <= drain_enable;
      pipe_valid_q  <= drain_valid_q;
    end
  end

  assign drain_out_data  = pipe_data_q;
  assign drain_out_res   = pipe_res_q;
  assign drain_out_valid = pipe_valid_q;

  assign busy = act_valid_q | wgt_valid_q | prod_valid_q | acc_done_q | drain_valid_q | pipe_valid_q;

  // rules
  operands_meet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    act_valid_q == wgt_valid_q);

  operand_residue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !act_valid_q || ((act_res_q != 2'd3) && (wgt_res_q != 2'd3)));

  sum_residue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !acc_done_q || (acc_res_q != 2'd3));

  slot_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(drain_write && drain_in_valid));

endmodule
