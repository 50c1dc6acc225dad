// Row feeder. Each activation word from the buffer is registered once, and
// row i then passes through i + 1 skew stages, so the row's output register
// holds the word FEED_LAT + i cycles after it left the buffer. The mod-3
// residue of a byte is formed only as it enters its lane's output register,
// which keeps it out of the skew flops. Stage k of every lane holds the same
// word at the same time, so one clock gate per stage, opened by the valid of
// the stage before, serves every lane at that stage, and the flags travel in
// one chain shared by all.
module mma_row_feeder
  import mma_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [ACT_WORD-1:0]     in_data,
  output logic [ARRAY_ROWS*8-1:0] act_data,
  output logic [ARRAY_ROWS*2-1:0] act_res,
  output logic [ARRAY_ROWS-1:0]   act_valid,
  output logic [ARRAY_ROWS-1:0]   act_first,
  output logic [ARRAY_ROWS-1:0]   act_last
);

  function automatic logic [1:0] residue_add(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // The base-4 digits of a byte sum to its value mod 3. The top digit is signed
  // (b6 - 2 b7), which is b6 + b7 mod 3.
  function automatic logic [1:0] byte_residue(input logic [7:0] value);
    logic [7:0] digit;
    for (int i = 0; i < 3; i++) begin
      digit[2*i+:2] = (value[2*i+:2] == 2'd3) ? 2'd0 : value[2*i+:2];
    end
    digit[7:6] = {value[7] && value[6], value[7] ^ value[6]};
    return residue_add(residue_add(digit[1:0], digit[3:2]), residue_add(digit[5:4], digit[7:6]));
  endfunction

  // entry stage
  logic                    entry_clk;
  logic [ACT_WORD-1:0]     entry_data;
  logic                    entry_valid;
  logic                    entry_first;
  logic                    entry_last;

  mma_clock_gate u_entry_gate (
    .clk        (core_clk),
    .enable     (in_valid),
    .test_enable(scan_enable),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= in_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last  <= 1'b0;
    end else begin
      entry_valid <= in_valid;
      entry_first <= in_first;
      entry_last  <= in_last;
    end
  end

  // flag chain
  logic [ARRAY_ROWS-1:0] skew_valid;
  logic [ARRAY_ROWS-1:0] skew_first;
  logic [ARRAY_ROWS-1:0] skew_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skew_valid <= '0;
      skew_first <= '0;
      skew_last  <= '0;
    end else begin
      skew_valid <= {skew_valid[ARRAY_ROWS-2:0], entry_valid};
      skew_first <= {skew_first[ARRAY_ROWS-2:0], entry_first};
      skew_last  <= {skew_last[ARRAY_ROWS-2:0], entry_last};
    end
  end

  assign act_valid = skew_valid;
  assign act_first = skew_first;
  assign act_last  = skew_last;

  // skew stages
  logic [ARRAY_ROWS-1:0] stage_enable;

  assign stage_enable = {skew_valid[ARRAY_ROWS-2:0], entry_valid};

  for (genvar stage = 0; stage < ARRAY_ROWS; stage++) begin : g_stage
    logic stage_clk;

    mma_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_enable),
      .gated_clk  (stage_clk)
    );

    for (genvar lane = stage; lane < ARRAY_ROWS; lane++) begin : g_lane
      logic [7:0] source;
      logic [7:0] data;

      if (stage == 0) begin : g_first
        assign source = entry_data[8*lane+:8];
      end else begin : g_next
        assign source = g_stage[stage-1].g_lane[lane].data;
      end

      always_ff @(posedge stage_clk) begin
        data <= source;
      end

      if (lane == stage) begin : g_last
        logic [1:0] res;

        always_ff @(posedge stage_clk) begin
          res <= byte_residue(source);
        end
      end
    end
  end

  for (genvar lane = 0; lane < ARRAY_ROWS; lane++) begin : g_output
    assign act_data[8*lane+:8] = g_stage[lane].g_lane[lane].data;
    assign act_res[2*lane+:2]  = g_stage[lane].g_lane[lane].g_last.res;
  end

`ifndef SYNTHESIS
  a_flags_on_valid : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    (in_first || in_last) |-> in_valid);
`endif

endmodule
