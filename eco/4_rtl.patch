--- a/rtl/mma_config.sv
+++ b/rtl/mma_config.sv
@@ -149,8 +149,10 @@
       hs_state       <= HS_IDLE;
       req_prev       <= 1'b1;
       ring_ack       <= 1'b0;
-      ring_error     <= 1'b0;
       bypass_pending <= 1'b0;
+      // ring_error has no reset, as ring_rdata has none: a core reset can begin after the
+      // ring node's synchronizer has taken ring_ack, and the node then reads the error bit
+      // of the answer from ring_error, which must still hold the refusal.
     end else begin
       case (hs_state)
         HS_IDLE: begin
