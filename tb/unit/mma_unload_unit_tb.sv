// Unit bench for the unload unit, with the result buffers in their wrappers
module mma_unload_unit_tb
  import mma_pkg::*;
;

  localparam int UNLOADS = 40;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          ul_start = 1'b0;
  logic [2:0]                    ul_slot = '0;
  logic                          ul_busy;
  logic                          ul_reads_done;
  logic [GRID_ROWS-1:0]          rd_en;
  logic [7:0]                    rd_addr;
  logic [GRID_ROWS*RES_WORD-1:0] rd_data;
  logic [GRID_ROWS-1:0]          wr_busy = '0;
  logic                          unload_valid;
  logic                          unload_ready = 1'b0;
  logic [BEAT-1:0]               unload_data;
  logic                          unload_last;

  logic [7:0]                    wr_addr [GRID_ROWS];
  logic [RES_WORD-1:0]           wr_data [GRID_ROWS];

  mma_unload_unit dut (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .ul_start     (ul_start),
    .ul_slot      (ul_slot),
    .ul_busy      (ul_busy),
    .ul_reads_done(ul_reads_done),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_busy      (wr_busy),
    .unload_valid (unload_valid),
    .unload_ready (unload_ready),
    .unload_data  (unload_data),
    .unload_last  (unload_last)
  );

  // result buffers, the collector side taking the port while it writes
  for (genvar r = 0; r < GRID_ROWS; r++) begin : g_buffer
    mma_sram_256x128 u_buffer (
      .clk  (clk),
      .ce   (wr_busy[r] || rd_en[r]),
      .we   (wr_busy[r]),
      .addr (wr_busy[r] ? wr_addr[r] : rd_addr),
      .wdata(wr_data[r]),
      .rdata(rd_data[RES_WORD*r+:RES_WORD])
    );
  end

  always #5 clk = ~clk;

  logic [RES_WORD-1:0] image [GRID_ROWS][256];

  int errors;
  int cycle;
  int started;
  int finished;
  int beats;
  int reads;
  int reads_done;
  int active_slot;
  int start_cycle;
  int first_beat_latency;
  int fast_span;
  int ready_mode;
  int blocked;
  bit start_prev;
  bit held_valid;
  logic [BEAT-1:0] held_data;

  // writes like the collector's, into slots 6 and 7 only, blocks 32 or more cycles apart
  localparam int BURSTS = 4000;

  int         burst_start [BURSTS];
  logic [2:0] burst_slot  [BURSTS];

  task automatic plan_writes();
    for (int k = 0; k < BURSTS; k++) begin
      int gap;
      gap = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(0, 120);
      burst_start[k] = (k == 0) ? 600 : burst_start[k-1] + ARRAY_COLS + gap;
      burst_slot[k]  = 3'(6 + $urandom_range(0, 1));
    end
  endtask

  task automatic drive_writes();
    wr_busy = '0;
    for (int r = 0; r < GRID_ROWS; r++) begin
      wr_data[r] = {$urandom, $urandom, $urandom, $urandom};
      wr_addr[r] = 8'($urandom);
      for (int k = 0; k < BURSTS; k++) begin
        int offset;
        offset = cycle - burst_start[k] - ROWS * r;
        if (offset >= 0 && offset < ARRAY_COLS) begin
          wr_busy[r] = 1'b1;
          wr_addr[r] = {burst_slot[k], 5'(31 - offset)};
        end
      end
      if (wr_busy[r]) begin
        image[r][wr_addr[r]] = wr_data[r];
      end
    end
  endtask

  task automatic check_port();
    if (held_valid && (!unload_valid || unload_data !== held_data)) begin
      $error("cycle %0d beat changed while held", cycle);
      errors++;
    end
    if (unload_valid && unload_ready) begin
      int column;
      int pair;
      logic [BEAT-1:0] expected;
      column   = beats % ARRAY_COLS;
      pair     = beats / ARRAY_COLS;
      expected = {image[2*pair+1][{3'(active_slot), 5'(column)}], image[2*pair][{3'(active_slot), 5'(column)}]};
      if (unload_data !== expected || unload_last !== (beats == 63)) begin
        $error("cycle %0d unload of slot %0d beat %0d data or last wrong", cycle, active_slot, beats);
        errors++;
      end
      if (beats == 0 && first_beat_latency < 0) begin
        first_beat_latency = cycle - start_cycle;
      end
      if (beats == 63 && ready_mode == 0 && fast_span < 0) begin
        fast_span = cycle - start_cycle;
      end
      beats++;
      if (beats == 64) begin
        beats = 0;
        finished++;
      end
    end
    held_valid = unload_valid && !unload_ready;
    held_data  = unload_data;
    if ((rd_en & wr_busy) != '0) begin
      $error("cycle %0d read meets a collector write", cycle);
      errors++;
    end
    if (rd_en != '0) begin
      if (rd_en != 4'b0011 && rd_en != 4'b1100) begin
        $error("cycle %0d read enables %b", cycle, rd_en);
        errors++;
      end
      reads++;
    end
    reads_done += int'(ul_reads_done);
    blocked    += int'(dut.reading && dut.pair_busy);
  endtask

  task automatic step();
    // reads_done follows the 64th read of an unload by one cycle
    if (ul_reads_done && (reads % 64 != 0)) begin
      $error("cycle %0d ul_reads_done after %0d reads", cycle, reads);
      errors++;
    end
    if (ul_start && !ul_busy) begin
      $error("cycle %0d ul_busy low after ul_start", cycle);
      errors++;
    end
    start_prev = ul_start;
    ul_start   = 1'b0;
    if (!ul_busy && !start_prev && started < UNLOADS && finished == started) begin
      ul_start    = 1'b1;
      active_slot = $urandom_range(0, 5);
      ul_slot     = 3'(active_slot);
      start_cycle = cycle;
      ready_mode  = (started < 2) ? 0 : $urandom_range(0, 3);
      started++;
    end
    case (ready_mode)
      0: unload_ready = 1'b1;
      1: unload_ready = $urandom_range(0, 1) == 1;
      2: unload_ready = $urandom_range(0, 9) == 0;
      default: unload_ready = (cycle % 300) > 200;
    endcase
    if (started > 2) begin
      drive_writes();
    end else begin
      wr_busy = '0;
    end
    #1;
    check_port();
    @(negedge clk);
    cycle++;
  endtask

  initial begin
    errors             = 0;
    cycle              = 0;
    started            = 0;
    finished           = 0;
    beats              = 0;
    reads              = 0;
    blocked            = 0;
    reads_done         = 0;
    first_beat_latency = -1;
    fast_span          = -1;
    ready_mode         = 0;
    plan_writes();
    held_valid         = 1'b0;
    start_prev         = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (unload_valid || ul_busy || unload_last || rd_en != '0) begin
      $error("outputs not cleared by reset");
      errors++;
    end

    // fill every buffer through the write side
    for (int a = 0; a < 256; a++) begin
      for (int r = 0; r < GRID_ROWS; r++) begin
        wr_busy[r] = 1'b1;
        wr_addr[r] = 8'(a);
        wr_data[r] = {$urandom, $urandom, $urandom, $urandom};
        image[r][a] = wr_data[r];
      end
      @(negedge clk);
    end
    wr_busy = '0;
    rst_n   = 1'b1;

    while (finished < UNLOADS) begin
      step();
      if (cycle > 200000) begin
        $error("unloads did not finish");
        errors++;
        break;
      end
    end
    repeat (4) step();
    if (reads != 64 * UNLOADS || reads_done != UNLOADS || ul_busy) begin
      $error("%0d reads and %0d reads_done pulses for %0d unloads", reads, reads_done, UNLOADS);
      errors++;
    end
    if (blocked == 0) begin
      $error("no read ever waited for a collector write");
      errors++;
    end
    if (fast_span != 63 + first_beat_latency) begin
      $error("an unload without stalls took %0d cycles from ul_start to its last beat", fast_span);
      errors++;
    end

    // reset in the middle of an unload
    ul_start     = 1'b1;
    ul_slot      = 3'd1;
    unload_ready = 1'b0;
    wr_busy      = '0;
    @(negedge clk);
    ul_start = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (unload_valid || ul_busy || unload_last) begin
      $error("unload port active during reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (unload_valid || ul_busy || rd_en != '0) begin
      $error("unload activity after a reset in mid-unload");
      errors++;
    end

    $display("unload unit: %0d unloads, first beat %0d cycles after ul_start, 64 beats in %0d cycles without stalls, %0d cycles of reads held back by writes, %0d errors", UNLOADS, first_beat_latency, fast_span - first_beat_latency + 1, blocked, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "unload unit bench failed");
    end
    $finish;
  end

endmodule
