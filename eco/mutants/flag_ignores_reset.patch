Deliberate test bug: a reset leaves the dropped flag as it was.
Caught by: dropped flag \(bit 9\) expected 0, got 1

diff --git a/rtl/qrd_stream_egress.sv b/rtl/qrd_stream_egress.sv
index 1cb39d3..f450b6d 100644
--- a/rtl/qrd_stream_egress.sv
+++ b/rtl/qrd_stream_egress.sv
@@ -392,7 +392,7 @@ module qrd_stream_egress #(
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      dropped <= 1'b0;
+      dropped <= dropped;
     end else if (sb_error) begin
       dropped <= 1'b1;
     end else if (header_push) begin
