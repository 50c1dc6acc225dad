// Unit bench for the SRAM wrappers and their behavioural models
module mma_sram_unit_tb;

  logic         clk = 1'b0;
  logic         ce_narrow = 1'b0;
  logic         we_narrow = 1'b0;
  logic [7:0]   addr_narrow = '0;
  logic [127:0] wdata_narrow = '0;
  logic [127:0] rdata_narrow;
  logic         ce_wide = 1'b0;
  logic         we_wide = 1'b0;
  logic [7:0]   addr_wide = '0;
  logic [255:0] wdata_wide = '0;
  logic [255:0] rdata_wide;

  mma_sram_256x128 u_narrow (
    .clk  (clk),
    .ce   (ce_narrow),
    .we   (we_narrow),
    .addr (addr_narrow),
    .wdata(wdata_narrow),
    .rdata(rdata_narrow)
  );

  mma_sram_256x256 u_wide (
    .clk  (clk),
    .ce   (ce_wide),
    .we   (we_wide),
    .addr (addr_wide),
    .wdata(wdata_wide),
    .rdata(rdata_wide)
  );

  always #5 clk = ~clk;

  logic [127:0] image_narrow [256];
  logic [255:0] image_wide   [256];
  logic [127:0] last_narrow;
  logic [255:0] last_wide;
  bit           read_narrow;
  bit           read_wide;
  int           errors;
  int           reads;

  initial begin
    errors      = 0;
    reads       = 0;
    read_narrow = 1'b0;
    read_wide   = 1'b0;
    @(negedge clk);

    // every word written twice, so a write that ORs would show
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++) begin
        ce_narrow    = 1'b1;
        we_narrow    = 1'b1;
        addr_narrow  = 8'(a);
        wdata_narrow = {$urandom, $urandom, $urandom, $urandom};
        image_narrow[a] = wdata_narrow;
        ce_wide      = 1'b1;
        we_wide      = 1'b1;
        addr_wide    = 8'(255 - a);
        wdata_wide   = {8{$urandom}};
        image_wide[255 - a] = wdata_wide;
        @(negedge clk);
      end
    end

    // random reads, writes and idle cycles; data is checked the cycle after a
    // read, and held otherwise
    ce_narrow = 1'b0;
    ce_wide   = 1'b0;
    @(negedge clk);
    last_narrow = rdata_narrow;
    last_wide   = rdata_wide;
    for (int n = 0; n < 5000; n++) begin
      if (read_narrow) begin
        reads++;
        if (rdata_narrow !== image_narrow[addr_narrow]) begin
          $error("cycle %0d narrow read of %0d wrong", n, addr_narrow);
          errors++;
        end
        last_narrow = rdata_narrow;
      end else if (rdata_narrow !== last_narrow) begin
        $error("cycle %0d narrow read data changed without a read", n);
        errors++;
      end
      if (read_wide) begin
        reads++;
        if (rdata_wide !== image_wide[addr_wide]) begin
          $error("cycle %0d wide read of %0d wrong", n, addr_wide);
          errors++;
        end
        last_wide = rdata_wide;
      end else if (rdata_wide !== last_wide) begin
        $error("cycle %0d wide read data changed without a read", n);
        errors++;
      end
      // a write updates the image after the check of the previous read
      if (ce_narrow && we_narrow) begin
        image_narrow[addr_narrow] = wdata_narrow;
      end
      if (ce_wide && we_wide) begin
        image_wide[addr_wide] = wdata_wide;
      end
      ce_narrow    = $urandom_range(0, 3) != 0;
      we_narrow    = $urandom_range(0, 2) == 0;
      addr_narrow  = 8'($urandom_range(0, 15));
      wdata_narrow = {$urandom, $urandom, $urandom, $urandom};
      ce_wide      = $urandom_range(0, 3) != 0;
      we_wide      = $urandom_range(0, 2) == 0;
      addr_wide    = 8'($urandom_range(0, 15));
      wdata_wide   = {8{$urandom}};
      read_narrow  = ce_narrow && !we_narrow;
      read_wide    = ce_wide && !we_wide;
      @(negedge clk);
    end

    $display("SRAM wrappers: %0d reads checked, %0d errors", reads, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "SRAM bench failed");
    end
    $finish;
  end

endmodule
