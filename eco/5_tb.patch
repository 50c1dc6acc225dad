--- a/tb/khaki_mma_tb.sv
+++ b/tb/khaki_mma_tb.sv
@@ -1585,6 +1585,46 @@
     check_all_registers();
   endtask
 
+  // A refused access under a core reset: a read outside the map, then a write of ID, each
+  // with a core reset that begins one core cycle later than in the access before, from the
+  // request's first byte to past its answer. The answer is an error every time, whether the
+  // core refused the access before the reset or the node ended it with one.
+  task automatic refused_reset_sweep();
+    for (int kind = 0; kind < 2; kind++) begin
+      bit write;
+      logic [7:0] address;
+      string access;
+      write = kind == 1;
+      address = write ? REG_ID : 8'hD5;
+      access = write ? "write" : "read";
+      for (int d = 0; d <= request_cycles + transfer_cycles + 8; d++) begin
+        bit got;
+        bit error;
+        logic [31:0] rdata;
+        ring_stretch = 0.113 * real'(d % 9);
+        fork
+          begin
+            ring_transfer(write, address, rand32(), 40 + int'(core_reset_ns / ring_period) + 8, got, error,
+                          rdata, 1);
+          end
+          begin
+            while (!ring_drive_valid) @(posedge core_clk);
+            wait_cycles(d);
+            #(0.05 + 0.07 * real'(d % 5));
+            core_reset_pulse(core_reset_ns);
+          end
+        join
+        if (!got)
+          fail($sformatf("core reset %0d cycles into a refused %s of %02x: no answer", d, access, address));
+        else if (!error)
+          fail($sformatf("core reset %0d cycles into a refused %s of %02x: answer without error", d, access,
+                         address));
+        wait_ring_ready();
+      end
+    end
+    check_all_registers();
+  endtask
+
   task automatic ring_reset_sweep(int stride);
     logic [31:0] old_value;
     old_value = model.inject;
@@ -1741,6 +1781,7 @@
     // Every cycle of a ring write
     measure_transfer();
     core_reset_sweep(1);
+    refused_reset_sweep();
     sync_config(32'd1, 32'h1234_ABCD, 32'h0000_0F00);
     ring_reset_sweep(5);
     reg_check(REG_CONTROL);
@@ -1920,7 +1961,7 @@
     core_reset_ns = 32.0 * core_period > 4.0 * ring_period ? 32.0 * core_period : 4.0 * ring_period;
     core_reset_ns += 0.01;
     ring_reset_ns = 4.0 * ring_period + 0.01;
-    watchdog_ns = 60000.0 * core_period;
+    watchdog_ns = 100000.0 * core_period;
 
     fork
       begin
