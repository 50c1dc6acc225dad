// Unit bench for the load unit
module mma_load_unit_tb
  import mma_pkg::*;
;

  localparam int LOADS = 60;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                ld_start = 1'b0;
  logic                ld_act_buf = 1'b0;
  logic [7:0]          ld_act_addr = '0;
  logic [7:0]          ld_act_beats = '0;
  logic                ld_wgt_buf = 1'b0;
  logic [7:0]          ld_wgt_addr = '0;
  logic [8:0]          ld_wgt_beats = '0;
  logic                ld_busy;
  logic                ld_act_end;
  logic                ld_wgt_end;
  logic                load_valid = 1'b0;
  logic                load_ready;
  logic [BEAT-1:0]     load_data = '0;
  logic                act_wr_en;
  logic                act_wr_buf;
  logic [7:0]          act_wr_addr;
  logic [ACT_WORD-1:0] act_wr_data;
  logic                wgt_wr_en;
  logic                wgt_wr_buf;
  logic [7:0]          wgt_wr_addr;
  logic [WGT_WORD-1:0] wgt_wr_data;

  mma_load_unit dut (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .ld_start    (ld_start),
    .ld_act_buf  (ld_act_buf),
    .ld_act_addr (ld_act_addr),
    .ld_act_beats(ld_act_beats),
    .ld_wgt_buf  (ld_wgt_buf),
    .ld_wgt_addr (ld_wgt_addr),
    .ld_wgt_beats(ld_wgt_beats),
    .ld_busy     (ld_busy),
    .ld_act_end  (ld_act_end),
    .ld_wgt_end  (ld_wgt_end),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_data   (load_data),
    .act_wr_en   (act_wr_en),
    .act_wr_buf  (act_wr_buf),
    .act_wr_addr (act_wr_addr),
    .act_wr_data (act_wr_data),
    .wgt_wr_en   (wgt_wr_en),
    .wgt_wr_buf  (wgt_wr_buf),
    .wgt_wr_addr (wgt_wr_addr),
    .wgt_wr_data (wgt_wr_data)
  );

  always #5 clk = ~clk;

  typedef struct {
    logic     act_buf;
    int       act_addr;
    int       act_beats;
    logic     wgt_buf;
    int       wgt_addr;
    int       wgt_beats;
    int       valid_percent;
  } load_t;

  typedef struct {
    logic            is_act;
    logic            last;
    logic            buf_sel;
    int              addr;
    logic [BEAT-1:0] data;
    int              load;
  } beat_t;

  typedef struct {
    logic            buf_sel;
    logic [7:0]      addr;
    logic [BEAT-1:0] data;
    logic            last;
    int              load;
    int              taken;
  } write_t;

  load_t  loads [LOADS];
  beat_t  host [$];
  write_t act_expect [$];
  write_t wgt_expect [$];

  int errors;
  int cycle;
  int started;
  int start_cycle [LOADS];
  int first_act   [LOADS];
  int last_act    [LOADS];
  int act_count   [LOADS];
  int act_ends;
  int wgt_ends;
  int act_ends_expected;
  int wgt_ends_expected;
  int first_take;
  int take_delay;
  int first_act_write;
  int act_latency_min;
  int wgt_latency_min;
  int wgt_latency_max;
  bit start_last;
  int host_percent;

  // Loads of the host schedule and edge cases, then random ones. The first 20
  // loads have a host that never pauses.
  int fixed_act [7] = '{128, 128, 0, 5, 0, 1, 3};
  int fixed_wgt [7] = '{256, 64, 17, 0, 0, 5, 1};

  task automatic plan();
    for (int n = 0; n < LOADS; n++) begin
      loads[n].act_buf  = 1'($urandom);
      loads[n].wgt_buf  = 1'($urandom);
      loads[n].act_addr = $urandom_range(0, 255);
      loads[n].wgt_addr = $urandom_range(0, 255);
      loads[n].valid_percent = (n < 20) ? 100 : $urandom_range(30, 100);
      loads[n].act_beats = $urandom_range(0, 128);
      loads[n].wgt_beats = $urandom_range(0, 256);
      if (n % 10 < 7) begin
        loads[n].act_beats = fixed_act[n % 10];
        loads[n].wgt_beats = fixed_wgt[n % 10];
      end
      if (n % 10 == 0) begin
        loads[n].act_addr = 0;
        loads[n].wgt_addr = 0;
      end
    end
  endtask

  // beat order of a load, built from the interface rule
  task automatic queue_beats(input int n);
    int act_left;
    int wgt_left;
    int position;
    int act_index;
    int wgt_index;
    act_left  = loads[n].act_beats;
    wgt_left  = loads[n].wgt_beats;
    position  = 0;
    act_index = 0;
    wgt_index = 0;
    while (act_left > 0 || wgt_left > 0) begin
      beat_t beat;
      if (act_left > 0 && wgt_left > 0) begin
        beat.is_act = (position % 3) != 2;
        position++;
      end else begin
        beat.is_act = act_left > 0;
      end
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat.load = n;
      if (beat.is_act) begin
        act_left--;
        beat.last    = act_left == 0;
        beat.buf_sel = loads[n].act_buf;
        beat.addr    = loads[n].act_addr + 2 * act_index;
        act_index++;
      end else begin
        wgt_left--;
        beat.last    = wgt_left == 0;
        beat.buf_sel = loads[n].wgt_buf;
        beat.addr    = loads[n].wgt_addr + wgt_index;
        wgt_index++;
      end
      host.push_back(beat);
    end
    act_ends_expected += int'(loads[n].act_beats != 0);
    wgt_ends_expected += int'(loads[n].wgt_beats != 0);
  endtask

  task automatic expect_writes(input beat_t beat);
    write_t word;
    word.buf_sel = beat.buf_sel;
    word.load    = beat.load;
    word.taken   = cycle;
    if (beat.is_act) begin
      word.addr = 8'(beat.addr);
      word.data = {128'd0, beat.data[127:0]};
      word.last = 1'b0;
      act_expect.push_back(word);
      word.addr = 8'(beat.addr + 1);
      word.data = {128'd0, beat.data[255:128]};
      word.last = beat.last;
      act_expect.push_back(word);
    end else begin
      word.addr = 8'(beat.addr);
      word.data = beat.data;
      word.last = beat.last;
      wgt_expect.push_back(word);
    end
  endtask

  task automatic check_writes();
    if (act_wr_en) begin
      if (act_expect.size() == 0) begin
        $error("cycle %0d unexpected activation write", cycle);
        errors++;
      end else begin
        write_t word;
        word = act_expect.pop_front();
        if (act_wr_buf !== word.buf_sel || act_wr_addr !== word.addr || act_wr_data !== word.data[127:0] || ld_act_end !== word.last) begin
          $error("cycle %0d activation write buf %0d addr %0d end %b, expected buf %0d addr %0d end %b", cycle, act_wr_buf, act_wr_addr, ld_act_end, word.buf_sel, word.addr, word.last);
          errors++;
        end
        act_latency_min = (cycle - word.taken < act_latency_min) ? cycle - word.taken : act_latency_min;
        if (first_act[word.load] < 0) begin
          first_act[word.load] = cycle;
        end
        last_act[word.load] = cycle;
        act_count[word.load]++;
        if (first_act_write < 0) begin
          first_act_write = cycle;
        end
      end
    end else if (ld_act_end) begin
      $error("cycle %0d ld_act_end without a write", cycle);
      errors++;
    end
    if (wgt_wr_en) begin
      if (wgt_expect.size() == 0) begin
        $error("cycle %0d unexpected weight write", cycle);
        errors++;
      end else begin
        write_t word;
        word = wgt_expect.pop_front();
        if (wgt_wr_buf !== word.buf_sel || wgt_wr_addr !== word.addr || wgt_wr_data !== word.data || ld_wgt_end !== word.last) begin
          $error("cycle %0d weight write buf %0d addr %0d end %b, expected buf %0d addr %0d end %b", cycle, wgt_wr_buf, wgt_wr_addr, ld_wgt_end, word.buf_sel, word.addr, word.last);
          errors++;
        end
        wgt_latency_min = (cycle - word.taken < wgt_latency_min) ? cycle - word.taken : wgt_latency_min;
        wgt_latency_max = (cycle - word.taken > wgt_latency_max) ? cycle - word.taken : wgt_latency_max;
      end
    end else if (ld_wgt_end) begin
      $error("cycle %0d ld_wgt_end without a write", cycle);
      errors++;
    end
    act_ends += int'(ld_act_end);
    wgt_ends += int'(ld_wgt_end);
  endtask

  // One cycle: check outputs, act as sequencer and host, then wait.
  task automatic step();
    if (!ld_busy && (act_wr_en || wgt_wr_en)) begin
      $error("cycle %0d write while ld_busy is low", cycle);
      errors++;
    end
    check_writes();
    start_last = ld_start;
    if (start_last && !ld_busy) begin
      $error("cycle %0d ld_busy low after ld_start of load %0d", cycle, started - 1);
      errors++;
    end
    if (!ld_busy && (act_expect.size() != 0 || wgt_expect.size() != 0)) begin
      $error("cycle %0d ld_busy low with words still to write", cycle);
      errors++;
    end
    if (load_ready && host.size() == 0) begin
      $error("cycle %0d load_ready with no beat left", cycle);
      errors++;
    end
    ld_start   = 1'b0;
    if (!ld_busy && !start_last && started < LOADS) begin
      ld_start     = 1'b1;
      ld_act_buf   = loads[started].act_buf;
      ld_act_addr  = 8'(loads[started].act_addr);
      ld_act_beats = 8'(loads[started].act_beats);
      ld_wgt_buf   = loads[started].wgt_buf;
      ld_wgt_addr  = 8'(loads[started].wgt_addr);
      ld_wgt_beats = 9'(loads[started].wgt_beats);
      host_percent = loads[started].valid_percent;
      start_cycle[started] = cycle;
      queue_beats(started);
      started++;
    end
    // The host offers a beat whenever it has one, with random gaps.
    load_valid = (host.size() != 0) && ($urandom_range(1, 100) <= host_percent);
    load_data  = (host.size() != 0) ? host[0].data : '0;
    if (load_valid && load_ready) begin
      if (first_take < 0) begin
        first_take = cycle;
      end
      expect_writes(host.pop_front());
    end
    @(negedge clk);
    cycle++;
  endtask

  initial begin
    errors            = 0;
    started           = 0;
    act_ends          = 0;
    wgt_ends          = 0;
    act_ends_expected = 0;
    wgt_ends_expected = 0;
    first_take        = -1;
    first_act_write   = -1;
    act_latency_min   = 1000;
    wgt_latency_min   = 1000;
    wgt_latency_max   = 0;
    start_last        = 1'b0;
    host_percent      = 100;
    cycle             = 0;
    for (int n = 0; n < LOADS; n++) begin
      first_act[n] = -1;
      act_count[n] = 0;
    end
    plan();
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (load_ready || ld_busy || act_wr_en || wgt_wr_en) begin
      $error("outputs not cleared by reset");
      errors++;
    end
    rst_n = 1'b1;
    while (started < LOADS || ld_busy || ld_start) begin
      step();
      if (cycle > 100000) begin
        $error("loads did not finish");
        errors++;
        break;
      end
    end
    repeat (8) step();

    // The activation buffer is written on every cycle of a load whose host never pauses.
    for (int n = 0; n < 20; n++) begin
      if (act_count[n] != 2 * loads[n].act_beats) begin
        $error("load %0d wrote %0d activation words", n, act_count[n]);
        errors++;
      end else if (act_count[n] != 0 && last_act[n] - first_act[n] + 1 != act_count[n]) begin
        $error("load %0d activation writes spread over %0d cycles for %0d words", n, last_act[n] - first_act[n] + 1, act_count[n]);
        errors++;
      end
    end
    if (act_ends != act_ends_expected || wgt_ends != wgt_ends_expected) begin
      $error("%0d and %0d end pulses, expected %0d and %0d", act_ends, wgt_ends, act_ends_expected, wgt_ends_expected);
      errors++;
    end

    // reset in the middle of a transfer
    take_delay = first_take - start_cycle[0];
    loads[0].valid_percent = 100;
    started = 0;
    repeat (40) step();
    rst_n = 1'b0;
    host.delete();
    act_expect.delete();
    wgt_expect.delete();
    ld_start   = 1'b0;
    load_valid = 1'b1;
    repeat (32) @(negedge clk);
    if (load_ready || ld_busy) begin
      $error("load_ready or ld_busy high during reset");
      errors++;
    end
    load_valid = 1'b0;
    rst_n = 1'b1;
    @(negedge clk);
    if (act_wr_en || wgt_wr_en || load_ready || ld_busy) begin
      $error("activity after a reset in mid-transfer");
      errors++;
    end
    started    = LOADS - 2;
    start_last = 1'b0;
    while (started < LOADS || ld_busy || ld_start) begin
      step();
    end
    repeat (8) step();
    if (act_expect.size() != 0 || wgt_expect.size() != 0 || host.size() != 0) begin
      $error("loads after reset left words unwritten");
      errors++;
    end

    $display("load unit: %0d loads, first beat taken %0d cycles after ld_start, first activation write %0d cycles after it", LOADS, take_delay, first_act_write - first_take);
    $display("load unit: beat to write at least %0d cycles for activations, %0d to %0d for weights, %0d errors", act_latency_min, wgt_latency_min, wgt_latency_max, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "load unit bench failed");
    end
    $finish;
  end

endmodule
