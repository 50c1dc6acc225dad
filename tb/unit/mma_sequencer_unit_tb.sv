// Sequencer unit testbench: dispatch, start gap, release bits, slot reuse and the workload
`timescale 1ns / 1ps
module mma_sequencer_unit_tb;
  import mma_pkg::*;

  // first write this many cycles after ld_start
  parameter int LOAD_LATENCY = 2;
  // blk_done this many cycles after the last read
  parameter int DRAIN_LATENCY = 90;
  // run the workload against the load unit of the design instead of the model
  parameter bit REAL_LOAD = 1'b0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [63:0] cmd_data = '0;
  logic        rd_valid;
  logic [7:0]  rd_addr;
  logic        rd_first;
  logic        rd_last;
  logic        rd_act_buf;
  logic        rd_wgt_buf;
  logic        blk_start;
  logic [2:0]  blk_slot;
  logic        blk_done = 1'b0;
  logic        ld_start;
  logic        ld_act_buf;
  logic [7:0]  ld_act_addr;
  logic [7:0]  ld_act_beats;
  logic        ld_wgt_buf;
  logic [7:0]  ld_wgt_addr;
  logic [8:0]  ld_wgt_beats;
  logic        ld_busy;
  logic        ld_act_end;
  logic        ld_wgt_end;
  logic        ul_start;
  logic [2:0]  ul_slot;
  logic        ul_busy = 1'b0;
  logic        ul_reads_done = 1'b0;
  logic        bypass_pending = 1'b0;
  logic        array_empty;
  logic [31:0] active_count;
  logic        active_clear = 1'b0;

  always #0.5 clk = !clk;

  mma_sequencer dut (.core_clk(clk), .*);

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // Command encoding
  function automatic logic [63:0] load_cmd(input bit act_buf, input bit act_done, input int act_addr, input int act_beats,
                                           input bit wgt_buf, input bit wgt_done, input int wgt_addr, input int wgt_beats);
    return {OP_LOAD, act_buf, act_done, 8'(act_addr), 8'(act_beats), wgt_buf, wgt_done, 8'(wgt_addr), 9'(wgt_beats), 23'd0};
  endfunction

  function automatic logic [63:0] compute_cmd(input bit act_buf, input bit wgt_buf, input int k, input int slot,
                                              input bit act_release, input bit wgt_release);
    return {OP_COMPUTE, act_buf, wgt_buf, 8'(k - 1), 3'(slot), act_release, wgt_release, 45'd0};
  endfunction

  function automatic logic [63:0] unload_cmd(input int slot);
    return {OP_UNLOAD, 3'(slot), 57'd0};
  endfunction

  // Host side tables, filled by each test
  logic [63:0] commands [$];
  int load_act_tag [$];
  int load_wgt_tag [$];
  int block_k      [$];
  int block_act_tag[$];
  int block_wgt_tag[$];
  int block_slot   [$];
  int unload_time  [$];

  // Observations
  int start_cycle   [$];
  int last_read     [$];
  int load_start    [$];
  int reads_done_at [$];
  int done_count;
  int unload_count;

  // Command driver: the head is presented after each falling edge and retired on acceptance
  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      void'(commands.pop_front());
    end
  end

  always @(negedge clk) begin
    if (rst_n && commands.size() > 0) begin
      cmd_valid = 1'b1;
      cmd_data  = commands[0];
    end else begin
      cmd_valid = 1'b0;
    end
  end

  // Load unit model: words every cycle from LOAD_LATENCY cycles after ld_start
  int act_owner [2][256];
  int wgt_owner [2][256];
  logic model_act_wr;
  logic model_wgt_wr;
  logic model_act_buf;
  logic model_wgt_buf;
  int   model_act_addr;
  int   model_wgt_addr;
  logic m_ld_busy;
  logic m_ld_act_end;
  logic m_ld_wgt_end;
  logic m_act_wr;
  logic m_wgt_wr;
  logic m_act_buf;
  logic m_wgt_buf;
  int   m_act_addr;
  int   m_wgt_addr;
  logic u_ld_busy;
  logic u_ld_act_end;
  logic u_ld_wgt_end;
  logic u_act_wr;
  logic u_wgt_wr;
  logic u_act_buf;
  logic u_wgt_buf;
  logic [7:0] u_act_addr;
  logic [7:0] u_wgt_addr;
  logic load_ready;

  if (REAL_LOAD) begin : g_real_load
    mma_load_unit u_load (
      .core_clk(clk), .rst_n(rst_n),
      .ld_start(ld_start), .ld_act_buf(ld_act_buf), .ld_act_addr(ld_act_addr), .ld_act_beats(ld_act_beats),
      .ld_wgt_buf(ld_wgt_buf), .ld_wgt_addr(ld_wgt_addr), .ld_wgt_beats(ld_wgt_beats),
      .ld_busy(u_ld_busy), .ld_act_end(u_ld_act_end), .ld_wgt_end(u_ld_wgt_end),
      .load_valid(1'b1), .load_ready(load_ready), .load_data('0),
      .act_wr_en(u_act_wr), .act_wr_buf(u_act_buf), .act_wr_addr(u_act_addr), .act_wr_data(),
      .wgt_wr_en(u_wgt_wr), .wgt_wr_buf(u_wgt_buf), .wgt_wr_addr(u_wgt_addr), .wgt_wr_data()
    );
  end else begin : g_model_load
    assign u_ld_busy    = 1'b0;
    assign u_ld_act_end = 1'b0;
    assign u_ld_wgt_end = 1'b0;
    assign u_act_wr     = 1'b0;
    assign u_wgt_wr     = 1'b0;
    assign u_act_buf    = 1'b0;
    assign u_wgt_buf    = 1'b0;
    assign u_act_addr   = '0;
    assign u_wgt_addr   = '0;
  end

  assign ld_busy        = REAL_LOAD ? u_ld_busy : m_ld_busy;
  assign ld_act_end     = REAL_LOAD ? u_ld_act_end : m_ld_act_end;
  assign ld_wgt_end     = REAL_LOAD ? u_ld_wgt_end : m_ld_wgt_end;
  assign model_act_wr   = REAL_LOAD ? u_act_wr : m_act_wr;
  assign model_wgt_wr   = REAL_LOAD ? u_wgt_wr : m_wgt_wr;
  assign model_act_buf  = REAL_LOAD ? u_act_buf : m_act_buf;
  assign model_wgt_buf  = REAL_LOAD ? u_wgt_buf : m_wgt_buf;
  assign model_act_addr = REAL_LOAD ? int'(u_act_addr) : m_act_addr;
  assign model_wgt_addr = REAL_LOAD ? int'(u_wgt_addr) : m_wgt_addr;
  int   act_left;
  int   wgt_left;
  int   load_wait;
  int   load_index;
  int   cur_act_tag;
  int   cur_wgt_tag;
  bit   load_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_ld_busy    <= 1'b0;
      m_ld_act_end <= 1'b0;
      m_ld_wgt_end <= 1'b0;
      m_act_wr <= 1'b0;
      m_wgt_wr <= 1'b0;
      load_active = 0;
      load_index  = 0;
    end else begin
      // record writes of the cycle that just ended
      if (model_act_wr) begin
        act_owner[model_act_buf][model_act_addr] = cur_act_tag;
      end
      if (model_wgt_wr) begin
        wgt_owner[model_wgt_buf][model_wgt_addr] = cur_wgt_tag;
      end
      m_act_wr <= 1'b0;
      m_wgt_wr <= 1'b0;
      m_ld_act_end <= 1'b0;
      m_ld_wgt_end <= 1'b0;
      if (ld_start) begin
        if (load_active && !REAL_LOAD) begin
          fail("ld_start while the load unit is busy");
        end
        load_active = 1;
        m_ld_busy <= 1'b1;
        act_left       = 2 * int'(ld_act_beats);
        wgt_left       = int'(ld_wgt_beats);
        m_act_buf  <= ld_act_buf;
        m_wgt_buf  <= ld_wgt_buf;
        m_act_addr <= int'(ld_act_addr) - 1;
        m_wgt_addr <= int'(ld_wgt_addr) - 1;
        cur_act_tag    = load_act_tag[load_index];
        cur_wgt_tag    = load_wgt_tag[load_index];
        load_index++;
        load_wait = LOAD_LATENCY - 2;
        load_start.push_back(cycle);
      end else if (load_active) begin
        if (load_wait > 0) begin
          load_wait--;
        end else begin
          if (act_left > 0) begin
            m_act_wr   <= 1'b1;
            m_act_addr <= (m_act_addr + 1) % 256;
            act_left--;
            if (act_left == 0) begin
              m_ld_act_end <= 1'b1;
            end
          end
          if (wgt_left > 0) begin
            m_wgt_wr   <= 1'b1;
            m_wgt_addr <= (m_wgt_addr + 1) % 256;
            wgt_left--;
            if (wgt_left == 0) begin
              m_ld_wgt_end <= 1'b1;
            end
          end
          if (act_left == 0 && wgt_left == 0) begin
            load_active = 0;
            m_ld_busy <= 1'b0;
          end
        end
      end
    end
  end

  // Read checks: every read finds the data of the block's own loads, never a write
  int running;
  always @(posedge clk) begin
    if (!rst_n) begin
      running = -1;
    end else begin
      if (blk_start) begin
        running++;
        start_cycle.push_back(cycle);
        if (!rd_valid || !rd_first) begin
          fail("blk_start without the first read");
        end
        if (blk_slot != 3'(block_slot[running])) begin
          fail($sformatf("block %0d slot %0d, expected %0d", running, blk_slot, block_slot[running]));
        end
      end
      if (rd_valid) begin
        if (model_act_wr && model_act_buf == rd_act_buf) begin
          fail("activation buffer read and written in one cycle");
        end
        if (model_wgt_wr && model_wgt_buf == rd_wgt_buf) begin
          fail("weight buffer read and written in one cycle");
        end
        if (!REAL_LOAD && act_owner[rd_act_buf][rd_addr] != block_act_tag[running]) begin
          fail($sformatf("block %0d activation word %0d from load tag %0d", running, rd_addr, act_owner[rd_act_buf][rd_addr]));
        end
        if (!REAL_LOAD && wgt_owner[rd_wgt_buf][rd_addr] != block_wgt_tag[running]) begin
          fail($sformatf("block %0d weight word %0d from tag %0d", running, rd_addr, wgt_owner[rd_wgt_buf][rd_addr]));
        end
        if (rd_last != (int'(rd_addr) == block_k[running] - 1)) begin
          fail("rd_last misplaced");
        end
        if (rd_last) begin
          last_read.push_back(cycle);
        end
      end
    end
  end

  // Collector model: blocks end in order, DRAIN_LATENCY cycles after their last read
  int done_due [$];
  int slot_full [8];
  int slot_free_at [8];
  int done_index;
  always @(posedge clk) begin
    if (!rst_n) begin
      blk_done <= 1'b0;
      done_due.delete();
      done_count = 0;
      done_index = 0;
    end else begin
      blk_done <= 1'b0;
      if (rd_valid && rd_last) begin
        done_due.push_back(cycle + DRAIN_LATENCY);
      end
      if (done_due.size() > 0 && done_due[0] == cycle) begin
        void'(done_due.pop_front());
        blk_done <= 1'b1;
      end
      if (blk_done) begin
        slot_full[block_slot[done_index]] = cycle;
        done_index++;
        done_count++;
      end
    end
  end

  // Unload unit model: reads end unload_time cycles after ul_start
  int ul_left;
  bit ul_active;
  int ul_cur_slot;
  always @(posedge clk) begin
    if (!rst_n) begin
      ul_busy       <= 1'b0;
      ul_reads_done <= 1'b0;
      ul_active = 0;
      unload_count = 0;
    end else begin
      ul_reads_done <= 1'b0;
      if (ul_start) begin
        if (ul_active) begin
          fail("ul_start while the unload unit is busy");
        end
        ul_active   = 1;
        ul_busy     <= 1'b1;
        ul_cur_slot = int'(ul_slot);
        ul_left     = (unload_time.size() > 0) ? unload_time.pop_front() : 64;
      end else if (ul_active) begin
        ul_left--;
        if (ul_left == 0) begin
          ul_reads_done <= 1'b1;
          ul_busy       <= 1'b0;
          ul_active = 0;
        end
      end
      if (ul_reads_done) begin
        slot_free_at[ul_cur_slot] = cycle;
        reads_done_at.push_back(cycle);
        unload_count++;
      end
    end
  end

  // Slot checks: a compute never takes a slot before its unload has read it
  always @(posedge clk) begin
    if (rst_n && blk_start) begin
      if (slot_free_at[blk_slot] < 0) begin
        fail($sformatf("slot %0d started before its unload finished", blk_slot));
      end
      slot_free_at[blk_slot] = -1;
      slot_full[blk_slot]    = -1;
    end
    if (rst_n && ul_start && slot_full[ul_slot] < 0) begin
      fail($sformatf("unload of slot %0d before it was full", ul_slot));
    end
  end

  // Test setup and host tables
  task automatic start_test();
    commands.delete();
    load_act_tag.delete();
    load_wgt_tag.delete();
    block_k.delete();
    block_act_tag.delete();
    block_wgt_tag.delete();
    block_slot.delete();
    unload_time.delete();
    start_cycle.delete();
    last_read.delete();
    load_start.delete();
    reads_done_at.delete();
    for (int s = 0; s < 8; s++) begin
      slot_free_at[s] = 0;
      slot_full[s]    = 0;
    end
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        act_owner[b][a] = -1;
        wgt_owner[b][a] = -1;
      end
    end
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  task automatic add_load(input bit act_buf, input bit act_done, input int act_addr, input int act_beats, input int act_tag,
                          input bit wgt_buf, input bit wgt_done, input int wgt_addr, input int wgt_beats, input int wgt_tag);
    commands.push_back(load_cmd(act_buf, act_done, act_addr, act_beats, wgt_buf, wgt_done, wgt_addr, wgt_beats));
    if (act_beats != 0 || wgt_beats != 0) begin
      load_act_tag.push_back(act_tag);
      load_wgt_tag.push_back(wgt_tag);
    end
  endtask

  task automatic add_compute(input bit act_buf, input bit wgt_buf, input int k, input int slot,
                             input bit act_release, input bit wgt_release, input int act_tag, input int wgt_tag);
    commands.push_back(compute_cmd(act_buf, wgt_buf, k, slot, act_release, wgt_release));
    block_k.push_back(k);
    block_slot.push_back(slot);
    block_act_tag.push_back(act_tag);
    block_wgt_tag.push_back(wgt_tag);
  endtask

  task automatic wait_blocks(input int blocks, input int unloads, input int limit);
    int waited = 0;
    while ((done_count < blocks || unload_count < unloads) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("timeout: %0d of %0d blocks, %0d of %0d unloads", done_count, blocks, unload_count, unloads));
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic int gap_of(input int k_now, input int k_next);
    int second = k_now - k_next + 32;
    return (second > k_now) ? second : k_now;
  endfunction

  // Union of the blocks' MAC windows
  function automatic int expected_active();
    int total = 0;
    int window_end = -1;
    for (int n = 0; n < start_cycle.size(); n++) begin
      int from = start_cycle[n];
      int upto = start_cycle[n] + block_k[n] + ARRAY_ROWS + ARRAY_COLS - 2;
      if (from < window_end) begin
        from = window_end;
      end
      if (upto > from) begin
        total += upto - from;
        window_end = upto;
      end
    end
    return total;
  endfunction

  // Tests
  task automatic test_start_gap();
    // Each pair follows a K = 256 block, during which the host has time to queue both computes.
    int pairs [$] = '{256, 4, 4, 1, 40, 10, 1, 2, 2, 33, 1, 33, 33, 65, 256, 256, 32, 1, 31, 1, 200, 7, 1, 1};
    int ks [$];
    int slot = 0;
    int errors_before;
    start_test();
    for (int n = 0; n < 20; n++) begin
      pairs.push_back($urandom_range(1, 256));
    end
    for (int n = 0; n < pairs.size(); n += 2) begin
      ks.push_back(256);
      ks.push_back(pairs[n]);
      ks.push_back(pairs[n+1]);
    end
    add_load(0, 1, 0, 128, 1, 0, 1, 0, 256, 1);
    foreach (ks[n]) begin
      add_compute(0, 0, ks[n], slot, 0, 0, 1, 1);
      commands.push_back(unload_cmd(slot));
      slot = (slot + 1) % 8;
    end
    wait_blocks(ks.size(), ks.size(), 20000);
    for (int n = 1; n < start_cycle.size(); n++) begin
      if (start_cycle[n] - start_cycle[n-1] != gap_of(ks[n-1], ks[n])) begin
        fail($sformatf("K %0d then %0d: gap %0d, expected %0d", ks[n-1], ks[n], start_cycle[n] - start_cycle[n-1], gap_of(ks[n-1], ks[n])));
      end
    end
    errors_before = errors;
    if (int'(active_count) != expected_active()) begin
      fail($sformatf("ACTIVE %0d, expected %0d", active_count, expected_active()));
    end
    $display("start gap: %0d blocks, ACTIVE %0d, %0s", start_cycle.size(), active_count, (errors_before == errors) ? "ok" : "FAILED");
    active_clear <= 1'b1;
    @(posedge clk);
    active_clear <= 1'b0;
    @(posedge clk);
    if (active_count != 0 || !array_empty) begin
      fail("ACTIVE not cleared or array not empty");
    end
  endtask

  task automatic test_release();
    start_test();
    add_load(1, 1, 0, 8, 11, 0, 0, 0, 0, 0);
    add_load(0, 1, 0, 8, 10, 0, 1, 0, 16, 20);
    add_compute(0, 0, 16, 0, 1, 0, 10, 20);
    add_load(0, 1, 0, 4, 12, 0, 0, 0, 0, 0);
    add_compute(1, 0, 16, 1, 1, 1, 11, 20);
    add_load(0, 0, 0, 0, 0, 0, 1, 0, 16, 21);
    add_compute(0, 0, 8, 2, 0, 1, 12, 21);
    add_load(0, 0, 0, 0, 0, 1, 1, 0, 16, 22);
    add_load(0, 1, 0, 4, 13, 0, 0, 0, 0, 0);
    add_compute(0, 1, 8, 3, 1, 0, 12, 22);
    add_compute(0, 1, 8, 4, 1, 0, 13, 22);
    for (int s = 0; s < 5; s++) begin
      commands.push_back(unload_cmd(s));
    end
    wait_blocks(5, 5, 5000);
    // Load 2 waits for block 0 to release activation buffer 0 and load 3 for block 1 to
    // release weight buffer 0. Block 2 leaves activation buffer 0 loaded, so load 5 waits
    // for block 3.
    if (load_start.size() != 6) begin
      fail($sformatf("%0d loads started", load_start.size()));
    end else begin
      if (load_start[2] != last_read[0] + 1) fail($sformatf("load 2 at %0d, last read %0d", load_start[2], last_read[0]));
      if (load_start[3] != last_read[1] + 1) fail($sformatf("load 3 at %0d, last read %0d", load_start[3], last_read[1]));
      if (load_start[5] != last_read[3] + 1) fail($sformatf("load 5 at %0d, last read %0d", load_start[5], last_read[3]));
    end
    if (dut.act_state[0] != 2'd0 || dut.act_state[1] != 2'd0 || dut.wgt_state[0] != 2'd0 || dut.wgt_state[1] != 2'd2) begin
      fail($sformatf("end states act %0d %0d, weight %0d %0d", dut.act_state[0], dut.act_state[1], dut.wgt_state[0], dut.wgt_state[1]));
    end
    $display("release bits: loads at %p, last reads at %p", load_start, last_read);
  endtask

  task automatic test_slot_reuse();
    start_test();
    add_load(0, 1, 0, 4, 1, 0, 1, 0, 4, 1);
    unload_time.push_back(2000);
    // Slot 0 is read out slowly, and compute 8 waits in its queue for it.
    for (int n = 0; n < 8; n++) begin
      add_compute(0, 0, 4, n, 0, 0, 1, 1);
    end
    commands.push_back(unload_cmd(0));
    add_compute(0, 0, 4, 0, 0, 0, 1, 1);
    for (int n = 1; n < 9; n++) begin
      commands.push_back(unload_cmd(n % 8));
    end
    wait_blocks(9, 9, 10000);
    if (start_cycle.size() != 9) begin
      fail("not all blocks started");
    end else if (start_cycle[8] != reads_done_at[0] + 1) begin
      fail($sformatf("block 8 at %0d, slot 0 read out at %0d", start_cycle[8], reads_done_at[0]));
    end
    $display("slot reuse: block 8 started %0d cycles after slot 0 was read out", start_cycle[8] - reads_done_at[0]);
  endtask

  task automatic test_bypass_hold();
    int held_from;
    start_test();
    bypass_pending <= 1'b1;
    add_load(0, 1, 0, 8, 1, 0, 1, 0, 8, 1);
    add_compute(0, 0, 8, 0, 0, 0, 1, 1);
    repeat (200) @(posedge clk);
    if (start_cycle.size() != 0) fail("compute started under a pending bypass write");
    if (load_start.size() != 1) fail("load held by a pending bypass write");
    held_from = cycle;
    bypass_pending <= 1'b0;
    wait_blocks(1, 0, 1000);
    if (start_cycle.size() != 1 || start_cycle[0] - held_from > 2) begin
      fail("compute did not start right after the bypass write");
    end
    $display("bypass hold: compute started %0d cycles after the hold ended", start_cycle[0] - held_from);
  endtask

  task automatic test_input_stage();
    start_test();
    // Unknown opcodes are dropped. With no load the computes stay queued, and the fifth
    // holds the input stage and the port.
    commands.push_back(64'hF000_0000_0000_0000);
    commands.push_back(64'h0000_0000_0000_0000);
    for (int n = 0; n < 5; n++) begin
      add_compute(0, 0, 4, n, 0, 0, 1, 1);
    end
    repeat (100) @(posedge clk);
    if (commands.size() != 0 || !dut.stage_valid || cmd_ready || !dut.compute_queue_full) begin
      fail("input stage does not hold the fifth compute");
    end
    if (!dut.load_queue_empty || !dut.unload_queue_empty) begin
      fail("unknown opcode entered a queue");
    end
    $display("input stage: fifth compute held, port ready %0d", cmd_ready);
  endtask

  task automatic test_workload();
    int period;
    real macs;
    start_test();
    add_load(0, 1, 0, 128, 0, 0, 1, 0, 256, 0);
    for (int n = 1; n < 16; n++) begin
      int block = (n + 3) / 4;
      if (n < 13) begin
        add_load(n % 2, 1, 0, 128, n, block % 2, ((n + 3) % 4) == 3, 64 * ((n + 3) % 4), 64, block);
      end else begin
        add_load(n % 2, 1, 0, 128, n, 0, 0, 0, 0, 0);
      end
      add_compute((n - 1) % 2, ((n - 1) / 4) % 2, 256, (n - 1) % 8, 1, ((n - 1) % 4) == 3, n - 1, (n - 1) / 4);
      commands.push_back(unload_cmd((n - 1) % 8));
    end
    add_compute(1, 1, 256, 7, 1, 1, 15, 3);
    commands.push_back(unload_cmd(7));
    wait_blocks(16, 16, 20000);
    period = (start_cycle[15] - start_cycle[0]) / 15;
    macs = real'(16 * 16 * 32 * 256) / real'(active_count);
    if (int'(active_count) != start_cycle[15] - start_cycle[0] + 302) begin
      fail($sformatf("ACTIVE %0d, window %0d", active_count, start_cycle[15] - start_cycle[0] + 302));
    end
    for (int n = 1; n < 16; n++) begin
      // the specification's planned 4 cycles of hand-over with the model, the specification's limit with the design's unit
      if (start_cycle[n] - start_cycle[n-1] > (REAL_LOAD ? 271 : 260)) begin
        fail($sformatf("block %0d period %0d", n, start_cycle[n] - start_cycle[n-1]));
      end
    end
    $display("workload: %0s, block period %0d to %0d, mean %0.2f, ACTIVE %0d, %0.1f MACs a cycle",
             REAL_LOAD ? "design load unit" : $sformatf("load model latency %0d", LOAD_LATENCY), start_cycle[1] - start_cycle[0], start_cycle[15] - start_cycle[14],
             real'(start_cycle[15] - start_cycle[0]) / 15.0, active_count, macs);
  endtask

  initial begin
    if (!REAL_LOAD) begin
      test_start_gap();
      test_release();
      test_slot_reuse();
      test_bypass_hold();
      test_input_stage();
    end
    test_workload();
    if (errors == 0) begin
      $display("PASS mma_sequencer_unit_tb");
    end else begin
      $display("FAIL mma_sequencer_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
