// Testbench mirror of the Khaki-MMA reference model
package mma_tb_pkg;

  localparam int ROWS = 16;
  localparam int COLS = 32;
  localparam int DEPTH = 256;
  localparam int SETS = 64;
  localparam int BLOCKS = 160;
  localparam int ARMS = 3;
  localparam int HEADER_WORDS = 8 + ARMS;
  localparam int RECORD_WORDS = HEADER_WORDS + ROWS * COLS;
  localparam int TILES = 16;

  localparam logic [31:0] ID_VALUE = 32'h4B4D0001;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_BYPASS_LO = 8'h02;
  localparam logic [7:0] REG_BYPASS_HI = 8'h03;
  localparam logic [7:0] REG_INJECT = 8'h04;
  localparam logic [7:0] REG_ERROR_LOG = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] REG_ACTIVE = 8'h07;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_MIN = 1;
  localparam int KIND_MAX = 2;
  localparam int KIND_SPARSE = 3;
  localparam int KIND_EXTREME = 4;

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [7:0] operand_byte(logic [31:0] state, int kind);
    case (kind)
      KIND_MIN: return 8'h80;
      KIND_MAX: return 8'h7F;
      KIND_SPARSE: return (state[10:8] == 3'd0) ? state[7:0] : 8'h00;
      KIND_EXTREME: return state[0] ? 8'h80 : 8'h7F;
      default: return state[7:0];
    endcase
  endfunction

  function automatic int residue8(logic signed [7:0] value);
    int r;
    r = int'(value) % 3;
    if (r < 0) r += 3;
    return r;
  endfunction

  function automatic int tile_of(int row, int col);
    return (row / 4) * 4 + col / 8;
  endfunction

  // Results are checked by tile row plus 3 less column, then by row
  function automatic int drain_key(int row, int col);
    return 64 * (4 * (row / 4) + 3 - col + 32) + row;
  endfunction

  // The collector's residue of a 32-bit word: (u mod 3 - s) mod 3
  function automatic int residue32(logic [31:0] value);
    int r;
    r = int'(value % 32'd3) - int'(value[31]);
    if (r < 0) r += 3;
    return r;
  endfunction

  function automatic logic [63:0] load_command(bit act_buf, bit act_done, int act_addr, int act_beats,
                                               bit wgt_buf, bit wgt_done, int wgt_addr, int wgt_beats);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd1;
    word[59] = act_buf;
    word[58] = act_done;
    word[57:50] = act_addr[7:0];
    word[49:42] = act_beats[7:0];
    word[41] = wgt_buf;
    word[40] = wgt_done;
    word[39:32] = wgt_addr[7:0];
    word[31:23] = wgt_beats[8:0];
    return word;
  endfunction

  function automatic logic [63:0] compute_command(bit act_buf, bit wgt_buf, int k, int slot,
                                                  bit act_release, bit wgt_release);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd2;
    word[59] = act_buf;
    word[58] = wgt_buf;
    word[57:50] = 8'(k - 1);
    word[49:47] = slot[2:0];
    word[46] = act_release;
    word[45] = wgt_release;
    return word;
  endfunction

  function automatic logic [63:0] unload_command(int slot);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd3;
    word[59:57] = slot[2:0];
    return word;
  endfunction

  class mma_reference;
    logic [127:0] act [SETS][DEPTH];
    logic [255:0] wgt [SETS][DEPTH];
    logic [31:0] result [BLOCKS][ROWS*COLS];
    int block_k [BLOCKS];
    int block_flip_row [BLOCKS];
    int block_flip_col [BLOCKS];

    logic [31:0] control;
    logic [31:0] bypass_lo;
    logic [31:0] bypass_hi;
    logic [31:0] inject;
    bit armed [TILES];
    int arm_row [TILES];
    int arm_col [TILES];
    int arm_bit [TILES];
    bit log_valid;
    int log_row;
    int log_col;
    int log_count;

    function new();
      reset_registers();
    endfunction

    function void reset_registers();
      control = '0;
      bypass_lo = '0;
      bypass_hi = '0;
      inject = '0;
      foreach (armed[t]) armed[t] = 0;
      log_valid = 0;
      log_row = 0;
      log_col = 0;
      log_count = 0;
    endfunction

    function void make_act(int set, logic [31:0] seed, int kind);
      logic [31:0] state;
      state = (seed == 0) ? 32'd1 : seed;
      for (int k = 0; k < DEPTH; k++) begin
        for (int i = 0; i < ROWS; i++) begin
          state = xorshift32(state);
          act[set][k][8*i +: 8] = operand_byte(state, kind);
        end
      end
    endfunction

    function void make_wgt(int set, logic [31:0] seed, int kind);
      logic [31:0] state;
      state = (seed == 0) ? 32'd1 : seed;
      for (int k = 0; k < DEPTH; k++) begin
        for (int j = 0; j < COLS; j++) begin
          state = xorshift32(state);
          wgt[set][k][8*j +: 8] = operand_byte(state, kind);
        end
      end
    endfunction

    // C = A x W over k < K, with the pending injections applied and logged in drain order
    function void compute(int block, int act_set, int wgt_set, int k);
      int flip_row [$];
      int flip_col [$];
      block_k[block] = k;
      block_flip_row[block] = -1;
      block_flip_col[block] = -1;
      for (int i = 0; i < ROWS; i++) begin
        for (int j = 0; j < COLS; j++) begin
          int sum;
          int pe_residue;
          int t;
          logic [31:0] value;
          sum = 0;
          pe_residue = 0;
          for (int kk = 0; kk < k; kk++) begin
            logic signed [7:0] a;
            logic signed [7:0] w;
            a = act[act_set][kk][8*i +: 8];
            w = wgt[wgt_set][kk][8*j +: 8];
            sum += int'(a) * int'(w);
            pe_residue = (pe_residue + residue8(a) * residue8(w)) % 3;
          end
          value = sum;
          t = tile_of(i, j);
          if (armed[t] && arm_row[t] == i && arm_col[t] == j) begin
            value[arm_bit[t]] = ~value[arm_bit[t]];
            block_flip_row[block] = i;
            block_flip_col[block] = j;
          end
          if (residue32(value) != pe_residue) begin
            flip_row.push_back(i);
            flip_col.push_back(j);
          end
          result[block][32*i + j] = value;
        end
      end
      while (flip_row.size() > 0) begin
        int first;
        first = 0;
        foreach (flip_row[n])
          if (drain_key(flip_row[n], flip_col[n]) < drain_key(flip_row[first], flip_col[first])) first = n;
        log_mismatch(flip_row[first], flip_col[first]);
        flip_row.delete(first);
        flip_col.delete(first);
      end
      foreach (armed[t]) armed[t] = 0;
    endfunction

    function void log_mismatch(int row, int col);
      if (!log_valid) begin
        log_valid = 1;
        log_row = row;
        log_col = col;
        log_count = 0;
      end else if (log_count < 255) begin
        log_count++;
      end
    endfunction

    function logic [31:0] error_log();
      logic [31:0] word;
      word = '0;
      word[31] = log_valid;
      word[19:12] = 8'(log_count);
      word[8:4] = 5'(log_col);
      word[3:0] = 4'(log_row);
      return word;
    endfunction

    function bit irq();
      return log_valid && control[0];
    endfunction

    function bit writable(logic [7:0] address);
      return address inside {REG_CONTROL, REG_BYPASS_LO, REG_BYPASS_HI, REG_INJECT,
                             REG_ERROR_LOG, REG_ACTIVE};
    endfunction

    function bit readable(logic [7:0] address);
      return address <= REG_ACTIVE;
    endfunction

    // Returns the answer's error bit
    function bit write(logic [7:0] address, logic [31:0] data);
      if (!writable(address)) return 1;
      case (address)
        REG_CONTROL: control = {31'd0, data[0]};
        REG_BYPASS_LO: bypass_lo = data;
        REG_BYPASS_HI: bypass_hi = data;
        REG_INJECT: begin
          inject = data;
          if (data[31]) begin
            int t;
            t = tile_of(int'(data[13:10]), int'(data[9:5]));
            armed[t] = 1;
            arm_row[t] = int'(data[13:10]);
            arm_col[t] = int'(data[9:5]);
            arm_bit[t] = int'(data[4:0]);
          end
        end
        REG_ERROR_LOG: if (data[31]) begin
          log_valid = 0;
          log_row = 0;
          log_col = 0;
          log_count = 0;
        end
        default: ;
      endcase
      return 0;
    endfunction

    // STATUS and ACTIVE depend on timing and are checked by the caller
    function logic [31:0] read(logic [7:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return control;
        REG_BYPASS_LO: return bypass_lo;
        REG_BYPASS_HI: return bypass_hi;
        REG_INJECT: return inject;
        REG_ERROR_LOG: return error_log();
        default: return '0;
      endcase
    endfunction
  endclass

endpackage
