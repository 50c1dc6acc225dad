// Top whose command ready has no reset, so it stays unknown after reset
module khaki_mma
  import mma_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,
  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic [BEAT-1:0]       load_data,
  output logic                  unload_valid,
  input  logic                  unload_ready,
  output logic [BEAT-1:0]       unload_data,
  output logic                  unload_last,
  output logic                  irq_fault,
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,
  input  logic [2:0]            ring_node_id,
  input  logic                  scan_enable,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  always_ff @(posedge core_clk) begin
    cmd_ready <= !cmd_valid && cmd_ready;
  end

  assign load_ready     = 1'b0;
  assign unload_valid   = 1'b0;
  assign unload_data    = '0;
  assign unload_last    = 1'b0;
  assign irq_fault      = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = 8'd0;
  assign scan_out       = '0;

endmodule
