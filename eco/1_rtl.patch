--- a/rtl/khaki_mma.sv
+++ b/rtl/khaki_mma.sv
@@ -119,6 +119,7 @@
   logic                          err_valid;
   logic [3:0]                    err_row;
   logic [4:0]                    err_col;
+  logic [2:0]                    err_slot;
   logic [7:0]                    err_count;
   logic                          err_clear;
 
@@ -1088,6 +1089,7 @@
     .err_valid  (err_valid),
     .err_row    (err_row),
     .err_col    (err_col),
+    .err_slot   (err_slot),
     .err_count  (err_count),
     .err_clear  (err_clear)
   );
@@ -1171,6 +1173,7 @@
     .err_valid     (err_valid),
     .err_row       (err_row),
     .err_col       (err_col),
+    .err_slot      (err_slot),
     .err_count     (err_count),
     .err_clear     (err_clear),
     .active_count  (active_count),
--- a/rtl/mma_collector.sv
+++ b/rtl/mma_collector.sv
@@ -3,8 +3,8 @@
 // in the aligned stage, which writes them as one word into the tile row's
 // result buffer. Each tile row counts its 32 columns and takes the block's
 // slot from a queue filled at blk_start. Every aligned value is checked
-// against its residue, and the first mismatch is logged with a count of later
-// ones.
+// against its residue, and the first mismatch is logged with its block's
+// result slot and a count of later ones.
 module mma_collector
   import mma_pkg::*;
 (
@@ -22,6 +22,7 @@
   output logic                          err_valid,
   output logic [3:0]                    err_row,
   output logic [4:0]                    err_col,
+  output logic [2:0]                    err_slot,
   output logic [7:0]                    err_count,
   input  logic                          err_clear
 );
@@ -159,6 +160,7 @@
   // residue check
   logic [ARRAY_ROWS-1:0]  mismatch;
   logic [GRID_ROWS*5-1:0] mismatch_col;
+  logic [GRID_ROWS*3-1:0] mismatch_slot;
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -176,20 +178,32 @@
     end
   end
 
+  // The block's slot is the top of the same write address, so each tile row
+  // carries the slot of the block that it drains, whichever block another
+  // tile row drains in that cycle.
+  always_ff @(posedge core_clk) begin
+    for (int tile_row = 0; tile_row < GRID_ROWS; tile_row++) begin
+      mismatch_slot[3*tile_row+:3] <= wr_addr[8*tile_row+5+:3];
+    end
+  end
+
   // error log, lowest row first within a cycle
   logic [3:0] first_row;
   logic [4:0] first_col;
+  logic [2:0] first_slot;
   logic [4:0] mismatch_total;
   logic [8:0] count_sum;
 
   always_comb begin
     first_row      = '0;
     first_col      = '0;
+    first_slot     = '0;
     mismatch_total = '0;
     for (int row = ARRAY_ROWS - 1; row >= 0; row--) begin
       if (mismatch[row]) begin
         first_row = 4'(row);
         first_col = mismatch_col[5*(row/ROWS)+:5];
+        first_slot = mismatch_slot[3*(row/ROWS)+:3];
       end
       mismatch_total = mismatch_total + 5'(mismatch[row]);
     end
@@ -203,11 +217,13 @@
       err_valid <= 1'b0;
       err_row   <= '0;
       err_col   <= '0;
+      err_slot  <= '0;
       err_count <= '0;
     end else if (err_clear || !err_valid) begin
       err_valid <= (mismatch != '0);
       err_row   <= first_row;
       err_col   <= first_col;
+      err_slot  <= first_slot;
       err_count <= (mismatch != '0) ? 8'(mismatch_total - 5'd1) : 8'd0;
     end else begin
       err_count <= count_sum[8] ? 8'hff : count_sum[7:0];
--- a/rtl/mma_config.sv
+++ b/rtl/mma_config.sv
@@ -35,6 +35,7 @@
   input  logic                 err_valid,
   input  logic [3:0]           err_row,
   input  logic [4:0]           err_col,
+  input  logic [2:0]           err_slot,
   input  logic [7:0]           err_count,
   output logic                 err_clear,
 
@@ -115,7 +116,7 @@
       REG_ERROR_LOG: begin
         access_read_ok  = 1'b1;
         access_write_ok = 1'b1;
-        read_value      = {err_valid, 11'd0, err_count, 3'd0, err_col, err_row};
+        read_value      = {err_valid, 11'd0, err_count, err_slot, err_col, err_row};
       end
       REG_STATUS: begin
         access_read_ok = 1'b1;
