// Ring node on ring_clk.
// Every byte that is not part of a request for this node goes out unchanged one cycle later.
// A complete request for this node is staged, handed to the core through a four-phase
// request and acknowledge, and answered once the input has been idle for a cycle. While the
// core is in reset every request is answered with an error, and a request in flight is
// aborted with one.
module mma_ring_node
  import mma_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [2:0]  ring_node_id,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // core handshake
  output logic        ring_req,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  output logic        ring_write,
  input  logic        ring_ack,
  input  logic [31:0] ring_rdata,
  input  logic        ring_error,
  input  logic        core_in_reset
);

  localparam logic [1:0] HS_IDLE   = 2'd0;
  localparam logic [1:0] HS_LAUNCH = 2'd1;
  localparam logic [1:0] HS_WAIT   = 2'd2;

  // crossings
  logic        ack_sync;
  logic        core_reset_sync;

  // packet parser
  logic        in_packet;
  logic [2:0]  byte_count;
  logic        packet_mine;
  logic        packet_write;
  logic        header_mine;
  logic        byte_mine;
  logic        forward;
  logic        request_complete;
  logic        skip_q;
  logic        skipping;

  // staged request
  logic        staged_valid;
  logic        staged_write;
  logic [7:0]  staged_addr;
  logic [31:0] staged_data;

  // handshake
  logic [1:0]  hs_state;
  logic        launch;
  logic        answer_now;
  logic        answer_error_now;
  logic        answer_write_now;
  logic [7:0]  answer_addr_now;

  // answer
  logic        answer_pending;
  logic [2:0]  answer_index;
  logic        answer_write;
  logic        answer_error;
  logic [7:0]  answer_addr;
  logic [31:0] answer_data;
  logic [2:0]  answer_last;
  logic        answer_send;
  logic [7:0]  answer_byte;

  // Crossings from the core
  // Both copies reset to 1, so after a ring reset the node waits until it has seen the core
  // out of reset and its acknowledge low before it raises a request.
  mma_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (ring_ack),
    .q    (ack_sync)
  );

  mma_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (core_in_reset),
    .q    (core_reset_sync)
  );

  // Packet parser
  assign header_mine      = !ring_in_data[7] && (ring_in_data[4:2] == ring_node_id);
  assign byte_mine        = in_packet ? packet_mine : header_mine;
  assign skipping         = !rst_n || skip_q;
  assign forward          = ring_in_valid && !byte_mine && !skipping;
  assign request_complete = !ring_in_valid && in_packet && packet_mine && (byte_count == (packet_write ? 3'd6 : 3'd2));

  // in_packet follows the input through a reset too, so a byte is a header only after an
  // idle cycle.
  always_ff @(posedge ring_clk) begin
    in_packet <= ring_in_valid;
  end

  // A packet that began while the node was in reset is dropped whole, neither
  // taken nor forwarded, so a master that starts too early sees no stray bytes.
  always_ff @(posedge ring_clk) begin
    skip_q <= ring_in_valid && skipping;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      byte_count   <= '0;
      packet_mine  <= 1'b0;
      packet_write <= 1'b0;
    end else begin
      if (skip_q) begin
        byte_count   <= '0;
        packet_mine  <= 1'b0;
        packet_write <= 1'b0;
      end else if (ring_in_valid && !in_packet) begin
        byte_count   <= 3'd1;
        packet_mine  <= header_mine;
        packet_write <= ring_in_data[6];
      end else if (ring_in_valid && byte_count != 3'd7) begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && in_packet && packet_mine) begin
      case (byte_count)
        3'd1: staged_addr        <= ring_in_data;
        3'd2: staged_data[7:0]   <= ring_in_data;
        3'd3: staged_data[15:8]  <= ring_in_data;
        3'd4: staged_data[23:16] <= ring_in_data;
        3'd5: staged_data[31:24] <= ring_in_data;
        default: begin
        end
      endcase
    end
    if (request_complete) begin
      staged_write <= packet_write;
    end
  end

  // A new request header for this node withdraws any staged one, so the launch below never
  // copies a request while its bytes are being overwritten.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (ring_in_valid && !in_packet && header_mine) begin
      staged_valid <= 1'b0;
    end else if (request_complete) begin
      staged_valid <= 1'b1;
    end else if (launch) begin
      staged_valid <= 1'b0;
    end
  end

  // Handshake
  assign launch = (hs_state == HS_IDLE) && staged_valid && !ring_req && !ack_sync && !answer_pending;

  always_comb begin
    answer_now       = 1'b0;
    answer_error_now = 1'b1;
    answer_write_now = ring_write;
    answer_addr_now  = ring_addr;
    case (hs_state)
      HS_IDLE: begin
        answer_now       = launch && core_reset_sync;
        answer_write_now = staged_write;
        answer_addr_now  = staged_addr;
      end
      HS_LAUNCH: begin
        answer_now = core_reset_sync;
      end
      HS_WAIT: begin
        answer_now       = core_reset_sync || ack_sync;
        answer_error_now = core_reset_sync || ring_error;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      hs_state <= HS_IDLE;
      ring_req <= 1'b0;
    end else begin
      case (hs_state)
        HS_IDLE: begin
          if (launch && !core_reset_sync) begin
            hs_state <= HS_LAUNCH;
          end
        end
        HS_LAUNCH: begin
          if (core_reset_sync) begin
            hs_state <= HS_IDLE;
          end else begin
            hs_state <= HS_WAIT;
            ring_req <= 1'b1;
          end
        end
        default: begin
          if (core_reset_sync || ack_sync) begin
            hs_state <= HS_IDLE;
            ring_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // Address, data and write change only while request and acknowledge are both low.
  always_ff @(posedge ring_clk) begin
    if (launch && !core_reset_sync) begin
      ring_addr  <= staged_addr;
      ring_wdata <= staged_data;
      ring_write <= staged_write;
    end
  end

  // Answer
  assign answer_last = (!answer_write && !answer_error) ? 3'd5 : 3'd1;
  assign answer_send = answer_pending && !ring_in_valid && (answer_index != '0 || !in_packet);

  always_comb begin
    case (answer_index)
      3'd0:    answer_byte = {1'b1, answer_write, answer_error, ring_node_id, 2'b00};
      3'd1:    answer_byte = answer_addr;
      3'd2:    answer_byte = answer_data[7:0];
      3'd3:    answer_byte = answer_data[15:8];
      3'd4:    answer_byte = answer_data[23:16];
      default: answer_byte = answer_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
      answer_index   <= '0;
    end else if (answer_now) begin
      answer_pending <= 1'b1;
      answer_index   <= '0;
    end else if (answer_send) begin
      if (answer_index == answer_last) begin
        answer_pending <= 1'b0;
        answer_index   <= '0;
      end else begin
        answer_index <= answer_index + 3'd1;
      end
    end else if (answer_pending && answer_index != '0) begin
      // a byte arrived in the middle of the answer, which is lost
      answer_pending <= 1'b0;
      answer_index   <= '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_now) begin
      answer_write <= answer_write_now;
      answer_error <= answer_error_now;
      answer_addr  <= answer_addr_now;
    end
    if (hs_state == HS_WAIT && ack_sync && !core_reset_sync) begin
      answer_data <= ring_rdata;
    end
  end

  // Output
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= forward || answer_send;
      if (forward) begin
        ring_out_data <= ring_in_data;
      end else if (answer_send) begin
        ring_out_data <= answer_byte;
      end else begin
        ring_out_data <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  a_crossing_stable : assert property (@(posedge ring_clk) disable iff (rst_n !== 1'b1)
    (launch && !core_reset_sync) |-> !ring_req && !ack_sync);
  a_one_source : assert property (@(posedge ring_clk) disable iff (rst_n !== 1'b1)
    !(forward && answer_send));
`endif

endmodule
