--- a/tb/khaki_mma_tb.sv
+++ b/tb/khaki_mma_tb.sv
@@ -163,12 +163,37 @@
     return record_word(record, 2)[14];
   endfunction
 
+  function automatic int record_slot(int record);
+    return int'(record_word(record, 2)[17:15]);
+  endfunction
+
+  // The block starts at the start gap behind the record before it
+  function automatic bit record_follows(int record);
+    return record_word(record, 2)[18];
+  endfunction
+
+  function automatic bit record_timed_clear(int record);
+    return record_word(record, 2)[19];
+  endfunction
+
+  function automatic int record_clear_row(int record);
+    return int'(record_word(record, 2)[23:20]);
+  endfunction
+
+  function automatic int record_clear_col(int record);
+    return int'(record_word(record, 2)[28:24]);
+  endfunction
+
   // Operand sets of record r are sets r; sets above the records are drawn by the bench
   int extra_set = 0;
 
+  // The bench runs from the project's root, and the release 1.1 cases are those of the
+  // patched tree, not the released ones beside it. +case_dir= points elsewhere.
+  string case_dir = "build/eco/src/tests/cases/";
+
   task automatic load_case(string name);
     string path;
-    path = {"tests/cases/", name, ".hex"};
+    path = {case_dir, name, ".hex"};
     for (int n = 0; n < 32768; n++) case_words[n] = '0;
     $readmemh(path, case_words);
     record_count = int'(case_words[0]);
@@ -200,7 +225,8 @@
       if (control[29]) void'(model.write(REG_ERROR_LOG, 32'h8000_0000));
       for (int n = 0; n < ARMS; n++)
         if (record_arm(r, n) != 0) void'(model.write(REG_INJECT, record_arm(r, n)));
-      model.compute(block, r, r, record_k(r));
+      model.compute(block, r, r, record_k(r), record_slot(r), record_follows(r));
+      if (record_timed_clear(r)) model.clear_log_at(record_clear_row(r), record_clear_col(r));
       for (int n = 0; n < ROWS * COLS; n++)
         if (model.result[block][n] != record_word(r, HEADER_WORDS + n)) begin
           fail($sformatf("mirror differs from the model: record %0d row %0d column %0d mirror %08x model %08x",
@@ -251,9 +277,18 @@
   longint core_release_cycle = -1;
   bit first_cmd_pending = 0;
 
+  // irq_fault edges, by the core cycle in which they are first seen
+  bit irq_was_high = 0;
+  longint irq_rise_cycle = 0;
+  longint irq_fall_cycle = 0;
+
   always @(posedge core_clk) begin
     core_cycle++;
 
+    if (irq_fault === 1'b1 && !irq_was_high) irq_rise_cycle = core_cycle;
+    if (irq_fault !== 1'b1 && irq_was_high) irq_fall_cycle = core_cycle;
+    irq_was_high = irq_fault === 1'b1;
+
     // Outputs low in reset, once the reset has been seen by an edge
     if (!core_rst_n && core_rst_low_prev) begin
       if (cmd_ready) fail("cmd_ready high in core reset");
@@ -399,14 +434,30 @@
     end
   endtask
 
-  task automatic issue_compute(bit act_buf, bit wgt_buf, int k, int slot, bit act_release, bit wgt_release,
-                               int act_set, int wgt_set);
+  // The command alone. The caller hands the block to the model once its arms are written.
+  function automatic int push_compute(bit act_buf, bit wgt_buf, int k, int slot, bit act_release,
+                                      bit wgt_release);
     int block;
     block = next_block;
     next_block = (next_block + 1) % (BLOCKS - 1);
-    model.compute(block, act_set, wgt_set, k);
     slot_block[slot] = block;
     cmd_queue.push_back(compute_command(act_buf, wgt_buf, k, slot, act_release, wgt_release));
+    return block;
+  endfunction
+
+  task automatic issue_compute(bit act_buf, bit wgt_buf, int k, int slot, bit act_release, bit wgt_release,
+                               int act_set, int wgt_set);
+    model.compute(push_compute(act_buf, wgt_buf, k, slot, act_release, wgt_release), act_set, wgt_set, k, slot);
+  endtask
+
+  // Position of the next command in cmd_accept_cycle
+  function automatic int next_command_index();
+    return cmd_accept_cycle.size() + cmd_queue.size();
+  endfunction
+
+  task automatic wait_accepted(int index, output longint cycle);
+    while (cmd_accept_cycle.size() <= index) @(posedge core_clk);
+    cycle = cmd_accept_cycle[index];
   endtask
 
   task automatic issue_unload(int slot);
@@ -417,11 +468,10 @@
   // One block through buffers n mod 2 and slot n mod 8, in the order load, compute, unload
   int stream_index = 0;
 
-  task automatic issue_block(int act_set, int wgt_set, int k);
+  task automatic issue_block(int act_set, int wgt_set, int k, int slot = -1);
     int side;
-    int slot;
     side = stream_index % 2;
-    slot = stream_index % 8;
+    if (slot < 0) slot = stream_index % 8;
     stream_index++;
     issue_load(side[0], 1, 0, (k + 1) / 2, act_set, side[0], 1, 0, k, wgt_set);
     issue_compute(side[0], side[0], k, slot, 1, 1, act_set, wgt_set);
@@ -441,6 +491,15 @@
     repeat (count) @(posedge core_clk);
   endtask
 
+  // Returns 100 ps after the core edge that brings core_cycle to cycle, clear of the
+  // bench's own process at that edge
+  task automatic wait_core_cycle(longint cycle);
+    do begin
+      @(posedge core_clk);
+      #0.1;
+    end while (core_cycle < cycle);
+  endtask
+
   task automatic wait_host_idle(int limit = 20000);
     int waited;
     waited = 0;
@@ -498,6 +557,7 @@
     in_valid = ring_drive_valid;
     in_data = ring_drive_data;
     ring_cycle++;
+    ring_edge_cycle = core_cycle;
     if (ring_trace)
       $display("ring %0d: in %b %02x out %b %02x fwd %b", ring_cycle, in_valid, in_data, ring_out_valid,
                ring_out_data, ring_fwd_prev);
@@ -538,14 +598,20 @@
     ring_rst_low_prev = !ring_rst_n;
   end
 
-  // With immediate set the first byte is on the pins before the next edge
+  // With immediate set the first byte is on the pins before the next edge. ring_send_cycle
+  // is the core cycle at the ring edge after which the first byte is driven.
+  longint ring_send_cycle = 0;
+  longint ring_edge_cycle = 0;
+
   task automatic ring_send(logic [7:0] bytes [$], bit immediate = 0);
+    ring_send_cycle = core_cycle;
     foreach (bytes[n]) begin
       if (n == 0 && immediate) begin
         ring_drive_valid = 1'b1;
         ring_drive_data = bytes[n];
       end else begin
         @(posedge ring_clk);
+        if (n == 0) ring_send_cycle = core_cycle;
         ring_drive_valid <= #(drive_delay) 1'b1;
         ring_drive_data <= #(drive_delay) bytes[n];
       end
@@ -686,6 +752,32 @@
     if (model.bypass_hi != high) reg_write(REG_BYPASS_HI, high, held_timeout);
   endtask
 
+  // Log timing seen at the ports. log_delay, by K, runs from a compute's acceptance to
+  // irq_fault rising for a mismatch checked in cycle 0 of the drain order, taken from a
+  // block run alone after a clear. clear_delay runs from the core cycle at which a clear's
+  // first ring byte is driven to irq_fault falling. Both pass through irq_fault, so its own
+  // delay drops out wherever one is set against the other.
+  longint log_delay [int];
+  longint clear_delay = -1;
+
+  task automatic clear_log();
+    bit was_high;
+    was_high = irq_fault === 1'b1;
+    reg_write(REG_ERROR_LOG, 32'h8000_0000);
+    if (was_high && irq_fall_cycle > ring_send_cycle) clear_delay = irq_fall_cycle - ring_send_cycle;
+  endtask
+
+  function automatic int ring_ratio();
+    return int'(ring_period / core_period);
+  endfunction
+
+  // Returns at the last ring edge before core cycle cycle, so that a ring_send started at
+  // once drives its first byte after the first ring edge at or after that cycle
+  task automatic wait_ring_edge_before(longint cycle);
+    @(posedge ring_clk);
+    while (core_cycle + ring_ratio() < cycle) @(posedge ring_clk);
+  endtask
+
   // The register writes that the model applies before record r
   task automatic prepare_record(int r);
     logic [31:0] control;
@@ -695,7 +787,7 @@
     end else begin
       sync_config({31'd0, control[30]}, record_word(r, 3), record_word(r, 4));
     end
-    if (control[29]) reg_write(REG_ERROR_LOG, 32'h8000_0000);
+    if (control[29]) clear_log();
     for (int n = 0; n < ARMS; n++)
       if (record_arm(r, n) != 0) reg_write(REG_INJECT, record_arm(r, n));
     if (record_bypass_late(r)) sync_config(model.control, record_word(r, 3), record_word(r, 4));
@@ -706,23 +798,171 @@
   task automatic run_record_alone(int r);
     int side;
     int slot;
+    int index;
+    logic [31:0] control;
+    logic [31:0] logged;
+    longint accepted;
     wait_host_idle();
     side = stream_index % 2;
-    slot = stream_index % 8;
+    slot = record_slot(r);
     stream_index++;
     issue_load(side[0], 1, 0, (record_k(r) + 1) / 2, r, side[0], 1, 0, record_k(r), r);
     prepare_record(r);
+    index = next_command_index();
     issue_compute(side[0], side[0], record_k(r), slot, 1, 1, r, r);
     issue_unload(slot);
     wait_host_idle();
+
+    // A cleared log and irq_enable time the block
+    control = record_word(r, 2);
+    logged = record_word(r, 5);
+    wait_accepted(index, accepted);
+    if (control[29] && control[30] && logged[31] && irq_rise_cycle > accepted)
+      log_delay[record_k(r)] = irq_rise_cycle - accepted - check_cycle(int'(logged[3:0]), int'(logged[8:4]));
+  endtask
+
+  // The drain up to the grid's east edge is specified: row i, column j leaves it 65 + i - j
+  // cycles after PE (0, 0) finishes, and the collector lines a tile row up on its last row.
+  // The collector's own delay to the log is not, so we take 2 cycles where only a window of
+  // 32 cycles or more has to be hit.
+  localparam int EDGE_DELAY = 65;
+  localparam int COLLECTOR_DELAY = 2;
+
+  // Record r, and record r + 1 at the start gap behind it on the same buffers, so tile
+  // row 0 drains the later block while tile row 3 still drains the earlier one. The later
+  // block's arm must reach its PE after the earlier block completes there and before the
+  // later one does, a window of max(K, 32) cycles, and is aimed at its middle. We take an
+  // INJECT write to reach the core as fast as a clear. The log read afterwards must hold
+  // both flips in its count and the row and slot that the model's order gives, so a pair
+  // whose flips reach the log in other cycles than planned fails there.
+  task automatic run_pair(int r);
+    int side;
+    int k;
+    int depth;
+    int gap;
+    int slot;
+    int follower_slot;
+    int index;
+    int first_block;
+    int second_block;
+    logic [31:0] arm;
+    longint accepted;
+    longint finish;
+    longint send;
+
+    wait_host_idle();
+    k = record_k(r);
+    gap = (record_k(r + 1) > 32) ? record_k(r + 1) : 32;
+    depth = (record_k(r + 1) > k) ? record_k(r + 1) : k;
+    slot = record_slot(r);
+    follower_slot = record_slot(r + 1);
+    arm = record_arm(r + 1, 0);
+    if (!log_delay.exists(k) || clear_delay < 0) begin
+      fail($sformatf("record %0d: no earlier block of K %0d to time the pair", r, k));
+      return;
+    end
+    if (record_arm(r + 1, 1) != 0 || record_word(r + 1, 3) != record_word(r, 3) ||
+        record_word(r + 1, 4) != record_word(r, 4))
+      fail($sformatf("record %0d: a record that follows takes one arm and keeps the map", r + 1));
+
+    side = stream_index % 2;
+    stream_index++;
+    issue_load(side[0], 1, 0, (depth + 1) / 2, r, side[0], 1, 0, depth, r);
+    prepare_record(r);
+    wait_loads_done();
+    index = next_command_index();
+    first_block = push_compute(side[0], side[0], k, slot, 0, 0);
+    model.compute(first_block, r, r, k, slot);
+    second_block = push_compute(side[0], side[0], record_k(r + 1), follower_slot, 1, 1);
+    issue_unload(slot);
+    wait_accepted(index, accepted);
+
+    finish = accepted + log_delay[k] - EDGE_DELAY - COLLECTOR_DELAY;
+    send = finish + int'(arm[13:10]) + int'(arm[9:5]) + gap / 2 - ring_ratio() / 2 - clear_delay;
+    wait_ring_edge_before(send);
+    reg_write(REG_INJECT, arm);
+    note($sformatf("records %0d and %0d: arm about %0d cycles into its window of %0d", r, r + 1,
+                   ring_send_cycle + clear_delay - finish - int'(arm[13:10]) - int'(arm[9:5]), gap));
+    model.compute(second_block, r + 1, r + 1, record_k(r + 1), follower_slot, 1);
+    issue_unload(follower_slot);
+    wait_host_idle();
+  endtask
+
+  // Record r with a clear in the cycle in which its result (row, col) is checked, while the
+  // log holds an earlier entry. The clear's first byte must be driven at the acceptance plus
+  // log_delay and the check's cycle, less clear_delay, and on a ring edge, so the compute
+  // is pushed in the cycle that makes it one. A command pushed just after the edge of cycle
+  // c is driven after edge c + 1 and taken at edge c + 2.
+  task automatic run_timed_clear(int r);
+    int side;
+    int slot;
+    int k;
+    int row;
+    int col;
+    int index;
+    longint offset;
+    longint send;
+    longint accepted;
+    longint fall_before;
+    bit got;
+    bit error;
+    logic [31:0] rdata;
+
+    wait_host_idle();
+    k = record_k(r);
+    slot = record_slot(r);
+    row = record_clear_row(r);
+    col = record_clear_col(r);
+    if (!log_delay.exists(k) || clear_delay < 0) begin
+      fail($sformatf("record %0d: no earlier block of K %0d to time the clear", r, k));
+      return;
+    end
+
+    side = stream_index % 2;
+    stream_index++;
+    issue_load(side[0], 1, 0, (k + 1) / 2, r, side[0], 1, 0, k, r);
+    prepare_record(r);
+    wait_loads_done();
+    if (!model.log_now().valid || irq_fault !== 1'b1)
+      fail($sformatf("record %0d: the log holds no entry before the timed clear", r));
+
+    // First ring edge far enough ahead
+    offset = log_delay[k] + check_cycle(row, col) - clear_delay;
+    send = core_cycle + 8 + offset;
+    send += ((ring_edge_cycle - send) % ring_ratio() + ring_ratio()) % ring_ratio();
+    wait_core_cycle(send - offset - 2);
+    index = next_command_index();
+    issue_compute(side[0], side[0], k, slot, 1, 1, r, r);
+    issue_unload(slot);
+    wait_accepted(index, accepted);
+    if (accepted != send - offset)
+      fail($sformatf("record %0d: compute taken in cycle %0d, planned %0d", r, accepted, send - offset));
+
+    fall_before = irq_fall_cycle;
+    wait_ring_edge_before(send);
+    ring_transfer(1, REG_ERROR_LOG, 32'h8000_0000, 40, got, error, rdata);
+    if (!got || error) fail($sformatf("record %0d: timed clear got no answer or an error", r));
+    if (ring_send_cycle != send)
+      fail($sformatf("record %0d: timed clear driven at cycle %0d, planned %0d", r, ring_send_cycle, send));
+    model.clear_log_at(row, col);
+    wait_host_idle();
+    if (irq_fall_cycle != fall_before)
+      fail($sformatf("record %0d: irq_fault fell in cycle %0d, after a clear in the cycle of a mismatch", r,
+                     irq_fall_cycle));
+    note($sformatf("record %0d: clear driven at cycle %0d, %0d after the compute was taken", r, send,
+                   send - accepted));
   endtask
 
   task automatic check_log_and_irq(int r);
     logic [31:0] data;
     bit error;
     reg_read(REG_ERROR_LOG, data, error);
-    if (error || data !== record_word(r, 5))
+    if (error || data !== record_word(r, 5)) begin
       fail($sformatf("record %0d: ERROR_LOG %08x, expected %08x", r, data, record_word(r, 5)));
+      if (record_follows(r))
+        fail($sformatf("records %0d and %0d: the log differs from the model for two blocks in the drain at once",
+                       r - 1, r));
+    end
     if (irq_fault !== record_word(r, 6)[0])
       fail($sformatf("record %0d: irq_fault %b, expected %b", r, irq_fault, record_word(r, 6)[0]));
   endtask
@@ -993,7 +1233,14 @@
   // and then sees a later INJECT write before its block completes
   task automatic run_inject();
     for (int r = 0; r < record_count; r++) begin
-      run_record_alone(r);
+      if (r + 1 < record_count && record_follows(r + 1)) begin
+        run_pair(r);
+        r++;
+      end else if (record_timed_clear(r)) begin
+        run_timed_clear(r);
+      end else begin
+        run_record_alone(r);
+      end
       check_log_and_irq(r);
 
       // irq_fault follows irq_enable while the log is valid
@@ -1017,7 +1264,8 @@
   // column) mod 4 of each, so the four tiles of a tile row flip different rows and each
   // tile's flips move through all its rows. The spare is reached in the last block, through
   // a bypassed column in every tile and an arm on logical column 7. The unloads check every
-  // flipped value and the log is read once at the end.
+  // flipped value, and the log is read and cleared after each block, so each block's first
+  // flip is checked with its slot.
   task automatic inject_sweep();
     logic [31:0] low;
     logic [31:0] high;
@@ -1031,6 +1279,10 @@
       int slot;
 
       wait_host_idle();
+      if (b > 0) begin
+        reg_check(REG_ERROR_LOG);
+        reg_write(REG_ERROR_LOG, 32'h8000_0000);
+      end
       if (b == 8) begin
         low = '0;
         high = '0;
@@ -1258,7 +1510,7 @@
       if (control[29]) reg_write(REG_ERROR_LOG, 32'h8000_0000);
       for (int n = 0; n < ARMS; n++)
         if (record_arm(r, n) != 0) reg_write(REG_INJECT, record_arm(r, n));
-      issue_block(r, r, record_k(r));
+      issue_block(r, r, record_k(r), record_slot(r));
       for (int n = 0; n < 3; n++) begin
         ring_foreign();
         reg_check(REG_STATUS);
@@ -1659,6 +1911,7 @@
     model = new();
     if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
     if ($value$plusargs("seed=%d", seed)) ;
+    if ($value$plusargs("case_dir=%s", case_dir)) ;
     ring_trace = $test$plusargs("ring_trace");
     rng_state = xorshift32(32'(seed) ^ 32'h9E37_79B9);
     case_name = (test_name == "handover") ? "workload" : test_name;
--- a/tb/mma_tb_pkg.sv
+++ b/tb/mma_tb_pkg.sv
@@ -56,9 +56,39 @@
     return (row / 4) * 4 + col / 8;
   endfunction
 
-  // Results are checked by tile row plus 3 less column, then by row
-  function automatic int drain_key(int row, int col);
-    return 64 * (4 * (row / 4) + 3 - col + 32) + row;
+  // Cycle in which the collector checks a result, counted from the finish of PE (0, 0)
+  function automatic int check_cycle(int row, int col);
+    return 4 * (row / 4) + 3 - col;
+  endfunction
+
+  // A mismatch still in the drain, with the cycle of its check
+  typedef struct {
+    longint cycle;
+    int row;
+    int col;
+    int slot;
+  } drain_check_t;
+
+  typedef struct {
+    bit valid;
+    int row;
+    int col;
+    int slot;
+    int count;
+  } error_log_t;
+
+  // The log after one more mismatch
+  function automatic error_log_t log_take(error_log_t log, drain_check_t check);
+    if (!log.valid) begin
+      log.valid = 1;
+      log.row = check.row;
+      log.col = check.col;
+      log.slot = check.slot;
+      log.count = 0;
+    end else if (log.count < 255) begin
+      log.count++;
+    end
+    return log;
   endfunction
 
   // The collector's residue of a 32-bit word: (u mod 3 - s) mod 3
@@ -123,10 +153,10 @@
     int arm_row [TILES];
     int arm_col [TILES];
     int arm_bit [TILES];
-    bit log_valid;
-    int log_row;
-    int log_col;
-    int log_count;
+    error_log_t log;
+    drain_check_t in_drain [$];
+    bit drain_open;
+    longint last_finish;
 
     function new();
       reset_registers();
@@ -138,10 +168,10 @@
       bypass_hi = '0;
       inject = '0;
       foreach (armed[t]) armed[t] = 0;
-      log_valid = 0;
-      log_row = 0;
-      log_col = 0;
-      log_count = 0;
+      log = '{default: 0};
+      in_drain.delete();
+      drain_open = 0;
+      last_finish = 0;
     endfunction
 
     function void make_act(int set, logic [31:0] seed, int kind);
@@ -166,10 +196,13 @@
       end
     endfunction
 
-    // C = A x W over k < K, with the pending injections applied and logged in drain order
-    function void compute(int block, int act_set, int wgt_set, int k);
+    // C = A x W over k < K, with the pending injections applied. With follows set the
+    // block starts at the start gap behind the previous one, and their mismatches reach
+    // the log in the order of their checks.
+    function void compute(int block, int act_set, int wgt_set, int k, int slot, bit follows = 0);
       int flip_row [$];
       int flip_col [$];
+      longint finish;
       block_k[block] = k;
       block_flip_row[block] = -1;
       block_flip_col[block] = -1;
@@ -203,41 +236,63 @@
           result[block][32*i + j] = value;
         end
       end
-      while (flip_row.size() > 0) begin
-        int first;
-        first = 0;
-        foreach (flip_row[n])
-          if (drain_key(flip_row[n], flip_col[n]) < drain_key(flip_row[first], flip_col[first])) first = n;
-        log_mismatch(flip_row[first], flip_col[first]);
-        flip_row.delete(first);
-        flip_col.delete(first);
+      if (follows && drain_open) begin
+        finish = last_finish + ((k > 32) ? k : 32);
+      end else begin
+        settle(0, 0);
+        finish = 0;
       end
+      foreach (flip_row[n]) add_check('{finish + check_cycle(flip_row[n], flip_col[n]), flip_row[n],
+                                        flip_col[n], slot});
+      last_finish = finish;
+      drain_open = 1;
       foreach (armed[t]) armed[t] = 0;
     endfunction
 
-    function void log_mismatch(int row, int col);
-      if (!log_valid) begin
-        log_valid = 1;
-        log_row = row;
-        log_col = col;
-        log_count = 0;
-      end else if (log_count < 255) begin
-        log_count++;
-      end
+    // Checks stay in the order of cycle, then row
+    function void add_check(drain_check_t check);
+      int n;
+      n = in_drain.size();
+      while (n > 0 && (in_drain[n-1].cycle > check.cycle ||
+                       (in_drain[n-1].cycle == check.cycle && in_drain[n-1].row > check.row)))
+        n--;
+      in_drain.insert(n, check);
+    endfunction
+
+    // Takes into the log the checks before cycle limit, or all of them
+    function void settle(bit bounded, longint limit);
+      while (in_drain.size() > 0 && (!bounded || in_drain[0].cycle < limit))
+        log = log_take(log, in_drain.pop_front());
+    endfunction
+
+    // A clear in the cycle in which result (row, col) of the last block is checked
+    function void clear_log_at(int row, int col);
+      settle(1, last_finish + check_cycle(row, col));
+      log = '{default: 0};
+    endfunction
+
+    function error_log_t log_now();
+      error_log_t current;
+      current = log;
+      foreach (in_drain[n]) current = log_take(current, in_drain[n]);
+      return current;
     endfunction
 
     function logic [31:0] error_log();
       logic [31:0] word;
+      error_log_t current;
+      current = log_now();
       word = '0;
-      word[31] = log_valid;
-      word[19:12] = 8'(log_count);
-      word[8:4] = 5'(log_col);
-      word[3:0] = 4'(log_row);
+      word[31] = current.valid;
+      word[19:12] = 8'(current.count);
+      word[11:9] = 3'(current.slot);
+      word[8:4] = 5'(current.col);
+      word[3:0] = 4'(current.row);
       return word;
     endfunction
 
     function bit irq();
-      return log_valid && control[0];
+      return log_now().valid && control[0];
     endfunction
 
     function bit writable(logic [7:0] address);
@@ -268,10 +323,8 @@
           end
         end
         REG_ERROR_LOG: if (data[31]) begin
-          log_valid = 0;
-          log_row = 0;
-          log_col = 0;
-          log_count = 0;
+          settle(0, 0);
+          log = '{default: 0};
         end
         default: ;
       endcase
--- a/tb/unit/mma_collector_unit_tb.sv
+++ b/tb/unit/mma_collector_unit_tb.sv
@@ -21,6 +21,7 @@
   logic                          err_valid;
   logic [3:0]                    err_row;
   logic [4:0]                    err_col;
+  logic [2:0]                    err_slot;
   logic [7:0]                    err_count;
   logic                          err_clear = 1'b0;
 
@@ -39,6 +40,7 @@
     .err_valid  (err_valid),
     .err_row    (err_row),
     .err_col    (err_col),
+    .err_slot   (err_slot),
     .err_count  (err_count),
     .err_clear  (err_clear)
   );
@@ -63,6 +65,7 @@
   bit         log_valid;
   logic [3:0] log_row;
   logic [4:0] log_col;
+  logic [2:0] log_slot;
   int         log_count;
 
   function automatic logic [1:0] model_residue(input logic [31:0] word);
@@ -87,16 +90,28 @@
     injected++;
   endtask
 
+  // cycle at the end of which a result's mismatch reaches the log
+  function automatic int check_at(input int n, input int row, input int col);
+    return finish[n] + ROWS * (row / ROWS) + (31 - col) + LATENCY + 1;
+  endfunction
+
   task automatic plan();
     for (int n = 0; n < BLOCKS; n++) begin
       int gap;
       gap = ($urandom_range(0, 2) == 0) ? $urandom_range(33, 90) : 32;
+      // blocks 31 and 37 drain in tile row 0 while tile row 3 drains the block before
+      if (n == 31 || n == 37) begin
+        gap = 32;
+      end
       finish[n] = (n == 0) ? 120 : finish[n-1] + gap;
       start[n]  = finish[n] - $urandom_range(4, 110);
       if (n > 0 && start[n] <= start[n-1]) begin
         start[n] = start[n-1] + 1;
       end
       slot[n] = 3'($urandom_range(0, 7));
+      if (n == 31 || n == 37) begin
+        slot[n] = slot[n-1] + 3'd1;
+      end
       for (int i = 0; i < ARRAY_ROWS; i++) begin
         for (int j = 0; j < ARRAY_COLS; j++) begin
           value[n][i][j] = pick_value();
@@ -115,6 +130,12 @@
     corrupt(9, 3, 7);
     corrupt(9, 4, 7 + ROWS);
     corrupt(9, 9, 7 + 2 * ROWS);
+    // two blocks in the drain: tile row 3 of block 30 and tile row 0 of block 31 in the
+    // same cycle as a clear, then block 36 logged one cycle before block 37's flip
+    corrupt(30, 13, 2);
+    corrupt(31, 1, 22);
+    corrupt(36, 12, 0);
+    corrupt(37, 2, 19);
     // every value of one block, to saturate the count
     for (int i = 0; i < ARRAY_ROWS; i++) begin
       for (int j = 0; j < ARRAY_COLS; j++) begin
@@ -128,6 +149,12 @@
     clear_at[finish[4] + ROWS + (31 - 10) + LATENCY + 1] = 1'b1;
     clear_at[finish[20] + 40] = 1'b1;
     clear_at[finish[21]] = 1'b1;
+    clear_at[check_at(30, 13, 2)] = 1'b1;
+    clear_at[check_at(36, 12, 0)] = 1'b1;
+    if (check_at(30, 13, 2) != check_at(31, 1, 22) || check_at(36, 12, 0) + 1 != check_at(37, 2, 19)) begin
+      $error("blocks 30 to 37 do not drain as planned");
+      errors++;
+    end
   endtask
 
   // drive the drain inputs of cycle t
@@ -206,6 +233,9 @@
   task automatic update_log(input int t);
     if (clear_at[t]) begin
       log_valid = 1'b0;
+      log_row   = '0;
+      log_col   = '0;
+      log_slot  = '0;
       log_count = 0;
     end
     for (int i = 0; i < ARRAY_ROWS; i++) begin
@@ -218,6 +248,7 @@
               log_valid = 1'b1;
               log_row   = 4'(i);
               log_col   = 5'(31 - offset);
+              log_slot  = slot[n];
               log_count = 0;
             end else if (log_count < 255) begin
               log_count++;
@@ -228,9 +259,10 @@
     end
   endtask
 
+  // row, column and slot read 0 while the log is not valid
   task automatic check_log(input int t);
-    if (err_valid !== log_valid || (log_valid && (err_row !== log_row || err_col !== log_col || err_count !== 8'(log_count)))) begin
-      $error("cycle %0d log %b row %0d col %0d count %0d, expected %b row %0d col %0d count %0d", t, err_valid, err_row, err_col, err_count, log_valid, log_row, log_col, log_count);
+    if (err_valid !== log_valid || err_row !== log_row || err_col !== log_col || err_slot !== log_slot || (log_valid && err_count !== 8'(log_count))) begin
+      $error("cycle %0d log %b row %0d col %0d slot %0d count %0d, expected %b row %0d col %0d slot %0d count %0d", t, err_valid, err_row, err_col, err_slot, err_count, log_valid, log_row, log_col, log_slot, log_count);
       errors++;
     end
   endtask
@@ -244,6 +276,9 @@
     injected  = 0;
     saturated = 0;
     log_valid = 1'b0;
+    log_row   = '0;
+    log_col   = '0;
+    log_slot  = '0;
     log_count = 0;
     plan();
     repeat (4) @(posedge clk);
