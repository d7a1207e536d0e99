--- a/rtl/qrd_engine.sv
+++ b/rtl/qrd_engine.sv
@@ -77,6 +77,7 @@
   logic [6:0]   unload_index;
   logic         unload_data_valid;
   logic [63:0]  unload_data;
+  logic [127:0] egress_data;
 
   qrd_stream #(
     .LANES          (LANES),
@@ -88,7 +89,7 @@
     .s_axis_tvalid     (s_axis_tvalid),
     .s_axis_tlast      (s_axis_tlast),
     .s_axis_tready     (s_axis_tready),
-    .m_axis_tdata      (m_axis_tdata),
+    .m_axis_tdata      (egress_data),
     .m_axis_tvalid     (m_axis_tvalid),
     .m_axis_tlast      (m_axis_tlast),
     .m_axis_tready     (m_axis_tready),
@@ -117,6 +118,10 @@
     .unload_data       (unload_data)
   );
 
+  // While no beat is offered the egress data registers take the queue's stale head, so the
+  // port is gated with the valid register and reads zero in every such cycle.
+  assign m_axis_tdata = egress_data & {128{m_axis_tvalid}};
+
   // SEQUENCER
   logic        busy;
   logic        clear;
