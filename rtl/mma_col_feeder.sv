// Column feeder. Each weight word from the buffer is registered once, and
// column j then passes through j + 1 skew stages, so the column's output
// register holds the word FEED_LAT + j cycles after it left the buffer. The
// mod-3 residue of a byte is formed only as it enters its lane's output
// register, which keeps it out of the skew flops. Stage k of every lane holds
// the same word at the same time, so one clock gate per stage, opened by the
// valid of the stage before, serves every lane at that stage.
module mma_col_feeder
  import mma_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,
  input  logic                    in_valid,
  input  logic [WGT_WORD-1:0]     in_data,
  output logic [ARRAY_COLS*8-1:0] wgt_data,
  output logic [ARRAY_COLS*2-1:0] wgt_res,
  output logic [ARRAY_COLS-1:0]   wgt_valid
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
  logic [WGT_WORD-1:0]     entry_data;
  logic                    entry_valid;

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
    end else begin
      entry_valid <= in_valid;
    end
  end

  // valid chain
  logic [ARRAY_COLS-1:0] skew_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skew_valid <= '0;
    end else begin
      skew_valid <= {skew_valid[ARRAY_COLS-2:0], entry_valid};
    end
  end

  assign wgt_valid = skew_valid;

  // skew stages
  logic [ARRAY_COLS-1:0] stage_enable;

  assign stage_enable = {skew_valid[ARRAY_COLS-2:0], entry_valid};

  for (genvar stage = 0; stage < ARRAY_COLS; stage++) begin : g_stage
    logic stage_clk;

    mma_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_enable),
      .gated_clk  (stage_clk)
    );

    for (genvar lane = stage; lane < ARRAY_COLS; lane++) begin : g_lane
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

  for (genvar lane = 0; lane < ARRAY_COLS; lane++) begin : g_output
    assign wgt_data[8*lane+:8] = g_stage[lane].g_lane[lane].data;
    assign wgt_res[2*lane+:2]  = g_stage[lane].g_lane[lane].g_last.res;
  end

endmodule
