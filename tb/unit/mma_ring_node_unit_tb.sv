// Ring node and configuration registers across two unrelated clocks, with resets at many phases
`timescale 1ns / 1ps
module mma_ring_node_unit_tb;
  import mma_pkg::*;

  parameter int  NODE      = 5;
  // resets swept over a whole write transfer in steps shorter than a core cycle
  parameter int  PHASES    = 120;
  parameter real STEP      = 0.95;
  parameter real CORE_HALF = 0.5;
  parameter real RING_HALF = 2.5185;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  initial begin
    #1.37;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // ring side
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // crossing
  logic        ring_req;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_write;
  logic        ring_ack;
  logic [31:0] ring_rdata;
  logic        ring_error;
  logic        core_in_reset;

  // core side
  logic        core_rst_sync_n;
  logic        ring_rst_sync_n;
  logic        bypass_pending;
  logic        array_empty = 1'b1;
  logic [63:0] bypass_map;
  logic        irq_enable;
  logic [15:0] inject_strobe;
  logic [1:0]  inject_row;
  logic [2:0]  inject_col;
  logic [4:0]  inject_bit;
  logic        err_valid = 1'b0;
  logic [3:0]  err_row = '0;
  logic [4:0]  err_col = '0;
  logic [7:0]  err_count = '0;
  logic        err_clear;
  logic [31:0] active_count = 32'h1234_5678;
  logic        active_clear;

  mma_reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n), .rst_out_n(core_rst_sync_n));
  mma_reset_sync u_ring_reset (.clk(ring_clk), .rst_in_n(ring_rst_n), .rst_out_n(ring_rst_sync_n));

  mma_ring_node u_ring (
    .ring_clk(ring_clk), .rst_n(ring_rst_sync_n), .ring_node_id(3'(NODE)),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .ring_req(ring_req), .ring_addr(ring_addr), .ring_wdata(ring_wdata), .ring_write(ring_write),
    .ring_ack(ring_ack), .ring_rdata(ring_rdata), .ring_error(ring_error), .core_in_reset(core_in_reset)
  );

  mma_config u_config (
    .core_clk(core_clk), .rst_n(core_rst_sync_n),
    .ring_req(ring_req), .ring_addr(ring_addr), .ring_wdata(ring_wdata), .ring_write(ring_write),
    .ring_ack(ring_ack), .ring_rdata(ring_rdata), .ring_error(ring_error), .core_in_reset(core_in_reset),
    .bypass_pending(bypass_pending), .array_empty(array_empty),
    .bypass_map(bypass_map), .irq_enable(irq_enable),
    .inject_strobe(inject_strobe), .inject_row(inject_row), .inject_col(inject_col), .inject_bit(inject_bit),
    .err_valid(err_valid), .err_row(err_row), .err_col(err_col), .err_count(err_count), .err_clear(err_clear),
    .active_count(active_count), .active_clear(active_clear)
  );

  int errors = 0;
  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endtask

  // Core side monitors
  int strobes = 0;
  logic [15:0] last_strobe;
  int err_clears = 0;
  int active_clears = 0;
  always @(posedge core_clk) begin
    if (core_rst_sync_n && inject_strobe != '0) begin
      strobes++;
      last_strobe = inject_strobe;
      if ($countones(inject_strobe) != 1) fail("injection strobe for more than one tile");
    end
    if (core_rst_sync_n && err_clear) err_clears++;
    if (core_rst_sync_n && active_clear) active_clears++;
  end

  // Ring output monitor
  // A byte of a packet that is not a request for this node must come out one cycle later.
  // Other output bytes form answers.
  bit         tb_in_packet = 1'b1;
  bit         tb_mine = 1'b0;
  bit         expect_forward = 1'b0;
  logic [7:0] expect_byte;
  bit         check_forward = 1'b1;
  byte unsigned answer_bytes [$];
  byte unsigned answers [$][$];
  int         forwarded = 0;

  always @(posedge ring_clk) begin
    bit foreign;
    if (!ring_rst_sync_n) begin
      tb_in_packet   = ring_in_valid;
      tb_mine        = 1'b0;
      expect_forward = 1'b0;
      answer_bytes.delete();
    end else begin
      // output of the cycle that just ended
      if (expect_forward) begin
        if (check_forward && (!ring_out_valid || ring_out_data != expect_byte)) begin
          fail($sformatf("forwarded byte %02h came out as %0d/%02h", expect_byte, ring_out_valid, ring_out_data));
        end
        forwarded++;
        if (answer_bytes.size() > 0) begin
          answers.push_back(answer_bytes);
          answer_bytes.delete();
        end
      end else if (ring_out_valid) begin
        answer_bytes.push_back(ring_out_data);
      end else if (answer_bytes.size() > 0) begin
        answers.push_back(answer_bytes);
        answer_bytes.delete();
      end
      // input of the cycle that just ended
      if (ring_in_valid && !tb_in_packet) begin
        tb_mine = !ring_in_data[7] && ring_in_data[4:2] == 3'(NODE);
      end
      foreign        = ring_in_valid && !tb_mine;
      expect_forward = foreign;
      expect_byte    = ring_in_data;
      tb_in_packet   = ring_in_valid;
    end
  end

  // optional trace of the ring side (+trace)
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(negedge ring_clk) begin
    if (trace) begin
      $display("%0t in %0d %02h out %0d %02h req %0d ack %0d state %0d staged %0d answer %0d/%0d packet %0d mine %0d count %0d", $time,
               ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, ring_req, ring_ack,
               u_ring.hs_state, u_ring.staged_valid, u_ring.answer_pending, u_ring.answer_index,
               u_ring.in_packet, u_ring.byte_mine, u_ring.byte_count);
    end
  end

  // Ring master, driving on the falling edge
  task automatic send(input byte unsigned bytes [$]);
    foreach (bytes[n]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[n];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  function automatic byte unsigned header(input bit answer, input bit write, input bit error, input int node);
    return {answer, write, error, 3'(node), 2'b00};
  endfunction

  // Send one request and wait for its answer, 0 when none came.
  task automatic request(input bit write, input logic [7:0] addr, input logic [31:0] data,
                         output bit answered, output bit error, output logic [31:0] rdata, input int timeout = 60);
    byte unsigned bytes [$];
    byte unsigned got [$];
    int waited = 0;
    answers.delete();
    bytes.push_back(header(0, write, 0, NODE));
    bytes.push_back(addr);
    if (write) begin
      for (int n = 0; n < 4; n++) bytes.push_back(data[8*n +: 8]);
    end
    send(bytes);
    while (answers.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = (answers.size() > 0);
    error    = 1'b0;
    rdata    = 'x;
    if (answered) begin
      got = answers.pop_front();
      error = got[0][5];
      if (got[0][7] != 1'b1 || got[0][6] != write || got[0][4:2] != 3'(NODE) || got[0][1:0] != 2'b00 || got[1] != addr) begin
        fail($sformatf("answer header %02h %02h to %0s of %02h", got[0], got[1], write ? "write" : "read", addr));
      end
      if (got.size() != ((!write && !error) ? 6 : 2)) begin
        fail($sformatf("answer of %0d bytes", got.size()));
      end else if (!write && !error) begin
        rdata = {got[5], got[4], got[3], got[2]};
      end
    end
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
    bit answered;
    bit error;
    logic [31:0] rdata;
    request(0, addr, '0, answered, error, rdata);
    if (!answered || error || rdata !== value) begin
      fail($sformatf("%0s: read %02h gave %0d/%0d/%08h, expected %08h", what, addr, answered, error, rdata, value));
    end
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] value, input bit want_error, input string what);
    bit answered;
    bit error;
    logic [31:0] rdata;
    request(1, addr, value, answered, error, rdata);
    if (!answered || error != want_error) begin
      fail($sformatf("%0s: write %02h gave %0d/%0d", what, addr, answered, error));
    end
  endtask

  task automatic expect_read_error(input logic [7:0] addr, input string what);
    bit answered;
    bit error;
    logic [31:0] rdata;
    request(0, addr, '0, answered, error, rdata);
    if (!answered || !error) begin
      fail($sformatf("%0s: read %02h gave %0d/%0d", what, addr, answered, error));
    end
  endtask

  task automatic foreign_packet(input int length);
    byte unsigned bytes [$];
    int node;
    do node = $urandom_range(0, 7); while (node == NODE);
    // a request for another node, or an answer that carries this node's number
    if ($urandom_range(0, 1)) begin
      bytes.push_back(header(0, $urandom_range(0, 1), 0, node));
    end else begin
      bytes.push_back(header(1, $urandom_range(0, 1), $urandom_range(0, 1), NODE));
    end
    for (int n = 1; n < length; n++) bytes.push_back(8'($urandom));
    send(bytes);
  endtask

  task automatic wait_core_out_of_reset();
    repeat (12) @(posedge ring_clk);
  endtask

  // Tests
  task automatic test_registers();
    logic [31:0] value;
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CONTROL, 32'h0, "CONTROL after reset");
    expect_write(REG_CONTROL, 32'h1, 0, "CONTROL");
    expect_read(REG_CONTROL, 32'h1, "CONTROL");
    if (!irq_enable) fail("irq_enable not set");
    expect_write(REG_ID, 32'h5, 1, "write to ID");
    expect_write(REG_STATUS, 32'h5, 1, "write to STATUS");
    expect_write(8'h08, 32'h5, 1, "write to an unknown address");
    expect_read_error(8'h08, "unknown address");
    expect_read_error(8'hFF, "unknown address");
    expect_read(REG_STATUS, 32'h0, "STATUS, array empty");
    array_empty = 1'b0;
    expect_read(REG_STATUS, 32'h1, "STATUS, block in the array");
    array_empty = 1'b1;
    expect_read(REG_ACTIVE, 32'h1234_5678, "ACTIVE");
    expect_write(REG_ACTIVE, 32'h0, 0, "ACTIVE clear");
    if (active_clears != 1) fail("no ACTIVE clear");
    err_valid = 1'b1;
    err_row   = 4'd13;
    err_col   = 5'd27;
    err_count = 8'd200;
    expect_read(REG_ERROR_LOG, {1'b1, 11'd0, 8'd200, 3'd0, 5'd27, 4'd13}, "ERROR_LOG");
    expect_write(REG_ERROR_LOG, 32'h0, 0, "ERROR_LOG without bit 31");
    if (err_clears != 0) fail("ERROR_LOG cleared without bit 31");
    expect_write(REG_ERROR_LOG, 32'h8000_0000, 0, "ERROR_LOG clear");
    if (err_clears != 1) fail("ERROR_LOG not cleared");
    err_valid = 1'b0;
    // injection at row 9, column 21, bit 30: tile 4 * 2 + 2
    value = {1'b1, 17'd0, 4'd9, 5'd21, 5'd30};
    expect_write(REG_INJECT, value, 0, "INJECT");
    if (strobes != 1 || last_strobe != 16'(1 << 10)) fail($sformatf("strobe %0d times, %04h", strobes, last_strobe));
    if (inject_row != 2'd1 || inject_col != 3'd5 || inject_bit != 5'd30) fail("injection fields");
    expect_read(REG_INJECT, value, "INJECT read back");
    expect_write(REG_INJECT, 32'h0000_1234, 0, "INJECT without arm");
    if (strobes != 1) fail("strobe without arm");
    expect_read(REG_INJECT, 32'h0000_1234, "INJECT read back");
    $display("registers: done, %0d errors so far", errors);
  endtask

  task automatic test_bypass_hold();
    bit answered;
    bit error;
    logic [31:0] rdata;
    array_empty = 1'b0;
    fork
      request(1, REG_BYPASS_HI, 32'hA5A5_5A5A, answered, error, rdata, 400);
      begin
        repeat (40) @(posedge ring_clk);
        if (!bypass_pending) fail("bypass_pending not raised");
        if (bypass_map != '0) fail("bypass map written while the array is busy");
        repeat (100) @(posedge ring_clk);
        array_empty = 1'b1;
      end
    join
    if (!answered || error || bypass_map != 64'hA5A5_5A5A_0000_0000 || bypass_pending) begin
      fail($sformatf("bypass write: %0d/%0d map %016h", answered, error, bypass_map));
    end
    expect_read(REG_BYPASS_HI, 32'hA5A5_5A5A, "BYPASS_HI");
    expect_write(REG_BYPASS_LO, 32'h0000_0009, 0, "BYPASS_LO");
    expect_read(REG_BYPASS_LO, 32'h0000_0009, "BYPASS_LO");
    $display("bypass hold: done, %0d errors so far", errors);
  endtask

  task automatic test_forwarding();
    int forwarded_before = forwarded;
    logic [31:0] value;
    for (int n = 0; n < 40; n++) begin
      foreign_packet($urandom_range(1, 8));
      repeat ($urandom_range(1, 3)) @(posedge ring_clk);
      value = $urandom;
      expect_write(REG_INJECT, value, 0, "write among forwarded packets");
      foreign_packet($urandom_range(1, 8));
      repeat ($urandom_range(1, 3)) @(posedge ring_clk);
      expect_read(REG_INJECT, value, "read among forwarded packets");
    end
    // a cut request and an overlong one are dropped without an answer
    begin
      byte unsigned bytes_cut [$];
      answers.delete();
      bytes_cut = {header(0, 1, 0, NODE), REG_CONTROL, 8'h00};
      send(bytes_cut);
      repeat (60) @(posedge ring_clk);
      if (answers.size() != 0) fail("cut write answered");
      bytes_cut = {header(0, 0, 0, NODE), REG_ID, 8'h00};
      send(bytes_cut);
      repeat (60) @(posedge ring_clk);
      if (answers.size() != 0) fail("overlong read answered");
      expect_read(REG_CONTROL, 32'h1, "CONTROL after dropped requests");
    end
    // A master that breaks the gap rule: packets for other nodes keep arriving while the
    // answer waits, and every one of them must still pass unchanged.
    begin
      byte unsigned bytes [$];
      answers.delete();
      bytes = {header(0, 0, 0, NODE), REG_ID};
      send(bytes);
      for (int n = 0; n < 30; n++) begin
        foreign_packet($urandom_range(2, 6));
      end
      repeat (40) @(posedge ring_clk);
      while (answers.size() > 0) begin
        bytes = answers.pop_front();
        if (bytes.size() == 6 && {bytes[5], bytes[4], bytes[3], bytes[2]} != ID_VALUE) fail("answer corrupted by traffic");
      end
    end
    $display("forwarding: %0d bytes forwarded, %0d errors so far", forwarded - forwarded_before, errors);
  endtask

  // A write of new over old, with one reset asserted at a chosen delay after the request starts.
  task automatic reset_during_write(input bit ring, input bit core, input real delay, input logic [31:0] old_value,
                                    input logic [31:0] new_value, output bit answered, output bit error);
    logic [31:0] rdata;
    fork
      request(1, REG_INJECT, new_value, answered, error, rdata, 80);
      begin
        #(delay);
        if (ring) ring_rst_n = 1'b0;
        if (core) core_rst_n = 1'b0;
        // the specification's minimum lengths: 4 ring cycles, and 32 core cycles for the core
        #(core ? 33.0 : 21.0);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic test_ring_reset();
    bit answered;
    bit error;
    logic [31:0] value;
    int lost = 0;
    logic [31:0] old_value = 32'h0000_0A0A;
    logic [31:0] new_value;
    expect_write(REG_INJECT, old_value, 0, "INJECT before ring resets");
    expect_write(REG_CONTROL, 32'h1, 0, "CONTROL before ring resets");
    for (int phase = 0; phase < PHASES; phase++) begin
      new_value = old_value ^ 32'h0000_5555;
      reset_during_write(1, 0, STEP * phase, old_value, new_value, answered, error);
      repeat (6) @(posedge ring_clk);
      // first access after the node is out of reset
      begin
        bit a;
        bit e;
        logic [31:0] r;
        request(0, REG_INJECT, '0, a, e, r);
        if (!a || e || (r !== old_value && r !== new_value)) begin
          fail($sformatf("ring reset at %0.1f ns: INJECT %0d/%0d/%08h, old %08h new %08h", STEP * phase, a, e, r, old_value, new_value));
        end
        if (!answered) lost++;
        if (answered && !error && r !== new_value) fail("write answered but not applied");
        old_value = r;
      end
      expect_read(REG_CONTROL, 32'h1, "CONTROL unchanged by ring reset");
    end
    $display("ring reset: %0d phases, %0d answers lost to the reset, %0d errors so far", PHASES, lost, errors);
  endtask

  // A request in the first cycle after the node leaves reset
  task automatic test_first_after_ring_reset();
    ring_rst_n = 1'b0;
    #21.0;
    ring_rst_n = 1'b1;
    @(posedge ring_rst_sync_n);
    expect_read(REG_CONTROL, 32'h1, "first request after ring reset");
    $display("first request after ring reset: %0d errors so far", errors);
  endtask

  task automatic test_core_reset(input bit both);
    bit answered;
    bit error;
    int ok_answers = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      expect_write(REG_CONTROL, 32'h1, 0, "CONTROL before core reset");
      reset_during_write(both, 1, STEP * phase, 32'h0, 32'h0000_7777, answered, error);
      if (!both && !answered) fail($sformatf("core reset at %0.1f ns: no answer", STEP * phase));
      if (answered && !error) ok_answers++;
      wait_core_out_of_reset();
      // Every register is back at its reset value. A write answered with an error is never
      // applied after the reset, and one answered without may have been.
      begin
        bit a;
        bit e;
        logic [31:0] r;
        request(0, REG_INJECT, '0, a, e, r);
        if (!a || e || !(r === 32'h0 || (answered && !error && r === 32'h0000_7777))) begin
          fail($sformatf("core reset at %0.1f ns: INJECT %0d/%0d/%08h after answer %0d/%0d", STEP * phase, a, e, r, answered, error));
        end
      end
      expect_read(REG_CONTROL, 32'h0, "CONTROL after core reset");
      expect_read(REG_BYPASS_LO, 32'h0, "BYPASS_LO after core reset");
    end
    // requests during a core reset get an error at once
    fork
      begin
        core_rst_n = 1'b0;
        #200;
        core_rst_n = 1'b1;
      end
      begin
        bit a;
        bit e;
        logic [31:0] r;
        repeat (8) @(posedge ring_clk);
        request(0, REG_ID, '0, a, e, r);
        if (!a || !e) fail("read during core reset not answered with an error");
      end
    join
    wait_core_out_of_reset();
    expect_read(REG_ID, ID_VALUE, "ID after core reset");
    $display("%0s reset: %0d phases, %0d writes answered without error, %0d errors so far",
             both ? "ring and core" : "core", PHASES, ok_answers, errors);
  endtask

  initial begin
    #50;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_out_of_reset();
    test_registers();
    test_bypass_hold();
    test_forwarding();
    check_forward = 1'b0;
    test_ring_reset();
    test_first_after_ring_reset();
    test_core_reset(0);
    test_core_reset(1);
    check_forward = 1'b1;
    expect_write(REG_CONTROL, 32'h1, 0, "CONTROL after the resets");
    test_forwarding();
    if (errors == 0) begin
      $display("PASS mma_ring_node_unit_tb");
    end else begin
      $display("FAIL mma_ring_node_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
