diff --git a/rtl/qrd_stream.sv b/rtl/qrd_stream.sv
index e078372..485fe61 100644
--- a/rtl/qrd_stream.sv
+++ b/rtl/qrd_stream.sv
@@ -88,6 +88,7 @@ module qrd_stream #(
     .m_axis_tlast      (m_axis_tlast),
     .m_axis_tready     (m_axis_tready),
     .sb_done           (sb_done),
+    .sb_error          (sb_error),
     .cfg_m             (cfg_m),
     .cfg_n             (cfg_n),
     .cfg_nrhs          (cfg_nrhs),
diff --git a/rtl/qrd_stream_egress.sv b/rtl/qrd_stream_egress.sv
index 3fcff7c..1cb39d3 100644
--- a/rtl/qrd_stream_egress.sv
+++ b/rtl/qrd_stream_egress.sv
@@ -11,6 +11,7 @@ module qrd_stream_egress #(
   output logic         m_axis_tlast,
   input  logic         m_axis_tready,
   output logic         sb_done,
+  input  logic         sb_error,
 
   input  logic [7:0]   cfg_m,
   input  logic [6:0]   cfg_n,
@@ -381,7 +382,32 @@ module qrd_stream_egress #(
   assign arrival      = operation_pipe[PIPE_STAGES-1];
   assign arrival_data = (arrival.read & response_valid) ? response_data : 64'd0;
 
-  assign header_beat = {8'h81, 24'hA73D51, 24'd0, sequence_number, 1'b0, cfg_nrhs, 1'b0, cfg_n, cfg_m, 8'd0, 8'(LANES), 7'd0, overflow, 1'b0, rank};
+  // DROPPED FLAG
+  // Set by every sb_error pulse and cleared as a header beat enters the queue. A pulse in
+  // that same cycle wins, so it is reported with the next result.
+  logic header_push;
+  logic dropped;
+
+  assign header_push = arrival.valid & (arrival.place == PLACE_HEADER);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      dropped <= 1'b0;
+    end else if (sb_error) begin
+      dropped <= 1'b1;
+    end else if (header_push) begin
+      dropped <= 1'b0;
+    end
+  end
+
+  // The ingress takes no beat while a problem is held and reports an error within 8 cycles
+  // of its beat, so a pulse never meets a header beat. The check is off until the reset
+  // holds a known value.
+  error_apart_from_header: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    !(header_push && sb_error))
+    else $error("qrd_stream_egress: sb_error pulse in the cycle of a header beat");
+
+  assign header_beat = {8'h81, 24'hA73D51, 24'd0, sequence_number, 1'b0, cfg_nrhs, 1'b0, cfg_n, cfg_m, 8'd0, 8'(LANES), 6'd0, dropped, overflow, 1'b0, rank};
 
   always_comb begin
     contribution = 128'd0;
