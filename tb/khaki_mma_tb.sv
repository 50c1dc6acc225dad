// Khaki-MMA top-level testbench
`timescale 1ns/1ps

module khaki_mma_tb;
  import mma_tb_pkg::*;

  // Clocks and resets

  real core_period = 1.0;
  real ring_period = 5.0;
  real ring_phase = 1.37;
  real ring_stretch = 0.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The low phase is stretched once when the reset run shifts the phase
  initial begin
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  // Ports

  logic cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  logic cmd_ready;
  logic load_valid = 1'b0;
  logic [255:0] load_data = '0;
  logic load_ready;
  logic unload_valid;
  logic unload_ready = 1'b0;
  logic [255:0] unload_data;
  logic unload_last;
  logic irq_fault;
  logic ring_drive_valid = 1'b0;
  logic ring_pin_valid;
  logic [7:0] ring_pin_data;

  // Ring inputs reach the pins 100 ps after the sending task sets them, away from the
  // edge that samples them. Set at the rising edge itself, the simulator let some of the
  // node's logic see the new byte and some the old one.
  assign #0.1 ring_pin_valid = ring_drive_valid;
  assign #0.1 ring_pin_data  = ring_drive_data;
  logic [7:0] ring_drive_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [2:0] node_id = 3'd5;
  logic [12:0] scan_out;

  // Inputs change a little after the edge, so flops on gated clocks never race the bench
  real drive_delay = 0.2;

  // While a core reset is applied every core input offers a transfer
  bit core_probe = 0;
  logic [63:0] probe_cmd = '0;
  logic [255:0] probe_beat = '0;

  wire cmd_valid_in = core_probe ? 1'b1 : cmd_valid;
  wire [63:0] cmd_data_in = core_probe ? probe_cmd : cmd_data;
  wire load_valid_in = core_probe ? 1'b1 : load_valid;
  wire [255:0] load_data_in = core_probe ? probe_beat : load_data;
  wire unload_ready_in = core_probe ? 1'b1 : unload_ready;

  khaki_mma dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cmd_valid(cmd_valid_in),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data_in),
    .load_valid(load_valid_in),
    .load_ready(load_ready),
    .load_data(load_data_in),
    .unload_valid(unload_valid),
    .unload_ready(unload_ready_in),
    .unload_data(unload_data),
    .unload_last(unload_last),
    .irq_fault(irq_fault),
    .ring_in_valid(ring_pin_valid),
    .ring_in_data(ring_pin_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(node_id),
    .scan_enable(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out)
  );

  // Bench state

  mma_reference model;
  string test_name;
  int unsigned seed = 1;
  logic [31:0] rng_state = 32'h1234_5678;
  int errors = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  bit ring_trace = 0;

  function automatic logic [31:0] rand32();
    rng_state = xorshift32(rng_state);
    return rng_state;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return urange(0, 99) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s (core cycle %0d, ring cycle %0d, %0t)", message, core_cycle, ring_cycle, $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // Case file

  logic [31:0] case_words [0:32767];
  int record_count = 0;

  function automatic int record_base(int record);
    return 2 + record * RECORD_WORDS;
  endfunction

  function automatic logic [31:0] record_word(int record, int index);
    return case_words[record_base(record) + index];
  endfunction

  function automatic int record_k(int record);
    return int'(record_word(record, 2) & 32'hFF) + 1;
  endfunction

  // INJECT values of the record's arms, 0 for none
  function automatic logic [31:0] record_arm(int record, int n);
    return record_word(record, 8 + n);
  endfunction

  function automatic bit record_bypass_late(int record);
    return record_word(record, 2)[14];
  endfunction

  // Operand sets of record r are sets r; sets above the records are drawn by the bench
  int extra_set = 0;

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int n = 0; n < 32768; n++) case_words[n] = '0;
    $readmemh(path, case_words);
    record_count = int'(case_words[0]);
    if (record_count == 0 || case_words[1] != RECORD_WORDS || record_count * RECORD_WORDS + 2 > 32768) begin
      fail($sformatf("case file %s unreadable", path));
      record_count = 0;
    end
    for (int r = 0; r < record_count; r++) begin
      logic [31:0] control;
      control = record_word(r, 2);
      model.make_act(r, record_word(r, 0), int'(control[10:8]));
      model.make_wgt(r, record_word(r, 1), int'(control[13:11]));
    end
    extra_set = record_count;
    note($sformatf("case %s: %0d blocks", path, record_count));
  endtask

  // The mirror must give the model's results for every record, in the model's order
  task automatic check_mirror();
    model.reset_registers();
    for (int r = 0; r < record_count; r++) begin
      logic [31:0] control;
      int block;
      control = record_word(r, 2);
      block = BLOCKS - 1;
      void'(model.write(REG_CONTROL, {31'd0, control[30]}));
      void'(model.write(REG_BYPASS_LO, record_word(r, 3)));
      void'(model.write(REG_BYPASS_HI, record_word(r, 4)));
      if (control[29]) void'(model.write(REG_ERROR_LOG, 32'h8000_0000));
      for (int n = 0; n < ARMS; n++)
        if (record_arm(r, n) != 0) void'(model.write(REG_INJECT, record_arm(r, n)));
      model.compute(block, r, r, record_k(r));
      for (int n = 0; n < ROWS * COLS; n++)
        if (model.result[block][n] != record_word(r, HEADER_WORDS + n)) begin
          fail($sformatf("mirror differs from the model: record %0d row %0d column %0d mirror %08x model %08x",
                         r, n / 32, n % 32, model.result[block][n], record_word(r, HEADER_WORDS + n)));
          break;
        end
      if (model.error_log() != record_word(r, 5))
        fail($sformatf("mirror error log %08x, model %08x, record %0d", model.error_log(), record_word(r, 5), r));
      if (model.irq() != record_word(r, 6)[0])
        fail($sformatf("mirror irq differs from the model, record %0d", r));
      if (record_word(r, 7) != 32'(record_k(r) + 46))
        fail($sformatf("model active count %0d for K %0d", record_word(r, 7), record_k(r)));
    end
    model.reset_registers();
  endtask

  // Host queues

  logic [63:0] cmd_queue [$];
  logic [255:0] beat_queue [$];
  bit beat_first [$];
  int unload_expect [$];
  int unload_beat = 0;
  int slot_block [8];
  int next_block = 0;
  int blocks_checked = 0;
  longint cmd_accept_cycle [$];
  longint unload_done_cycle [$];
  longint load_done_cycle = 0;
  longint unload_start_cycle = 0;
  longint unload_beats_seen = 0;

  // Port behaviour
  int cmd_rate = 100;
  int load_rate = 100;
  int unload_rate = 100;
  bit drop_valid = 0;
  bit unload_hold = 0;
  int load_stall = 0;
  int load_stall_count = 0;
  bit stall_enable [$];

  // Set while no error has been injected since the log was last cleared
  bit irq_quiet = 0;

  // Reset bookkeeping
  bit core_rst_low_prev = 0;  // the first edge is where the reset acts, so it is not judged
  longint core_release_cycle = -1;
  bit first_cmd_pending = 0;

  always @(posedge core_clk) begin
    core_cycle++;

    // Outputs low in reset, once the reset has been seen by an edge
    if (!core_rst_n && core_rst_low_prev) begin
      if (cmd_ready) fail("cmd_ready high in core reset");
      if (load_ready) fail("load_ready high in core reset");
      if (unload_valid) fail("unload_valid high in core reset");
      if (irq_fault) fail("irq_fault high in core reset");
    end

    // Command port
    if (cmd_valid_in && cmd_ready) begin
      if (core_probe) begin
        if (core_rst_low_prev) fail("command accepted in core reset");
      end else if (cmd_queue.size() > 0) begin
        void'(cmd_queue.pop_front());
        cmd_accept_cycle.push_back(core_cycle);
        if (first_cmd_pending) begin
          first_cmd_pending = 0;
          if (core_cycle - core_release_cycle > 8)
            fail($sformatf("first command after core reset taken %0d cycles after the reset ended",
                           core_cycle - core_release_cycle));
        end
      end
    end
    if (core_probe) begin
      cmd_valid <= #(drive_delay) 1'b0;
    end else if (cmd_valid && !(cmd_ready) && !drop_valid) begin
      cmd_valid <= #(drive_delay) 1'b1;
    end else if (cmd_queue.size() > 0 && chance(cmd_rate)) begin
      cmd_valid <= #(drive_delay) 1'b1;
      cmd_data <= #(drive_delay) cmd_queue[0];
    end else begin
      cmd_valid <= #(drive_delay) 1'b0;
    end

    // Load port
    if (load_valid_in && load_ready) begin
      if (core_probe) begin
        if (core_rst_low_prev) fail("load beat accepted in core reset");
      end else if (beat_queue.size() > 0) begin
        void'(beat_queue.pop_front());
        void'(beat_first.pop_front());
        void'(stall_enable.pop_front());
        load_stall_count = 0;
        if (beat_queue.size() == 0) load_done_cycle = core_cycle;
      end else begin
        fail("load beat taken that the host never offered");
      end
    end else if (!core_probe && beat_queue.size() > 0 && beat_first[0] && stall_enable[0] && load_ready) begin
      load_stall_count++;
    end
    if (core_probe) begin
      load_valid <= #(drive_delay) 1'b0;
    end else if (beat_queue.size() > 0 && beat_first[0] && stall_enable[0] && load_stall_count < load_stall) begin
      load_valid <= #(drive_delay) 1'b0;
    end else if (load_valid && !load_ready && !drop_valid) begin
      load_valid <= #(drive_delay) 1'b1;
    end else if (beat_queue.size() > 0 && chance(load_rate)) begin
      load_valid <= #(drive_delay) 1'b1;
      load_data <= #(drive_delay) beat_queue[0];
    end else begin
      load_valid <= #(drive_delay) 1'b0;
    end

    // Unload port
    if (unload_valid && unload_ready_in) begin
      if (core_probe) begin
        if (core_rst_low_prev) fail("unload beat sent in core reset");
      end else begin
        check_unload_beat();
      end
    end
    unload_ready <= #(drive_delay) !unload_hold && chance(unload_rate);

    if (irq_quiet && irq_fault !== 1'b0) fail("irq_fault high with no error injected");

    core_rst_low_prev <= !core_rst_n;
  end

  function automatic void check_unload_beat();
    int block;
    int column;
    int row;
    if (unload_expect.size() == 0) begin
      fail("unload beat with no unload outstanding");
      return;
    end
    block = unload_expect[0];
    column = unload_beat % 32;
    if (unload_beat == 0) unload_start_cycle = core_cycle;
    unload_beats_seen++;
    for (int q = 0; q < 8; q++) begin
      logic [31:0] expected;
      row = 8 * (unload_beat / 32) + q;
      expected = model.result[block][32 * row + column];
      if (unload_data[32*q +: 32] !== expected)
        fail($sformatf("block %0d (K %0d) row %0d column %0d: got %08x, expected %08x",
                       block, model.block_k[block], row, column, unload_data[32*q +: 32], expected));
    end
    if (unload_last !== (unload_beat == 63))
      fail($sformatf("unload_last %b on beat %0d", unload_last, unload_beat));
    unload_beat++;
    if (unload_beat == 64) begin
      unload_beat = 0;
      void'(unload_expect.pop_front());
      unload_done_cycle.push_back(core_cycle);
      blocks_checked++;
    end
  endfunction

  // Host commands

  function automatic logic [127:0] act_word(int set, int address);
    return model.act[set][address % 256];
  endfunction

  task automatic issue_load(bit act_buf, bit act_done, int act_addr, int act_beats, int act_set,
                            bit wgt_buf, bit wgt_done, int wgt_addr, int wgt_beats, int wgt_set,
                            bit stall = 0);
    int act_n;
    int wgt_n;
    bit first;
    cmd_queue.push_back(load_command(act_buf, act_done, act_addr, act_beats,
                                     wgt_buf, wgt_done, wgt_addr, wgt_beats));
    act_n = 0;
    wgt_n = 0;
    first = 1;
    while (act_n < act_beats || wgt_n < wgt_beats) begin
      bit take_act;
      if (act_n < act_beats && wgt_n < wgt_beats)
        take_act = ((act_n + wgt_n) % 3) != 2;
      else
        take_act = act_n < act_beats;
      if (take_act) begin
        beat_queue.push_back({act_word(act_set, act_addr + 2 * act_n + 1), act_word(act_set, act_addr + 2 * act_n)});
        act_n++;
      end else begin
        beat_queue.push_back(model.wgt[wgt_set][(wgt_addr + wgt_n) % 256]);
        wgt_n++;
      end
      beat_first.push_back(first);
      stall_enable.push_back(stall);
      first = 0;
    end
  endtask

  task automatic issue_compute(bit act_buf, bit wgt_buf, int k, int slot, bit act_release, bit wgt_release,
                               int act_set, int wgt_set);
    int block;
    block = next_block;
    next_block = (next_block + 1) % (BLOCKS - 1);
    model.compute(block, act_set, wgt_set, k);
    slot_block[slot] = block;
    cmd_queue.push_back(compute_command(act_buf, wgt_buf, k, slot, act_release, wgt_release));
  endtask

  task automatic issue_unload(int slot);
    unload_expect.push_back(slot_block[slot]);
    cmd_queue.push_back(unload_command(slot));
  endtask

  // One block through buffers n mod 2 and slot n mod 8, in the order load, compute, unload
  int stream_index = 0;

  task automatic issue_block(int act_set, int wgt_set, int k);
    int side;
    int slot;
    side = stream_index % 2;
    slot = stream_index % 8;
    stream_index++;
    issue_load(side[0], 1, 0, (k + 1) / 2, act_set, side[0], 1, 0, k, wgt_set);
    issue_compute(side[0], side[0], k, slot, 1, 1, act_set, wgt_set);
    issue_unload(slot);
  endtask

  task automatic issue_random_block(int k);
    int set;
    set = extra_set;
    extra_set = (extra_set + 1 < SETS) ? extra_set + 1 : record_count;
    model.make_act(set, rand32(), urange(0, 3) == 0 ? KIND_EXTREME : KIND_RANDOM);
    model.make_wgt(set, rand32(), urange(0, 3) == 0 ? KIND_EXTREME : KIND_RANDOM);
    issue_block(set, set, k);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_host_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (cmd_queue.size() > 0 || beat_queue.size() > 0 || unload_expect.size() > 0 || cmd_valid || load_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("host stuck: %0d commands, %0d beats, %0d unloads left",
                       cmd_queue.size(), beat_queue.size(), unload_expect.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Configuration ring

  bit ring_busy = 0;
  bit ring_expect_answer = 0;
  bit ring_answer_optional = 0;
  bit ring_fwd_prev = 0;
  logic [7:0] ring_fwd_data = '0;
  int ring_in_pos = 0;
  bit ring_in_ours = 0;
  bit ring_rst_low_prev = 0;  // the first edge is where the reset acts, so it is not judged
  int ring_settle = 0;
  bit ring_lenient = 1;
  logic [7:0] answer_bytes [$];
  logic [63:0] answers [$];
  int answer_lens [$];
  longint answer_end_cycle [$];
  longint answer_start_cycle = 0;
  int forwarded_bytes = 0;

  function automatic void end_answer();
    logic [63:0] word;
    if (answer_bytes.size() == 0) return;
    if (!ring_lenient) begin
      if (!ring_expect_answer && !ring_answer_optional) begin
        fail($sformatf("ring answer of %0d bytes with no request outstanding", answer_bytes.size()));
      end else begin
        word = '0;
        foreach (answer_bytes[n]) if (n < 8) word[8*n +: 8] = answer_bytes[n];
        answers.push_back(word);
        answer_lens.push_back(answer_bytes.size());
        answer_end_cycle.push_back(ring_cycle);
      end
    end
    answer_bytes.delete();
  endfunction

  always @(posedge ring_clk) begin
    bit in_valid;
    logic [7:0] in_data;
    in_valid = ring_drive_valid;
    in_data = ring_drive_data;
    ring_cycle++;
    if (ring_trace)
      $display("ring %0d: in %b %02x out %b %02x fwd %b", ring_cycle, in_valid, in_data, ring_out_valid,
               ring_out_data, ring_fwd_prev);

    if (!ring_rst_n) begin
      if (ring_rst_low_prev && ring_out_valid) fail("ring_out_valid high in ring reset");
      ring_settle = 3;
      ring_lenient = 1;
      ring_fwd_prev = 0;
      answer_bytes.delete();
    end else begin
      if (ring_fwd_prev) begin
        if (!ring_lenient && (ring_out_valid !== 1'b1 || ring_out_data !== ring_fwd_data))
          fail($sformatf("forwarded byte %02x came out as valid %b data %02x", ring_fwd_data,
                         ring_out_valid, ring_out_data));
        forwarded_bytes++;
        end_answer();
      end else if (ring_out_valid === 1'b1) begin
        if (answer_bytes.size() == 0) answer_start_cycle = ring_cycle;
        if (!ring_lenient || answer_bytes.size() > 0) answer_bytes.push_back(ring_out_data);
      end else begin
        end_answer();
      end
    end

    // Input packets: a request for this node is taken, every other byte is forwarded
    if (in_valid) begin
      if (ring_in_pos == 0) ring_in_ours = !in_data[7] && in_data[4:2] == node_id;
      ring_in_pos++;
      ring_fwd_prev = ring_rst_n && !ring_in_ours;
      ring_fwd_data = in_data;
    end else begin
      ring_in_pos = 0;
      ring_fwd_prev = 0;
      if (ring_rst_n && ring_settle == 0) ring_lenient = 0;
    end
    if (ring_rst_n && ring_settle > 0) ring_settle--;
    ring_rst_low_prev = !ring_rst_n;
  end

  // With immediate set the first byte is on the pins before the next edge
  task automatic ring_send(logic [7:0] bytes [$], bit immediate = 0);
    foreach (bytes[n]) begin
      if (n == 0 && immediate) begin
        ring_drive_valid = 1'b1;
        ring_drive_data = bytes[n];
      end else begin
        @(posedge ring_clk);
        ring_drive_valid <= #(drive_delay) 1'b1;
        ring_drive_data <= #(drive_delay) bytes[n];
      end
    end
    @(posedge ring_clk);
    ring_drive_valid <= #(drive_delay) 1'b0;
    ring_drive_data <= #(drive_delay) 8'h00;
  endtask

  task automatic ring_lock();
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1;
  endtask

  task automatic ring_unlock();
    @(posedge ring_clk);
    ring_busy = 0;
  endtask

  // Sends one request and waits for the answer; got is 0 when none came in time
  longint ring_request_end = 0;

  task automatic ring_transfer(bit write, logic [7:0] address, logic [31:0] data, int timeout,
                               output bit got, output bit error, output logic [31:0] rdata,
                               input bit optional = 0);
    logic [7:0] bytes [$];
    logic [63:0] answer;
    int length;
    ring_lock();
    bytes.push_back({1'b0, write, 1'b0, node_id, 2'b00});
    bytes.push_back(address);
    if (write) for (int n = 0; n < 4; n++) bytes.push_back(data[8*n +: 8]);
    answers.delete();
    answer_lens.delete();
    answer_end_cycle.delete();
    ring_expect_answer = 1;
    ring_answer_optional = optional;
    ring_send(bytes);
    ring_request_end = ring_cycle;
    got = 0;
    error = 0;
    rdata = '0;
    for (int t = 0; t < timeout + 8 && answers.size() == 0; t++) @(posedge ring_clk);
    if (answers.size() > 0) begin
      got = 1;
      answer = answers.pop_front();
      length = answer_lens.pop_front();
      error = answer[5];
      if (answer[7] !== 1'b1 || answer[6] !== write || answer[4:2] !== node_id || answer[1:0] !== 2'b00)
        fail($sformatf("answer header %02x to %s of %02x", answer[7:0], write ? "write" : "read", address));
      if (answer[15:8] !== address)
        fail($sformatf("answer address %02x to a request for %02x", answer[15:8], address));
      if (length != ((write || error) ? 2 : 6))
        fail($sformatf("answer of %0d bytes to %s of %02x (error %b)", length, write ? "write" : "read",
                       address, error));
      rdata = answer[47:16];
    end else if (!optional) begin
      fail($sformatf("no answer to %s of %02x within %0d ring cycles", write ? "write" : "read", address, timeout));
    end
    ring_expect_answer = 0;
    ring_answer_optional = 0;
    ring_unlock();
  endtask

  // Register access against the mirror

  task automatic reg_write(logic [7:0] address, logic [31:0] data, int timeout = 40);
    bit got;
    bit error;
    bit expected_error;
    logic [31:0] rdata;
    ring_transfer(1, address, data, timeout, got, error, rdata);
    expected_error = model.write(address, data);
    if (got && error != expected_error)
      fail($sformatf("write of %08x to %02x answered with error %b, expected %b", data, address, error,
                     expected_error));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, output bit error);
    bit got;
    ring_transfer(0, address, 32'd0, 40, got, error, data);
  endtask

  task automatic reg_check(logic [7:0] address);
    logic [31:0] data;
    bit error;
    reg_read(address, data, error);
    if (error != !model.readable(address))
      fail($sformatf("read of %02x answered with error %b", address, error));
    else if (!error && address != REG_ACTIVE && address != REG_STATUS && data !== model.read(address))
      fail($sformatf("register %02x reads %08x, expected %08x", address, data, model.read(address)));
  endtask

  task automatic check_all_registers();
    for (int address = 0; address <= 5; address++) reg_check(8'(address));
  endtask

  task automatic check_idle_status();
    logic [31:0] data;
    bit error;
    reg_read(REG_STATUS, data, error);
    if (error || data !== 32'd0) fail($sformatf("STATUS %08x (error %b) with the engine idle", data, error));
  endtask

  // Reads ID until the node has seen the core out of reset
  task automatic wait_ring_ready(int tries = 12);
    logic [31:0] data;
    bit error;
    bit got;
    for (int n = 0; n < tries; n++) begin
      ring_transfer(0, REG_ID, 32'd0, 40, got, error, data, 1);
      if (got && !error) begin
        if (data !== ID_VALUE) fail($sformatf("ID reads %08x", data));
        return;
      end
    end
    fail("ring node still answers with errors after reset");
  endtask

  // Reads a register once the node answers without error again
  task automatic read_after_reset(logic [7:0] address, output logic [31:0] data, input int tries = 12);
    bit error;
    bit got;
    for (int n = 0; n < tries; n++) begin
      ring_transfer(0, address, 32'd0, 40, got, error, data, 1);
      if (got && !error) return;
    end
    fail($sformatf("ring node still answers %02x with errors after reset", address));
  endtask

  // A map write may be held behind the blocks in the array, so its answer is given longer,
  // from the drain time of a K = 256 block
  int held_timeout = 200;

  task automatic sync_config(logic [31:0] control, logic [31:0] low, logic [31:0] high);
    if (model.control != control) reg_write(REG_CONTROL, control);
    if (model.bypass_lo != low) reg_write(REG_BYPASS_LO, low, held_timeout);
    if (model.bypass_hi != high) reg_write(REG_BYPASS_HI, high, held_timeout);
  endtask

  // The register writes that the model applies before record r
  task automatic prepare_record(int r);
    logic [31:0] control;
    control = record_word(r, 2);
    if (record_bypass_late(r)) begin
      if (model.control != {31'd0, control[30]}) reg_write(REG_CONTROL, {31'd0, control[30]});
    end else begin
      sync_config({31'd0, control[30]}, record_word(r, 3), record_word(r, 4));
    end
    if (control[29]) reg_write(REG_ERROR_LOG, 32'h8000_0000);
    for (int n = 0; n < ARMS; n++)
      if (record_arm(r, n) != 0) reg_write(REG_INJECT, record_arm(r, n));
    if (record_bypass_late(r)) sync_config(model.control, record_word(r, 3), record_word(r, 4));
  endtask

  // Record r alone. Its load runs while the registers are written, and its compute
  // comes after the arms.
  task automatic run_record_alone(int r);
    int side;
    int slot;
    wait_host_idle();
    side = stream_index % 2;
    slot = stream_index % 8;
    stream_index++;
    issue_load(side[0], 1, 0, (record_k(r) + 1) / 2, r, side[0], 1, 0, record_k(r), r);
    prepare_record(r);
    issue_compute(side[0], side[0], record_k(r), slot, 1, 1, r, r);
    issue_unload(slot);
    wait_host_idle();
  endtask

  task automatic check_log_and_irq(int r);
    logic [31:0] data;
    bit error;
    reg_read(REG_ERROR_LOG, data, error);
    if (error || data !== record_word(r, 5))
      fail($sformatf("record %0d: ERROR_LOG %08x, expected %08x", r, data, record_word(r, 5)));
    if (irq_fault !== record_word(r, 6)[0])
      fail($sformatf("record %0d: irq_fault %b, expected %b", r, irq_fault, record_word(r, 6)[0]));
  endtask

  // Resets

  real core_reset_ns;
  real ring_reset_ns;

  task automatic flush_host();
    cmd_queue.delete();
    beat_queue.delete();
    beat_first.delete();
    stall_enable.delete();
    unload_expect.delete();
    unload_beat = 0;
    cmd_valid = 1'b0;
    load_valid = 1'b0;
    load_stall_count = 0;
    stream_index = 0;
    model.reset_registers();
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_probe = 1;
    probe_cmd = compute_command(0, 0, 1, 0, 1, 1);
    probe_beat = {8{rand32()}};
    core_rst_n = 1'b0;
    #(length_ns);
    flush_host();
    core_probe = 0;
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // Runs

  task automatic run_basic();
    logic [31:0] data;
    bit error;
    bit seen_busy;
    for (int r = 0; r < record_count; r++) begin
      int k;
      k = record_k(r);
      if (r == 0 || r == 10) begin
        wait_host_idle();
        reg_write(REG_ACTIVE, 32'd0);
        issue_block(r, r, k);
        if (k == 256) begin
          seen_busy = 0;
          for (int n = 0; n < 60 && !seen_busy; n++) begin
            reg_read(REG_STATUS, data, error);
            seen_busy = !error && data[0];
          end
          if (!seen_busy) fail("STATUS never showed a block in the array");
        end
        wait_host_idle();
        reg_read(REG_ACTIVE, data, error);
        if (error || data !== record_word(r, 7))
          fail($sformatf("ACTIVE %0d after one block of K %0d, expected %0d", data, k, record_word(r, 7)));
        check_idle_status();
      end else begin
        issue_block(r, r, k);
      end

      // Other opcodes are taken and dropped
      if (r == 3 || r == 7) begin
        cmd_queue.push_back({4'h0, rand32(), 28'h5A5_A5A5});
        cmd_queue.push_back({4'hF, rand32(), 28'(rand32())});
        cmd_queue.push_back({4'(urange(4, 14)), 60'd0});
      end
    end
    for (int n = 0; n < 2; n++) issue_random_block(urange(1, 256));
    wait_host_idle();
  endtask

  task automatic run_falling();
    logic [31:0] data;
    bit error;
    for (int r = 0; r + 1 < record_count; r += 2) begin
      int k0;
      int k1;
      int gap;
      k0 = record_k(r);
      k1 = record_k(r + 1);
      gap = (k0 > k0 - k1 + 32) ? k0 : k0 - k1 + 32;
      wait_host_idle();
      reg_write(REG_ACTIVE, 32'd0);
      issue_load(0, 1, 0, (k0 + 1) / 2, r, 0, 1, 0, k0, r);
      issue_load(1, 1, 0, (k1 + 1) / 2, r + 1, 1, 1, 0, k1, r + 1);
      issue_compute(0, 0, k0, 2, 1, 1, r, r);
      issue_compute(1, 1, k1, 5, 1, 1, r + 1, r + 1);
      issue_unload(2);
      issue_unload(5);
      wait_host_idle();
      reg_read(REG_ACTIVE, data, error);
      note($sformatf("K %0d then %0d: active %0d cycles, at least %0d", k0, k1, data, gap + k1 + 46));
      if (error || int'(data) < gap + k1 + 46)
        fail($sformatf("K %0d then %0d: ACTIVE %0d is below start gap %0d + %0d + 46", k0, k1, data, gap, k1));
    end
  endtask

  // Each map is written while the block before it still computes, so the write is held,
  // and the next block's load runs meanwhile
  task automatic run_remap();
    for (int r = 0; r < record_count; r++) begin
      int side;
      int slot;
      while (cmd_queue.size() > 0 || beat_queue.size() > 0) @(posedge core_clk);
      wait_cycles(16);
      side = stream_index % 2;
      slot = stream_index % 8;
      stream_index++;
      issue_load(side[0], 1, 0, (record_k(r) + 1) / 2, r, side[0], 1, 0, record_k(r), r);
      sync_config(model.control, record_word(r, 3), record_word(r, 4));
      if (r == 0 || r == record_count - 1) begin
        reg_check(REG_BYPASS_LO);
        reg_check(REG_BYPASS_HI);
      end
      issue_compute(side[0], side[0], record_k(r), slot, 1, 1, r, r);
      issue_unload(slot);
    end
    wait_host_idle();
  endtask

  task automatic wait_loads_done();
    while (beat_queue.size() > 0) @(posedge core_clk);
  endtask

  // Eight computes on buffers that stay loaded, so the compute queue never runs empty
  task automatic run_midwrite();
    int k;
    int offset;
    longint start_cycle;
    longint bound;
    bit got;
    bit error;
    logic [31:0] rdata;
    k = record_k(0);
    issue_load(0, 1, 0, (k + 1) / 2, 0, 0, 1, 0, k, 0);
    for (int n = 0; n < 8; n++) issue_compute(0, 0, k, n, 0, 0, 0, 0);
    for (int n = 0; n < 8; n++) issue_unload(n);
    wait_loads_done();
    offset = urange(30, 350);
    wait_cycles(offset);
    note($sformatf("bypass write %0d cycles after the last load beat", offset));
    start_cycle = core_cycle;
    ring_transfer(1, REG_BYPASS_LO, record_word(2, 3), 2000, got, error, rdata);
    void'(model.write(REG_BYPASS_LO, record_word(2, 3)));
    bound = 2 * k + 200 + longint'(40.0 * ring_period / core_period);
    note($sformatf("held bypass write answered after %0d cycles (bound %0d)", core_cycle - start_cycle, bound));
    if (!got || error) fail("held bypass write got no answer or an error");
    else if (core_cycle - start_cycle > bound)
      fail($sformatf("held bypass write took %0d cycles, bound %0d", core_cycle - start_cycle, bound));
    if (unload_expect.size() < 3) fail("the compute queue ran empty before the bypass write completed");
    held_write_cut(record_word(2, 4));
    wait_host_idle();
    reg_check(REG_BYPASS_LO);
    reg_check(REG_BYPASS_HI);

    held_write_cut_read();
    wait_host_idle();
  endtask

  // A BYPASS_HI write that the array holds, cut by a ring reset 3 ring cycles after its
  // request. Its answer may or may not come.
  task automatic cut_held_write(logic [31:0] high);
    ring_lock();
    answers.delete();
    answer_lens.delete();
    ring_expect_answer = 1;
    ring_answer_optional = 1;
    ring_send({request_header(1), REG_BYPASS_HI, high[7:0], high[15:8], high[23:16], high[31:24]});
    repeat (3) @(posedge ring_clk);
    note("ring reset while a BYPASS_HI write is held");
    ring_reset_pulse(ring_reset_ns);
    repeat (8) @(posedge ring_clk);
    ring_expect_answer = 0;
    ring_answer_optional = 0;
    ring_unlock();
  endtask

  // A ring reset drops a held BYPASS_HI write's answer, and the next write (to INJECT)
  // waits in the core behind it. The held write must apply its own value whole, to its own
  // register, and the INJECT write after it.
  task automatic held_write_cut(logic [31:0] high);
    bit got;
    bit error;
    logic [31:0] rdata;
    logic [31:0] value;
    longint sent;
    cut_held_write(high);

    value = rand32() & 32'h0000_3FFF;
    ring_transfer(1, REG_INJECT, value, 400, got, error, rdata);
    sent = ring_request_end;
    if (!got || error) fail("write after a ring reset got no answer or an error");
    else void'(model.write(REG_INJECT, value));
    note($sformatf("INJECT write answered %0d ring cycles after its request", answer_start_cycle - sent));
    if (answer_start_cycle - sent < 20)
      fail("the INJECT write did not wait behind the held bypass write");

    read_after_reset(REG_BYPASS_HI, rdata);
    if (rdata !== model.bypass_hi && rdata !== high)
      fail($sformatf("BYPASS_HI %08x after a held write cut by a ring reset, neither %08x nor %08x",
                     rdata, model.bypass_hi, high));
    model.bypass_hi = rdata;
    reg_check(REG_BYPASS_LO);
    reg_check(REG_INJECT);
  endtask

  // The same cut, with a read of INJECT as the first access after the ring reset. The held
  // write's acknowledge must not answer the read, which would return BYPASS_HI's old value
  // in place of INJECT's, so INJECT is first set apart from zero and both BYPASS_HI values.
  task automatic held_write_cut_read();
    bit got;
    bit error;
    logic [31:0] rdata;
    logic [31:0] high;
    logic [31:0] value;
    longint sent;
    int accepted;

    high = model.bypass_hi ^ 32'h0000_A000;
    do value = rand32() & 32'h0000_3FFF;
    while (value == 32'd0 || value == model.bypass_hi || value == high);
    reg_write(REG_INJECT, value);

    // Three blocks on the loaded buffer, the write held behind the first
    accepted = cmd_accept_cycle.size();
    for (int n = 0; n < 3; n++) issue_compute(0, 0, record_k(0), n, 0, 0, 0, 0);
    for (int n = 0; n < 3; n++) issue_unload(n);
    while (cmd_accept_cycle.size() == accepted) @(posedge core_clk);
    wait_cycles(20);
    cut_held_write(high);

    ring_transfer(0, REG_INJECT, 32'd0, 400, got, error, rdata);
    sent = ring_request_end;
    note($sformatf("INJECT read answered %0d ring cycles after its request", answer_start_cycle - sent));
    if (!got || error) begin
      fail("first read after a ring reset got no answer or an error");
    end else begin
      if (rdata !== value)
        fail($sformatf("first read after a ring reset: INJECT %08x, expected %08x", rdata, value));
      if (answer_start_cycle - sent < 20)
        fail("the INJECT read did not wait behind the held bypass write");
    end

    // A second answer to the read would show up here as one with no request outstanding
    repeat (40) @(posedge ring_clk);

    read_after_reset(REG_BYPASS_HI, rdata);
    if (rdata !== model.bypass_hi && rdata !== high)
      fail($sformatf("BYPASS_HI %08x after a held write cut by a ring reset, neither %08x nor %08x",
                     rdata, model.bypass_hi, high));
    model.bypass_hi = rdata;
    reg_check(REG_BYPASS_LO);
    reg_check(REG_INJECT);
  endtask

  // Up to three arms a block, each in its own tile on its own row, so every tile is armed
  // and then sees a later INJECT write before its block completes
  task automatic run_inject();
    for (int r = 0; r < record_count; r++) begin
      run_record_alone(r);
      check_log_and_irq(r);

      // irq_fault follows irq_enable while the log is valid
      if (r == 3) begin
        reg_write(REG_CONTROL, 32'd0);
        wait_cycles(4);
        if (irq_fault !== 1'b0) fail("irq_fault high with irq_enable clear");
        reg_write(REG_CONTROL, 32'd1);
        wait_cycles(4);
        if (irq_fault !== model.irq()) fail("irq_fault does not follow irq_enable");
        reg_write(REG_ERROR_LOG, 32'h0000_0000);
        reg_check(REG_ERROR_LOG);
      end
    end
    inject_sweep();
    reg_check(REG_INJECT);
  endtask

  // Nine blocks that flip every physical column of every tile once, the spare included.
  // Block b arms physical column b of all sixteen tiles, on row (b + tile row + tile
  // column) mod 4 of each, so the four tiles of a tile row flip different rows and each
  // tile's flips move through all its rows. The spare is reached in the last block, through
  // a bypassed column in every tile and an arm on logical column 7. The unloads check every
  // flipped value and the log is read once at the end.
  task automatic inject_sweep();
    logic [31:0] low;
    logic [31:0] high;

    wait_host_idle();
    reg_write(REG_ERROR_LOG, 32'h8000_0000);
    for (int b = 0; b < 9; b++) begin
      int set;
      int k;
      int side;
      int slot;

      wait_host_idle();
      if (b == 8) begin
        low = '0;
        high = '0;
        for (int t = 0; t < 8; t++) begin
          low[4*t +: 4] = {1'b1, 3'(t)};
          high[4*t +: 4] = {1'b1, 3'(t)};
        end
        sync_config(model.control, low, high);
      end

      // Operands and load first, so the load runs while the arms are written
      set = extra_set;
      extra_set = (extra_set + 1 < SETS) ? extra_set + 1 : record_count;
      model.make_act(set, rand32(), KIND_RANDOM);
      model.make_wgt(set, rand32(), KIND_RANDOM);
      k = urange(1, 8);
      side = stream_index % 2;
      slot = stream_index % 8;
      stream_index++;
      issue_load(side[0], 1, 0, (k + 1) / 2, set, side[0], 1, 0, k, set);

      for (int t = 0; t < TILES; t++) begin
        int row;
        int column;
        row = 4 * (t / 4) + (b + t / 4 + t % 4) % 4;
        column = 8 * (t % 4) + ((b < 8) ? b : 7);
        reg_write(REG_INJECT, {1'b1, 17'd0, 4'(row), 5'(column), 5'(urange(0, 31))});
      end
      issue_compute(side[0], side[0], k, slot, 1, 1, set, set);
      issue_unload(slot);
    end
    wait_host_idle();
    reg_check(REG_ERROR_LOG);
    if (irq_fault !== model.irq())
      fail($sformatf("irq_fault %b after the injection sweep, expected %b", irq_fault, model.irq()));
    note($sformatf("injection sweep: ERROR_LOG %08x", model.error_log()));
  endtask

  task automatic run_slots();
    // Nine K = 4 blocks, slot 0 twice
    for (int n = 0; n < 8; n++) begin
      issue_load(n % 2, 1, 0, 2, n, n % 2, 1, 0, 4, n);
      issue_compute(n % 2, n % 2, 4, n, 1, 1, n, n);
    end
    issue_unload(0);
    issue_load(0, 1, 0, 2, 8, 0, 1, 0, 4, 8);
    issue_compute(0, 0, 4, 0, 1, 1, 8, 8);
    for (int n = 1; n < 8; n++) issue_unload(n);
    issue_unload(0);
    wait_host_idle();

    // Ten K = 256 blocks on one weight block, with the unload port stalled
    unload_hold = 1;
    for (int n = 0; n < 10; n++) begin
      int r;
      r = 9 + n;
      if (n == 8) begin
        issue_unload(0);
        issue_unload(1);
      end
      issue_load(n % 2, 1, 0, 128, r, 0, n == 0, 0, (n == 0) ? 256 : 0, 9);
      issue_compute(n % 2, 0, 256, n % 8, 1, n == 9, r, 9);
    end
    for (int s = 2; s < 8; s++) issue_unload(s);
    issue_unload(0);
    issue_unload(1);
    wait_cycles(2000);
    unload_hold = 0;
    wait_host_idle();
  endtask

  task automatic run_startup();
    load_rate = 60;
    drop_valid = 1;

    // Start-up load: a whole weight block behind the first activation block
    issue_load(0, 1, 0, 128, 0, 0, 1, 0, 256, 0);

    // Block 1 split over three loads
    issue_load(1, 0, 0, 64, 1, 1, 0, 0, 64, 1);
    issue_load(1, 1, 128, 64, 1, 1, 0, 64, 100, 1);
    issue_load(1, 0, 0, 0, 1, 1, 1, 164, 92, 1);
    wait_loads_done();
    wait_cycles(urange(100, 400));
    issue_compute(0, 0, 256, 0, 1, 1, 0, 0);
    issue_compute(1, 1, 256, 1, 1, 1, 1, 1);
    issue_unload(0);
    issue_unload(1);

    // K = 17 with activation and weight transfers in separate loads
    issue_load(0, 1, 0, 9, 2, 0, 0, 0, 0, 2);
    issue_load(0, 0, 0, 0, 2, 0, 1, 0, 17, 2);
    wait_loads_done();
    wait_cycles(urange(50, 300));
    issue_compute(0, 0, 17, 2, 1, 1, 2, 2);
    issue_unload(2);

    // Transfers that wrap around the buffer, and a short load in A, A, W order
    issue_load(1, 1, 200, 128, 3, 1, 1, 250, 256, 3);
    issue_load(0, 1, 0, 2, 4, 0, 1, 0, 3, 4);
    wait_loads_done();
    wait_cycles(urange(50, 300));
    issue_compute(1, 1, 128, 3, 1, 1, 3, 3);
    issue_compute(0, 0, 3, 4, 1, 1, 4, 4);
    issue_unload(3);
    issue_unload(4);
    wait_host_idle();
  endtask

  // Ring traffic for other nodes, errors and dropped requests

  task automatic ring_foreign();
    logic [7:0] bytes [$];
    int length;
    length = urange(1, 8);
    for (int n = 0; n < length; n++) bytes.push_back(rand32());
    if (chance(50)) begin
      bytes[0][7] = 1'b1;
    end else begin
      bytes[0][7] = 1'b0;
      while (bytes[0][4:2] == node_id) bytes[0][4:2] = rand32();
    end
    ring_lock();
    ring_send(bytes);
    repeat (2) @(posedge ring_clk);
    ring_unlock();
  endtask

  task automatic ring_truncated();
    logic [7:0] bytes [$];
    int length;
    bit write;
    write = chance(70);
    length = write ? urange(2, 5) : 1;
    bytes.push_back({1'b0, write, 1'b0, node_id, 2'b00});
    bytes.push_back(REG_INJECT);
    for (int n = 2; n < length; n++) bytes.push_back(rand32());
    while (bytes.size() > length) void'(bytes.pop_back());
    ring_lock();
    answers.delete();
    ring_send(bytes);
    repeat (48) @(posedge ring_clk);
    if (answers.size() > 0) fail($sformatf("answer to a request cut short after %0d bytes", length));
    answers.delete();
    ring_unlock();
  endtask

  // A packet for another node right behind a read, which the master may not send: forwarding
  // must stay exact, and the answer may come late or be lost
  task automatic ring_crowded_read();
    logic [7:0] bytes [$];
    logic [7:0] other [$];
    int length;
    ring_lock();
    bytes.push_back({1'b0, 1'b0, 1'b0, node_id, 2'b00});
    bytes.push_back(REG_ID);
    length = urange(1, 6);
    for (int n = 0; n < length; n++) other.push_back(rand32());
    other[0][7] = 1'b1;
    ring_answer_optional = 1;
    answers.delete();
    ring_send(bytes);
    repeat (urange(0, 3)) @(posedge ring_clk);
    ring_send(other);
    repeat (50) @(posedge ring_clk);
    while (answers.size() > 0) begin
      logic [63:0] answer;
      int answer_length;
      answer = answers.pop_front();
      answer_length = answer_lens.pop_front();
      if (answer_length == 6 && answer[7:0] == {3'b100, node_id, 2'b00} && answer[47:16] !== ID_VALUE)
        fail($sformatf("crowded read of ID answered %08x", answer[47:16]));
    end
    ring_answer_optional = 0;
    ring_unlock();
  endtask

  task automatic ring_random_access();
    logic [7:0] address;
    logic [31:0] data;
    int choice;
    choice = urange(0, 99);
    if (choice < 30) begin
      address = 8'(urange(0, 7));
      reg_check(address);
    end else if (choice < 45) begin
      address = 8'(urange(8, 255));
      reg_check(address);
    end else if (choice < 55) begin
      reg_write(chance(50) ? REG_ID : REG_STATUS, rand32());
    end else if (choice < 60) begin
      reg_write(8'(urange(8, 255)), rand32());
    end else if (choice < 70) begin
      data = rand32();
      data[31] = 1'b0;
      data[30:14] = '0;
      reg_write(REG_INJECT, data);
    end else if (choice < 78) begin
      reg_write(REG_CONTROL, {31'd0, rand32() % 2 == 1});
    end else if (choice < 85) begin
      reg_write(chance(50) ? REG_BYPASS_LO : REG_BYPASS_HI, rand32());
    end else if (choice < 88) begin
      reg_write(REG_ERROR_LOG, 32'h0000_0000);
    end else if (choice < 94) begin
      ring_truncated();
    end else begin
      ring_crowded_read();
    end
  endtask

  task automatic run_ring();
    check_all_registers();
    for (int n = 0; n < 30; n++) begin
      if (chance(70)) ring_foreign();
      ring_random_access();
    end
    sync_config(32'd1, 32'd0, 32'd0);

    // Logs among forwarded traffic, with blocks in the array
    for (int r = 0; r < record_count; r++) begin
      logic [31:0] control;
      control = record_word(r, 2);
      wait_host_idle();
      sync_config({31'd0, control[30]}, record_word(r, 3), record_word(r, 4));
      if (control[29]) reg_write(REG_ERROR_LOG, 32'h8000_0000);
      for (int n = 0; n < ARMS; n++)
        if (record_arm(r, n) != 0) reg_write(REG_INJECT, record_arm(r, n));
      issue_block(r, r, record_k(r));
      for (int n = 0; n < 3; n++) begin
        ring_foreign();
        reg_check(REG_STATUS);
      end
      wait_host_idle();
      wait_cycles(8);
      check_log_and_irq(r);
    end
    for (int n = 0; n < 10; n++) begin
      if (chance(50)) ring_foreign();
      ring_random_access();
    end
    check_all_registers();
    if (forwarded_bytes < 50) fail($sformatf("only %0d bytes forwarded", forwarded_bytes));
    note($sformatf("%0d bytes forwarded", forwarded_bytes));
  endtask

  // Reset sweeps over one ring write: the reset falls d core cycles after the request's first byte

  int transfer_cycles = 60;
  int request_cycles = 30;

  task automatic measure_transfer();
    bit got;
    bit error;
    logic [31:0] rdata;
    ring_transfer(1, REG_INJECT, 32'h0000_1234, 40, got, error, rdata);
    void'(model.write(REG_INJECT, 32'h0000_1234));
    request_cycles = int'(6.0 * ring_period / core_period);
    transfer_cycles = int'((real'(answer_start_cycle - ring_request_end) + 3.0) * ring_period / core_period);
    if (transfer_cycles < 20 || transfer_cycles > 400) begin
      fail($sformatf("ring write answered %0d ring cycles after the request", answer_start_cycle - ring_request_end));
      transfer_cycles = 60;
    end
    note($sformatf("ring write: %0d core cycles of request, about %0d more to the answer", request_cycles,
                   transfer_cycles));
  endtask

  function automatic logic [7:0] request_header(bit write);
    return {1'b0, write, 1'b0, node_id, 2'b00};
  endfunction

  task automatic core_reset_sweep(int stride);
    for (int d = 0; d <= request_cycles + transfer_cycles + 4; d += (d < request_cycles) ? 5 : stride) begin
      bit got;
      bit error;
      logic [31:0] rdata;
      logic [31:0] value;
      longint reset_ring_cycle;
      value = rand32() & 32'h0000_3FFF;
      ring_stretch = 0.113 * real'(d % 9);
      fork
        begin
          ring_transfer(1, REG_INJECT, value, 40 + int'(core_reset_ns / ring_period) + 8, got, error, rdata, 1);
        end
        begin
          while (!ring_drive_valid) @(posedge core_clk);
          wait_cycles(d);
          #(0.05 + 0.07 * real'(d % 5));
          reset_ring_cycle = ring_cycle;
          core_reset_pulse(core_reset_ns);
        end
      join
      if (!got) begin
        fail($sformatf("core reset %0d cycles into a ring write: no answer", d));
      end else if (!error && reset_ring_cycle + 6 < answer_start_cycle) begin
        fail($sformatf("core reset %0d cycles into a ring write: answer without error", d));
      end
      read_after_reset(REG_INJECT, rdata);
      if (rdata !== 32'd0) fail($sformatf("core reset %0d cycles into a ring write: INJECT %08x afterwards", d, rdata));
    end
    check_all_registers();
  endtask

  task automatic ring_reset_sweep(int stride);
    logic [31:0] old_value;
    old_value = model.inject;
    for (int d = 0; d <= request_cycles + transfer_cycles + 4; d += stride) begin
      bit error;
      logic [31:0] value;
      logic [31:0] now;
      logic [7:0] write_bytes [$];
      logic [7:0] read_bytes [$];
      bit cut;
      value = rand32() & 32'h0000_3FFF;
      ring_stretch = 0.131 * real'(d % 7);
      write_bytes = {request_header(1), REG_INJECT, value[7:0], value[15:8], value[23:16], value[31:24]};
      read_bytes = {request_header(0), REG_CONTROL};
      ring_lock();
      answers.delete();
      answer_lens.delete();
      ring_expect_answer = 1;
      ring_answer_optional = 1;
      fork
        ring_send(write_bytes);
        begin
          while (!ring_drive_valid) @(posedge core_clk);
          wait_cycles(d);
          #(0.03 + 0.09 * real'(d % 4));
          cut = ring_drive_valid;
          ring_reset_pulse(ring_reset_ns);
        end
      join

      // A request in the first ring cycle after the reset is dropped whole. An answer that
      // came later than this wait would fail the next transfer.
      answers.delete();
      answer_lens.delete();
      ring_send(read_bytes, 1);
      repeat (8) @(posedge ring_clk);
      if (answers.size() > 0) fail("answer to a request sent in the first cycle after a ring reset");
      ring_expect_answer = 0;
      ring_answer_optional = 0;
      ring_unlock();

      read_after_reset(REG_INJECT, now);
      if (cut && now !== old_value)
        fail($sformatf("ring reset cut a write after %0d cycles, yet INJECT changed to %08x", d, now));
      else if (now !== old_value && now !== value)
        fail($sformatf("ring reset %0d cycles into a write: INJECT %08x, neither %08x nor %08x", d, now,
                       old_value, value));
      model.inject = now;
      old_value = now;
    end
    check_all_registers();
  endtask

  // The block's load command is on the pins in the first cycle after the reset ends
  task automatic first_command_after_reset(int r);
    issue_block(r, r, record_k(r));
    first_cmd_pending = 1;
    cmd_valid = 1'b1;
    cmd_data = cmd_queue[0];
  endtask

  task automatic run_reset();
    int slot;
    bit got;
    bit error;
    logic [31:0] rdata;

    // Core reset alone in mid-traffic, with the log valid and a ring read under way
    run_record_alone(0);
    check_log_and_irq(0);
    issue_block(1, 1, record_k(1));
    issue_block(2, 2, record_k(2));
    issue_block(3, 3, record_k(3));
    while (cmd_accept_cycle.size() < 4) @(posedge core_clk);
    wait_cycles(urange(150, 400));
    fork
      ring_transfer(0, REG_ERROR_LOG, 32'd0, 80, got, error, rdata, 1);
      begin
        wait_cycles(urange(0, 30));
        #(0.21);
        note("core reset in mid-traffic");
        core_reset_pulse(core_reset_ns);
        irq_quiet = 1;
        first_command_after_reset(3);
      end
    join
    wait_host_idle();
    if (first_cmd_pending) fail("no command taken after core reset");
    wait_ring_ready();
    check_all_registers();
    reg_check(REG_ACTIVE);

    // A long core reset: the node answers with an error meanwhile
    fork
      core_reset_pulse(20.0 * ring_period);
      begin
        repeat (4) @(posedge ring_clk);
        ring_transfer(0, REG_ID, 32'd0, 40, got, error, rdata);
        if (got && !error) fail("read during a core reset answered without error");
      end
    join
    wait_ring_ready();

    // Ring reset alone in mid-traffic: configuration and blocks unchanged
    sync_config(32'd1, 32'h8F0A_0C9B, 32'hB000_00E8);
    reg_write(REG_INJECT, 32'h0000_2A5C);
    issue_block(4, 4, record_k(4));
    issue_block(1, 1, record_k(1));
    while (cmd_accept_cycle.size() < 2) @(posedge core_clk);
    wait_cycles(urange(100, 300));
    fork
      ring_transfer(0, REG_BYPASS_LO, 32'd0, 40, got, error, rdata, 1);
      begin
        repeat (urange(0, 6)) @(posedge ring_clk);
        #(1.7);
        note("ring reset in mid-traffic");
        ring_reset_pulse(ring_reset_ns);
      end
    join
    fork
      begin
        ring_transfer(0, REG_BYPASS_HI, 32'd0, 40, got, error, rdata, 1);
        if (got && !error && rdata !== model.bypass_hi) fail("BYPASS_HI changed by a ring reset");
      end
    join
    wait_host_idle();
    wait_ring_ready();
    check_all_registers();

    // Both resets together
    issue_block(2, 2, record_k(2));
    wait_cycles(urange(150, 400));
    note("both resets");
    fork
      begin
        core_reset_pulse(core_reset_ns);
        first_command_after_reset(3);
      end
      begin
        ring_reset_pulse(ring_reset_ns);
        ring_lock();
        answers.delete();
        ring_answer_optional = 1;
        ring_send({request_header(0), REG_ID}, 1);
        repeat (48) @(posedge ring_clk);
        ring_answer_optional = 0;
        ring_unlock();
      end
    join
    wait_host_idle();
    wait_ring_ready();
    check_all_registers();

    // Every cycle of a ring write
    measure_transfer();
    core_reset_sweep(1);
    sync_config(32'd1, 32'h1234_ABCD, 32'h0000_0F00);
    ring_reset_sweep(5);
    reg_check(REG_CONTROL);
    reg_check(REG_BYPASS_LO);
    reg_check(REG_BYPASS_HI);

    reset_in_spare_drain();

    // Traffic after all of it
    sync_config(32'd0, 32'd0, 32'd0);
    issue_block(4, 4, record_k(4));
    issue_block(3, 3, record_k(3));
    wait_host_idle();
  endtask

  // Every register at its reset value, STATUS and ACTIVE included. ID is read first, by
  // wait_ring_ready.
  task automatic check_reset_values();
    for (int address = 1; address <= 7; address++) begin
      logic [31:0] data;
      bit error;
      reg_read(8'(address), data, error);
      if (error || data !== 32'd0)
        fail($sformatf("register %02x reads %08x (error %b) after a core reset", address, data, error));
    end
  endtask

  task automatic spare_block(int r, int side, int slot);
    issue_load(side[0], 1, 0, (record_k(r) + 1) / 2, r, side[0], 1, 0, record_k(r), r);
    issue_compute(side[0], side[0], record_k(r), slot, 1, 1, r, r);
    issue_unload(slot);
  endtask

  // Core resets while blocks drain through enabled spares, then the same spares enabled
  // again for a new block. Record 5 runs once without a reset to find, at the ports, how long its
  // unload starts after its last load beat. Two resets fall that many cycles before its
  // unload would start, and a third falls just after it starts, while record 6 drains.
  task automatic reset_in_spare_drain();
    int drain_delay;
    int lead [2] = '{50, 18};

    irq_quiet = 1;
    sync_config(32'd1, record_word(5, 3), record_word(5, 4));
    spare_block(5, 0, 3);
    wait_host_idle();
    drain_delay = int'(unload_start_cycle - load_done_cycle);
    note($sformatf("K %0d block with spares: unload starts %0d cycles after its last load beat",
                   record_k(5), drain_delay));

    for (int n = 0; n < 3; n++) begin
      longint beats;
      longint reset_cycle;

      // Block in the drain
      sync_config(32'd1, record_word(5, 3), record_word(5, 4));
      beats = unload_beats_seen;
      spare_block(5, 0, 3);
      if (n < 2) begin
        while (beat_queue.size() > 0) @(posedge core_clk);
        while (core_cycle < load_done_cycle + drain_delay - lead[n]) @(posedge core_clk);
        if (unload_beats_seen != beats) fail("spare drain reset came after the unload had started");
        note($sformatf("core reset %0d cycles before the unload of a K %0d block would start", lead[n],
                       record_k(5)));
      end else begin
        spare_block(6, 1, 4);
        while (unload_beats_seen == beats) @(posedge core_clk);
        wait_cycles(4);
        note($sformatf("core reset 4 cycles into the unload of a K %0d block, with a K %0d block behind it",
                       record_k(5), record_k(6)));
      end
      #(0.21);
      core_reset_pulse(core_reset_ns);
      reset_cycle = core_cycle;

      // Load on the pins at once, registers checked while it runs, then the same map again
      issue_load(0, 1, 0, (record_k(7) + 1) / 2, 7, 0, 1, 0, record_k(7), 7);
      first_cmd_pending = 1;
      cmd_valid = 1'b1;
      cmd_data = cmd_queue[0];
      wait_ring_ready();
      check_reset_values();
      sync_config(32'd1, record_word(7, 3), record_word(7, 4));
      beats = unload_beats_seen;
      issue_compute(0, 0, record_k(7), 3, 1, 1, 7, 7);
      issue_unload(3);
      wait_host_idle();

      // A stale slot would show as a wrong or extra beat, or in the log
      reg_check(REG_ERROR_LOG);
      if (unload_beats_seen - beats != 64)
        fail($sformatf("%0d unload beats for one block after a spare drain reset", unload_beats_seen - beats));
      if (irq_fault !== 1'b0) fail("irq_fault after a spare drain reset");
      note($sformatf("block after the reset checked, %0d cycles after the reset ended", core_cycle - reset_cycle));
    end
  endtask

  task automatic run_backpressure();
    cmd_rate = 40;
    load_rate = 50;
    unload_rate = 35;
    drop_valid = 1;
    fork
      begin
        for (int r = 0; r < record_count; r++) issue_block(r, r, record_k(r));
        for (int n = 0; n < 3; n++) issue_random_block(urange(1, 256));
        wait_host_idle();
      end
      begin
        for (int n = 0; n < 8; n++) begin
          if (chance(50)) ring_foreign();
          reg_check(REG_STATUS);
          reg_check(chance(50) ? REG_CONTROL : REG_ERROR_LOG);
        end
      end
    join
  endtask

  // Host load schedule at K = 256, four activation blocks per weight block
  task automatic run_workload(bit stretched);
    logic [31:0] active;
    bit error;
    real macs;
    real period;
    // Eight stall cycles on top of the planned four of hand-over give the allowed twelve
    if (stretched) load_stall = 8;
    reg_write(REG_ACTIVE, 32'd0);
    for (int n = 0; n < 16; n++) begin
      int group;
      group = n / 4;
      if (n == 0) begin
        issue_load(0, 1, 0, 128, 0, 0, 1, 0, 256, 0);
      end else if (n < 13) begin
        int quarter_group;
        quarter_group = (n + 3) / 4;
        issue_load(n % 2, 1, 0, 128, n, quarter_group % 2, (n + 3) % 4 == 3, 64 * ((n + 3) % 4), 64,
                   4 * quarter_group, n >= 2);
      end else begin
        issue_load(n % 2, 1, 0, 128, n, 0, 0, 0, 0, 0, 1);
      end
      issue_compute(n % 2, group % 2, 256, n % 8, 1, n % 4 == 3, n, 4 * group);
      if (n >= 1) issue_unload((n - 1) % 8);
    end
    issue_unload(7);
    wait_host_idle();
    if (unload_done_cycle.size() >= 16)
      note($sformatf("unloads of blocks 1 to 15 end %.1f cycles apart on average",
                     real'(unload_done_cycle[15] - unload_done_cycle[1]) / 14.0));
    reg_read(REG_ACTIVE, active, error);
    if (error || active == 0) begin
      fail("ACTIVE unreadable");
      return;
    end
    macs = real'(16 * 16 * 32 * 256) / real'(active);
    period = real'(int'(active) - 302) / 15.0;
    note($sformatf("active %0d cycles, block period %.1f cycles%s", active, period,
                   stretched ? ", loads stalled 8 cycles at their start" : ""));
    $display("FIGURE macs_per_cycle %.1f", macs);
    $display("FIGURE macs_peak 512");
    if (macs < 480.0) fail($sformatf("throughput %.1f MACs a cycle is below 480", macs));
  endtask

  // Main

  string case_name;
  real watchdog_ns;

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if ($value$plusargs("seed=%d", seed)) ;
    ring_trace = $test$plusargs("ring_trace");
    rng_state = xorshift32(32'(seed) ^ 32'h9E37_79B9);
    case_name = (test_name == "handover") ? "workload" : test_name;
    if (test_name == "ring") node_id = 3'(1 + seed % 7);
    ring_phase = 0.37 + 0.61 * real'(seed % 7);
    core_reset_ns = 32.0 * core_period > 4.0 * ring_period ? 32.0 * core_period : 4.0 * ring_period;
    core_reset_ns += 0.01;
    ring_reset_ns = 4.0 * ring_period + 0.01;
    watchdog_ns = 60000.0 * core_period;

    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog: run %s did not finish in %0d core cycles (%0d errors before)", test_name,
                 core_cycle, errors);
        $finish;
      end
    join_none

    load_case(case_name);
    check_mirror();

    // Both resets from time zero, released apart. From a random start the tiles' reset
    // copies hold random values until the first edge, so assertions wait for the release.
    $assertoff;
    #(core_reset_ns + 3.3);
    $asserton;
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    #(ring_period * 1.7);
    ring_rst_n = 1'b1;
    wait_ring_ready();

    // Runs that inject nothing keep the interrupt enabled and must never see it
    if (!(test_name inside {"inject", "ring", "reset"})) begin
      reg_write(REG_CONTROL, 32'd1);
      irq_quiet = 1;
    end

    case (test_name)
      "basic": run_basic();
      "falling": run_falling();
      "remap": run_remap();
      "midwrite": run_midwrite();
      "inject": run_inject();
      "slots": run_slots();
      "startup": run_startup();
      "ring": run_ring();
      "reset": run_reset();
      "backpressure": run_backpressure();
      "workload": run_workload(0);
      "handover": run_workload(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_host_idle();
    if (test_name != "inject" && test_name != "ring") begin
      logic [31:0] data;
      bit error;
      reg_read(REG_ERROR_LOG, data, error);
      if (error || data !== 32'd0) fail($sformatf("ERROR_LOG %08x after a run without injection", data));
    end
    check_idle_status();
    if (next_block == 0 && test_name != "ring") fail("no block was run");
    note($sformatf("%0d blocks checked, %0d errors", blocks_checked, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
