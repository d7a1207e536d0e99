--- a/tb/qrd_tb.sv
+++ b/tb/qrd_tb.sv
@@ -127,6 +127,7 @@
   int     stall_left;
   int     stall_index;          // expected beat that has had its stall
   int     mismatch_index;
+  bit     idle_data_reported;   // nonzero m_axis_tdata already reported in this idle stretch
 
   // ERROR WINDOWS
   longint error_due [$];
@@ -244,6 +245,7 @@
     stall_left = 0;
     stall_index = -1;
     mismatch_index = -1;
+    idle_data_reported = 1'b0;
     error_due.delete();
     errors_expected = 0;
     errors_seen = 0;
@@ -488,6 +490,18 @@
     since_fall = edges - fall_edge;
     since_rise = edges - rise_edge;
 
+    // m_axis_tdata is zero outside a transfer once the first reset has reached the outputs. It is
+    // checked ahead of the reset window below, because the rule also holds while a later reset
+    // is still on its way to the outputs.
+    if ((rise_seen || (!rst_n && since_fall >= RESET_QUIET)) && m_axis_tvalid !== 1'b1
+        && m_axis_tdata !== '0) begin
+      if (!idle_data_reported)
+        fail($sformatf("m_axis_tdata %h while m_axis_tvalid is low", m_axis_tdata));
+      idle_data_reported = 1'b1;
+    end else begin
+      idle_data_reported = 1'b0;
+    end
+
     // Outputs are not judged until the reset has reached them
     if (!rst_n && since_fall < RESET_QUIET) begin
       stalled = 1'b0;
