--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -184,14 +184,19 @@
     end
   end
 
-  // Test-Logic-Reset clears BIST_CTRL however it is reached, as trst_n does
+  // Test-Logic-Reset clears BIST_CTRL however it is reached, as trst_n does.
+  // The mask loads only while start is 0: it crosses into clk unsynchronized
+  // and is sampled when a queued start fires, so it must hold while start is 1.
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       bist_control <= '0;
     end else if (state == TEST_LOGIC_RESET) begin
       bist_control <= '0;
     end else if (state == UPDATE_DR && select_control) begin
-      bist_control <= data_shift[CTRL_BITS-1:0];
+      bist_control[0] <= data_shift[0];
+      if (!bist_control[0]) begin
+        bist_control[CTRL_BITS-1:1] <= data_shift[CTRL_BITS-1:1];
+      end
     end
   end
 
