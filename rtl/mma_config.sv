// Configuration registers and the core side of the ring handshake.
// The ring node holds address, data and request, and the core acts only on a rising edge of
// the synchronized request. Reads and most writes answer in the next cycle. A bypass-map
// write raises bypass_pending, which stops new computes, and is applied, then acknowledged,
// once the array and drain are empty.
module mma_config
  import mma_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // ring handshake
  input  logic                 ring_req,
  input  logic [7:0]           ring_addr,
  input  logic [31:0]          ring_wdata,
  input  logic                 ring_write,
  output logic                 ring_ack,
  output logic [31:0]          ring_rdata,
  output logic                 ring_error,
  output logic                 core_in_reset,

  // sequencer
  output logic                 bypass_pending,
  input  logic                 array_empty,

  // tiles
  output logic [63:0]          bypass_map,
  output logic                 irq_enable,
  output logic [15:0]          inject_strobe,
  output logic [ROW_BITS-1:0]  inject_row,
  output logic [2:0]           inject_col,
  output logic [4:0]           inject_bit,

  // error log
  input  logic                 err_valid,
  input  logic [3:0]           err_row,
  input  logic [4:0]           err_col,
  input  logic [7:0]           err_count,
  output logic                 err_clear,

  // active cycles
  input  logic [31:0]          active_count,
  output logic                 active_clear
);

  localparam logic [1:0] HS_IDLE = 2'd0;
  localparam logic [1:0] HS_HOLD = 2'd1;
  localparam logic [1:0] HS_ACK  = 2'd2;

  localparam int TILES = GRID_ROWS * GRID_COLS;

  logic        req_sync;
  logic        req_prev;
  logic        req_rise;
  logic [1:0]  hs_state;
  logic [31:0] inject_value;
  logic [31:0] hold_value;
  logic        hold_high;

  // decode of the request
  logic        access_read_ok;
  logic        access_write_ok;
  logic        access_bypass;
  logic [31:0] read_value;
  logic [TILES-1:0] inject_select;

  // Request crossing
  // The synchronizer and req_prev reset to 1, so a request that is still high when the core
  // leaves reset is never taken as a new one.
  mma_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (ring_req),
    .q    (req_sync)
  );

  assign req_rise = (hs_state == HS_IDLE) && req_sync && !req_prev;

  // Register decode
  always_comb begin
    access_read_ok  = 1'b0;
    access_write_ok = 1'b0;
    access_bypass   = 1'b0;
    read_value      = '0;
    case (ring_addr)
      REG_ID: begin
        access_read_ok = 1'b1;
        read_value     = ID_VALUE;
      end
      REG_CONTROL: begin
        access_read_ok  = 1'b1;
        access_write_ok = 1'b1;
        read_value      = {31'd0, irq_enable};
      end
      REG_BYPASS_LO: begin
        access_read_ok  = 1'b1;
        access_write_ok = 1'b1;
        access_bypass   = 1'b1;
        read_value      = bypass_map[31:0];
      end
      REG_BYPASS_HI: begin
        access_read_ok  = 1'b1;
        access_write_ok = 1'b1;
        access_bypass   = 1'b1;
        read_value      = bypass_map[63:32];
      end
      REG_INJECT: begin
        access_read_ok  = 1'b1;
        access_write_ok = 1'b1;
        read_value      = inject_value;
      end
      REG_ERROR_LOG: begin
        access_read_ok  = 1'b1;
        access_write_ok = 1'b1;
        read_value      = {err_valid, 11'd0, err_count, 3'd0, err_col, err_row};
      end
      REG_STATUS: begin
        access_read_ok = 1'b1;
        read_value     = {31'd0, !array_empty};
      end
      REG_ACTIVE: begin
        access_read_ok  = 1'b1;
        access_write_ok = 1'b1;
        read_value      = active_count;
      end
      default: begin
      end
    endcase
  end

  // Injection target: tile of the logical row and column
  always_comb begin
    int row;
    int col;
    row = int'(ring_wdata[13:10]);
    col = int'(ring_wdata[9:5]);
    for (int t = 0; t < TILES; t++) begin
      inject_select[t] = (row < ARRAY_ROWS) && ((row / ROWS) * GRID_COLS + col / TILE_COLS == t);
    end
  end

  // Handshake
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hs_state       <= HS_IDLE;
      req_prev       <= 1'b1;
      ring_ack       <= 1'b0;
      ring_error     <= 1'b0;
      bypass_pending <= 1'b0;
    end else begin
      case (hs_state)
        HS_IDLE: begin
          req_prev <= req_sync;
          if (req_rise) begin
            if (ring_write && access_bypass) begin
              hs_state       <= HS_HOLD;
              bypass_pending <= 1'b1;
            end else begin
              hs_state   <= HS_ACK;
              ring_ack   <= 1'b1;
              ring_error <= ring_write ? !access_write_ok : !access_read_ok;
            end
          end
        end
        HS_HOLD: begin
          // A request that falls while held was dropped by a ring reset. The write still
          // completes, but gets no acknowledge, and req_prev stays low so that the next
          // request is seen as rising.
          req_prev <= req_prev && req_sync;
          if (array_empty) begin
            bypass_pending <= 1'b0;
            if (req_prev && req_sync) begin
              hs_state   <= HS_ACK;
              ring_ack   <= 1'b1;
              ring_error <= 1'b0;
            end else begin
              hs_state <= HS_IDLE;
            end
          end
        end
        default: begin
          req_prev <= req_sync;
          if (!req_sync) begin
            hs_state <= HS_IDLE;
            ring_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_rise) begin
      ring_rdata <= read_value;
      hold_value <= ring_wdata;
      hold_high  <= (ring_addr == REG_BYPASS_HI);
    end
  end

  // Registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      irq_enable    <= 1'b0;
      bypass_map    <= '0;
      inject_value  <= '0;
      inject_strobe <= '0;
      err_clear     <= 1'b0;
      active_clear  <= 1'b0;
    end else begin
      core_in_reset <= 1'b0;
      inject_strobe <= '0;
      err_clear     <= 1'b0;
      active_clear  <= 1'b0;
      if (req_rise && ring_write) begin
        case (ring_addr)
          REG_CONTROL: begin
            irq_enable <= ring_wdata[0];
          end
          REG_INJECT: begin
            inject_value <= ring_wdata;
            if (ring_wdata[31]) begin
              inject_strobe <= inject_select;
            end
          end
          REG_ERROR_LOG: begin
            err_clear <= ring_wdata[31];
          end
          REG_ACTIVE: begin
            active_clear <= 1'b1;
          end
          default: begin
          end
        endcase
      end
      if (hs_state == HS_HOLD && array_empty) begin
        if (hold_high) begin
          bypass_map[63:32] <= hold_value;
        end else begin
          bypass_map[31:0] <= hold_value;
        end
      end
    end
  end

  // Injection fields stay valid from the strobe until the next INJECT write.
  assign inject_row = ROW_BITS'(int'(inject_value[13:10]) % ROWS);
  assign inject_col = inject_value[7:5];
  assign inject_bit = inject_value[4:0];

`ifndef SYNTHESIS
  a_map_only_when_empty : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !$stable(bypass_map) |-> $past(array_empty && bypass_pending));
  a_strobe_one_cycle : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    inject_strobe != '0 |=> inject_strobe == '0);
`endif

endmodule
